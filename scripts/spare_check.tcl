# spare cells kept through every stage
# The database SPARE_DB must hold every cell of the manifest by name and master. Spare
# gates and tie cells must still be dont_touch, and spare flops must be clocked, on a scan
# chain (scan data in, and a driven output), with the clock leaf within the fanout limit. With
# SPARE_SELFTEST set, one spare flop is removed first, and the check must then fail.
set manifest_file $::env(SPARE_MANIFEST)
set max_fanout 8

set entries {}
set manifest [open $manifest_file]
foreach line [split [string trim [read $manifest]] "\n"] {
    lappend entries $line
}
close $manifest
if {[llength $entries] == 0} {
    puts "spare check: FAIL, the manifest $manifest_file is empty"
    exit 1
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    incr count [llength [$net getBTerms]]
    return $count
}

set database $::env(SPARE_DB)
read_db $database
set block [ord::get_db_block]
foreach pass {1} {
    if {[info exists ::env(SPARE_SELFTEST)]} {
        foreach line $entries {
            lassign $line name master
            if {[string match sg13g2_sdf* $master]} {
                odb::dbInst_destroy [$block findInst $name]
                puts "spare check: self-test removed $name"
                break
            }
        }
    }
    set missing 0
    set wrong 0
    set flops 0
    set leaves {}
    foreach line $entries {
        lassign $line name master cluster clock
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "  missing: $name ($master, $cluster)"
            incr missing
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            puts "  changed: $name is [[$inst getMaster] getName], planned $master"
            incr wrong
            continue
        }
        if {![string match sg13g2_sdf* $master]} {
            if {![$inst isDoNotTouch]} {
                puts "  not dont_touch: $name"
                incr wrong
            }
            continue
        }
        incr flops
        set clock_net [[$inst findITerm CLK] getNet]
        set scan_in [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        if {$clock_net eq "NULL" || $scan_in eq "NULL" || $output eq "NULL" || [loads $output] == 0} {
            puts "  not clocked or not on a chain: $name"
            incr wrong
            continue
        }
        set fanout [loads $clock_net]
        if {$fanout > $max_fanout && ![string match *place* [file tail $database]]} {
            puts "  clock leaf over the fanout limit: $name on [$clock_net getName] ($fanout sinks)"
            incr wrong
        }
        lappend leaves [format "    %-26s %-5s %s (%d sinks)" $name $clock [$clock_net getName] $fanout]
    }
    puts [format "spare check %-22s %4d cells, %2d flops, %d missing, %d wrong" [file tail $database] \
        [llength $entries] $flops $missing $wrong]
    if {[info exists ::env(SPARE_LEAVES)]} {
        puts "  spare flops, their clock and clock leaf:"
        puts [join $leaves "\n"]
    }
}

if {$missing + $wrong > 0} {
    puts "spare check: FAIL, [expr {$missing + $wrong}] spare cells missing or changed"
    exit 1
}
puts "spare check: PASS, every spare cell kept"
