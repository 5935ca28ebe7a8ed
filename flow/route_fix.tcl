source $::env(NRX_ROOT)/flow/setup.tcl
read_db $build/6_4_eco.odb
file delete {*}[glob -nocomplain $build/reports/6_5_*]
set block [ord::get_db_block]

# ROUTER VIOLATIONS
# The ECO's passes route in a session that has extracted the block, and where they route every
# net again they can stop with a violation left (r16c lane: one M5 spacing between VSS and the
# pin wt_data[132] after 20 iterations). The signal nets in the last pass's report lose their
# wires and are routed again here, in a session without extraction, where the router keeps
# every other wire.
set reports [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $build/reports/6_4_*_drc.rpt]]
set nets {}
if {[llength $reports] > 0} {
    set file [open [lindex $reports end]]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
    }
    close $file
}
utl::info FLW 48 "[dict size $nets] nets in router violations after the ECO: [dict keys $nets]"
if {[dict size $nets] == 0} {
    file copy -force $build/6_4_eco.odb $build/6_5_fix.odb
    exit
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ROUTE
# A pin whose access point a neighbour has taken (DRT-1231) has its net routed again as well.
set log $build/logs/6_5_fix.log
for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/6_5_fix_drc.rpt -droute_end_iter 20 -verbose 1} message]} break
    if {![file exists $log] ||
        ![regexp {Pin (\S+) does not have access point} [exec tail -300 $log] -> pin]} {
        fail "detailed routing failed: $message" 48
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        fail "detailed routing failed on $pin, which the database does not hold" 48
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 45 "$pin has no access point: [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$attempt == 6} {
    fail "detailed routing failed after $attempt attempts" 48
}

# WORSE
# A repair that leaves more markers than it found passes its input on. On the r16c lane the one
# marker sat at the pin of wt_data[132] beside a VSS shape at the south edge, and rerouting the
# net there left seven, all at that pin.
proc markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set before [markers [lindex $reports end]]
set after [markers $build/reports/6_5_fix_drc.rpt]
utl::info FLW 49 "router markers: $before after the ECO, $after after the repair"
if {$after > $before} {
    file copy -force $build/6_4_eco.odb $build/6_5_fix.odb
} else {
    write_db $build/6_5_fix.odb
}
