# metal-only change: the spliced DEF back into a database, with its antenna check
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(METAL_RESULTS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $results/metal_spliced.def

# Antenna faults may only be mended by jumpers, since a diode is a new cell, so the stage
# stops on any.
check_antennas -report_file $results/metal_antenna.rpt
set report [read [open $results/metal_antenna.rpt]]
if {![regexp {Found (\d+) net violations} $report -> violations]} {
    if {[regexp -nocase {violat} $report]} { utl::error MTL 20 "antenna report not understood" }
    set violations 0
}
puts "metal antenna: $violations net violations"
if {$violations > 0} { utl::error MTL 21 "$violations nets break the antenna rule, see $results/metal_antenna.rpt" }
write_db $results/6_1_fill.odb
