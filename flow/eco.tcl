source $::env(NRX_ROOT)/flow/setup.tcl

# PASSES
# Repair runs in three passes, each in a session of its own, since a session holds one SDC and
# one set of corners: setup and slew in the functional mode with the slow corner alone, then hold
# in the functional mode and hold in the shift mode with the slow and fast corners together.
# With both corners loaded, the r12 ECO read setup as met where sign-off, one corner at a time,
# found it missed (head +7.3 against -4.9 ps, lane +6.2 against -11.6 ps in the flow's own
# report at SS alone), so setup is repaired where it is read as sign-off reads it. Called
# without a pass, this script runs the three in turn.
# At the top, the hold passes read the fast corner alone: with both corners loaded, the divided
# clock's capture path takes the slow corner's delays up to the divider (the r12 record: -179.7
# ps into clk_ctl registers with both corners, +1.3 ps with the fast corner alone, on the r11
# top). The r14 top's hold pass read -182.2 ps with both, repaired 98 nets against it, and its
# setup went from +15.3 to -2.9 ps in the same two-corner reading.
# The top runs a clock pass first, at SS alone, which balances the partitions' clock pins and
# the clk_ctl leaves on the extracted wires (flow/eco_clock.tcl).
set pass_corners {setup {} hold {SS FF} shift {SS FF}}
set passes {setup hold shift}
set sources {setup 6_3_route.odb hold 6_4_eco_setup.odb shift 6_4_eco_func.odb}
if {$level eq "slough_nrx"} {
    set pass_corners {clock {} setup {} hold FF shift FF}
    set passes {clock setup hold shift}
    set sources {clock 6_3_route.odb setup 6_4_eco_clock.odb hold 6_4_eco_setup.odb shift 6_4_eco_func.odb}
}
# A pass whose router stops on the kept wires of untouched nets (the r16 top study:
# "checkConnectivity break", which ends the session) runs again with every signal net routed
# from its guides, as the ECO did before r16.
# Each pass's database is extracted in a session of its own, before the pass reads it: in the
# r21 top study a pass that extracted in its own session lost the kept wires of 2,353 nets to
# the router ("pin not visited"), as the r12 record saw patches lost after extraction.
if {![info exists ::env(NRX_ECO_PASS)]} {
    foreach pass $passes {
        set log $build/logs/6_4_eco_$pass.log
        set corners [dict get $pass_corners $pass]
        if {[catch {exec env NRX_ECO_PASS=$pass NRX_ECO_EXTRACT=1 \
                openroad -exit -no_init -threads [ord::thread_count] [info script] \
                > $build/logs/6_4_eco_${pass}_extract.log 2>@1}]} {
            puts [exec tail -20 $build/logs/6_4_eco_${pass}_extract.log]
            fail "extraction for the ECO pass $pass failed" 50
        }
        if {[catch {exec env NRX_ECO_PASS=$pass NRX_CORNERS=$corners \
                openroad -exit -no_init -threads [ord::thread_count] [info script] > $log 2>@1}]} {
            file rename -force $log $build/logs/6_4_eco_${pass}_touched.log
            utl::warn FLW 47 "ECO pass $pass failed with the touched nets routed alone: it runs again with every net routed"
            if {[catch {exec env NRX_ECO_PASS=$pass NRX_CORNERS=$corners NRX_ECO_ROUTE_ALL=1 \
                    openroad -exit -no_init -threads [ord::thread_count] [info script] > $log 2>@1}]} {
                puts [exec tail -20 $log]
                fail "ECO pass $pass failed" 41
            }
        }
        puts [exec grep -E {FLW-004|ERROR} $log]
    }
    exit
}
set pass $::env(NRX_ECO_PASS)
set source [dict get $sources $pass]
set result [dict get {clock 6_4_eco_clock.odb setup 6_4_eco_setup.odb hold 6_4_eco_func.odb shift 6_4_eco.odb} $pass]
set mode [dict get {clock func setup func hold func shift shift} $pass]
read_db $build/$source

# EXTRACTION
# The routed wires are extracted as in the fill stage, so that repair sees the delays that
# sign-off will see. This session only extracts and writes the parasitics.
if {[info exists ::env(NRX_ECO_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_4_${pass}.spef
    file delete ${level}.totCap
    exit
}
file delete {*}[glob -nocomplain $build/reports/6_4_${pass}_*]
set_parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_$mode.sdc
# OpenSTA passes no edge through a clock gate whose test enable is held high, so in the shift
# mode every register behind a gate would be left untimed here, where sign-off times it. The
# gates' test enables are taken out of the case analysis: in the r16 top study the shift pass
# read +13.4 ps at FF, and sign-off -36.8 ps (s_axil_rready into u_regs/rvalid_q), which a
# session with the gates' test enables at 0 read as -40.4 ps.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    if {[llength $gates] > 0} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
set block [ord::get_db_block]

proc read_extracted {spef} {
    global corners
    if {$corners eq ""} {
        read_spef $spef
    } else {
        foreach each $corners {
            read_spef -corner $each $spef
        }
    }
}

read_extracted $build/6_4_${pass}.spef

proc slack_summary {label} {
    utl::info FLW 41 [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
slack_summary "$pass pass ($mode mode), routed"
set setup_before [worst_slack -max]

# SNAPSHOT
# Master and location of every cell, and the pins of every net, to find what repair touched.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
# The setup pass repairs slew and setup. The hold pass repairs hold in the functional mode, and
# the shift pass hold in the shift mode. Setup keeps a small margin. Hold
# keeps 10 ps: repaired with 5 ps on estimated wires, the r14 head lost about 7 ps of hold once
# routed again in each hold pass (func +5.0 to +2.8 ps, shift +5.3 to -2.3 ps), and its final
# database missed hold at FF by 1.2 ps on a port path.
global_route -start_incremental
if {$pass eq "clock"} {
    source $root/flow/eco_clock.tcl
} elseif {$pass eq "setup"} {
    repair_design -slew_margin 10 -cap_margin 10
    # Buffer removal crashed repair on the routed lane (signal 11 in its first move, r12).
    repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal
} elseif {$pass eq "hold"} {
    # The scan enable stays low here: sign-off never times it (it is a constant in both modes),
    # and the shift pass repairs the scan inputs.
    repair_timing -hold -hold_margin 10
} else {
    repair_timing -hold -hold_margin 10
}
slack_summary "$pass pass ($mode mode), repaired (estimated wires on changed nets)"

# LEGALIZE
# Only new and resized cells move: every other cell is locked around the placer.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net that gained or lost a pin, or reaches a cell that was added, resized or moved, is
# counted, and only these lose their wires. Routing every signal net again from its guides
# (r12 to r16) moved the slack of untouched paths: the r15 lane's setup pass read +5.3 ps with
# the repaired nets estimated and -27.9 ps once every net was routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set changed [expr {[llength [$block getInsts]] - [llength $unchanged]}]
utl::info FLW 42 "$pass pass ($mode mode): $changed cells not locked around the placer, [dict size $touched] nets touched"

# UNCHANGED
# A pass that changed nothing wrote its database after extraction and the incremental steps,
# and the router's min-area patches were gone (135,626 in the head, 861 left, r12), so such a
# pass passes its input on as it is.
if {[dict size $touched] == 0} {
    file copy -force $build/$source $build/$result
    exit
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ROUTE
# Incremental global routing gives the touched nets new guides, the others keep theirs, and the
# router keeps the wires that are left. A cell placed beside an untouched pin can take its
# access point (DRT-1231, on a scan enable net in the lane study), so that pin's net loses its
# wires too and the route is run again.
global_connect
# Congestion is allowed here, as in the global-route stage's repair rounds, and left to the
# router: the r20 head's hold pass put 156 hold buffers at the weight SRAMs' pins, and the
# incremental global route stopped on congestion (GRT-0116) in both of its tries.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_4_${pass}_congestion.rpt
# Where the router cannot take the kept wires as they are, every signal net is routed again
# from its guides.
proc route_all {reason} {
    global block build pass
    utl::warn FLW 46 "routing the touched nets alone failed ($reason): every signal net is routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $build/reports/6_4_${pass}_drc.rpt -droute_end_iter 20 -verbose 1
}
proc route_touched {} {
    global block build pass
    set log $build/logs/6_4_eco_$pass.log
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        # The pin is read from this attempt's part of the log alone: the r33 lane's hold pass
        # read the last 300 lines, found the pin of the attempt before, and spent two of its
        # six attempts on a net that had already lost its wires.
        set start [expr {[file exists $log] ? [file size $log] : 0}]
        if {![catch {detailed_route -output_drc $build/reports/6_4_${pass}_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
            return
        }
        set text ""
        if {[file exists $log]} {
            set file [open $log r]
            seek $file $start
            set text [read $file]
            close $file
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            route_all $message
            return
        }
        set pin [lindex $pins end]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fail "detailed routing failed on $pin, which the database does not hold" 44
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        # A net that has already lost its wires gains nothing from another attempt.
        if {[$net getWire] eq "NULL"} {
            route_all "$pin has no access point, and its net [$net getName] has no wires left"
            return
        }
        utl::warn FLW 45 "$pin has no access point: [$net getName] is routed again"
        odb::dbWire_destroy [$net getWire]
    }
    fail "detailed routing failed after $attempt attempts" 44
}
if {[dict size $touched] > 0} {
    if {[info exists ::env(NRX_ECO_ROUTE_ALL)]} {
        route_all "the pass runs again"
    } else {
        route_touched
    }
    set round 0
    while {[check_antennas] && $round < 3} {
        repair_antennas -ratio_margin 10
        route_touched
        incr round
    }
}
check_antennas -report_file $build/reports/6_4_${pass}_antennas.txt
write_db $build/$result

# REPORT
# The repaired block extracted again, as the fill stage will.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_4_${pass}_routed.spef
file delete ${level}.totCap
read_extracted $build/6_4_${pass}_routed.spef
slack_summary "$pass pass ($mode mode), routed again"
if {$pass eq "clock"} {
    report_partition_clocks "clock pass, routed again"
}

# WORSE
# A setup pass whose repairs, once routed, leave setup worse than before passes its input on.
# In the r14 lane the setup pass read -10.3 ps before, +5.8 ps with the repaired nets estimated,
# and -50.7 ps routed again: the copies of the weight gate's enable, fed from the reset through
# a new slew buffer, got longer wires than the estimate.
if {$pass eq "setup" && [worst_slack -max] < $setup_before} {
    utl::warn FLW 43 [format "setup pass left setup at %.1f ps, worse than %.1f ps before it: its input passes on" \
        [worst_slack -max] $setup_before]
    file copy -force $build/$source $build/$result
}
