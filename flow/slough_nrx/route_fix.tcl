source $::env(NRX_ROOT)/flow/setup.tcl

# ROUTER VIOLATIONS
# The shared repair runs first, in a session of its own, and writes 6_5_fix.odb.
if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $root/flow/route_fix.tcl \
        > $build/logs/6_5_fix.log 2>@1}]} {
    puts [exec tail -20 $build/logs/6_5_fix.log]
    fail "the router repair failed" 48
}
read_db $build/6_5_fix.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GRID VIAS
# pdngen cuts the M7 straps back from the pin zones, and where a cut-back strap still overlaps an
# M8 strap by 30 nm it joins them with a via array one cut high whose cuts stick out of both
# straps (V7.AUX.1 at the south pin zone in r28, two arrays). A supply via whose cut is not
# inside its own metal on both layers is removed. Each strap meets the grid at its other
# crossings.
proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
          [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set cuts {}
            set metals {}
            foreach shape [[$box getBlockVia] getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    lappend cuts $shape
                } else {
                    lappend metals $shape
                }
            }
            set enclosed 1
            foreach cut $cuts {
                set layers 0
                foreach metal $metals {
                    incr layers [inside $cut $metal]
                }
                if {$layers < 2} {
                    set enclosed 0
                }
            }
            if {$enclosed} continue
            utl::info FLW 60 [format "%s via %s at (%.3f, %.3f) removed: a cut lies outside its straps" \
                [$net getName] [[$box getBlockVia] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
utl::info FLW 61 "$removed supply vias removed"
write_db $build/6_5_fix.odb
