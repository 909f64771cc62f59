# pins by edge
# Stream pins sit at mid-height, the iq_ side on the input street and the pwr_ side beside the
# output stage. APB pins sit over the spine, scan pins along the south edge. Each group keeps
# its bus in bit order, upwards on the side edges and eastwards on the others.
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set macro_width 784.48

set west [concat clk rst_n iq_valid iq_ready iq_segment_start [bits iq_firing 3] [bits iq_data 64]]
set_io_pin_constraint -group -order -region [format "left:%.2f-%.2f" [expr {$middle - 70}] [expr {$middle + 70}]] -pin_names $west

set east [concat pwr_valid pwr_ready [bits pwr_data 32]]
set_io_pin_constraint -group -order -region [format "right:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]] -pin_names $east

set spine_start [expr {$core_x + $macro_width + 20}]
set spine_end [expr {$core_x + $core_width - 2 * $macro_width - 120}]
set north [concat pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
    [bits apb_prdata 32] apb_pready apb_pslverr]
set_io_pin_constraint -group -order -region [format "top:%.2f-%.2f" $spine_start $spine_end] -pin_names $north

# one slice of the south edge for scan_en and one for each chain, west to east
set slice [expr {$die_width / 17}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.3 * $slice}] [expr {0.7 * $slice}]] -pin_names scan_en
for {set chain 0} {$chain < 16} {incr chain} {
    set start [expr {($chain + 1.3) * $slice}]
    set_io_pin_constraint -group -order -region [format "bottom:%.2f-%.2f" $start [expr {$start + 0.4 * $slice}]] \
        -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
