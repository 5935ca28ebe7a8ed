# SESSION
# One corner and one mode a session. The port budgets in the SDCs look at the clock arrivals of
# every scene in the session, so a second mode in the same session would skew the first one's.
set root [expr {[info exists ::env(NRX_ROOT)] ? $::env(NRX_ROOT) : [file normalize [file dirname [info script]]/../..]}]
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "slough_nrx"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$root/build"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set sram_masters {fakeram_256x128 fakeram_256x64}
set partition_masters [expr {$top eq "slough_nrx" ? {nrx_lane nrx_head} : {}}]
if {[info exists ::env(FLAT_PARTITIONS)]} {
    set partition_masters $::env(FLAT_PARTITIONS)
}

source $root/scripts/flat_timing/budget.tcl

set reasons {}
proc fail {reason} {
    lappend ::reasons $reason
}
proc verdict {} {
    puts ""
    if {[llength $::reasons]} {
        puts "FLAT FAIL $::top $::corner $::mode"
        foreach reason $::reasons {
            puts "  reason: $reason"
        }
        exit 1
    }
    puts "FLAT PASS $::top $::corner $::mode"
    exit 0
}
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

puts "FLAT TIMING $top corner $corner mode $mode"
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    fail "unknown corner $corner or mode $mode"
    verdict
}

# INPUT FILES
# A level's netlist or parasitics may be replaced by a copy (FLAT_NETLIST_<level>, FLAT_SPEF_<level>).
proc level_file {level kind} {
    set name [string toupper $kind]
    if {[info exists ::env(FLAT_${name}_$level)]} {
        return $::env(FLAT_${name}_$level)
    }
    return "$::build/$level/6_final.[dict get {netlist v spef spef} $kind]"
}
set levels [concat [list $top] $partition_masters]
set inputs {}
foreach level $levels {
    dict set netlists $level [level_file $level netlist]
    dict set spefs $level [level_file $level spef]
    lappend inputs [dict get $netlists $level] [dict get $spefs $level]
}
set sdc $root/constraints/${top}_$mode.sdc
lappend inputs $sdc

set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            fail "no $group $vt Liberty file for corner $corner"
            continue
        }
        lappend libs [lindex $found 0]
    }
}
foreach master $sram_masters {
    lappend libs $platform/lib/NLDM/$master.lib
}
lappend inputs {*}$libs

foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing or empty input $file"
    }
}
if {[llength $reasons]} {
    verdict
}

# Netlists written by separate sessions may define the same module name twice, and a
# second definition would silently replace the first.
set owners {}
foreach level $levels {
    foreach line [split [exec grep -h {^module } [dict get $netlists $level]] "\n"] {
        if {[regexp {^module\s+\\?([^\s(;]+)} $line -> module]} {
            dict lappend owners $module $level
        }
    }
}
dict for {module where} $owners {
    if {[llength $where] > 1} {
        fail "module $module is defined more than once ($where)"
    }
}
foreach level $levels {
    if {![dict exists $owners $level]} {
        fail "[dict get $netlists $level] does not define module $level"
    }
}
if {[llength $reasons]} {
    verdict
}

# LIBERTY AND NETLISTS
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
foreach level $levels {
    read_verilog [dict get $netlists $level]
}
if {[catch {link_design $top} message] || [sta::top_instance] eq "NULL"} {
    fail "$top does not link: $message"
    verdict
}

puts ""
puts "Inputs"
foreach level $levels {
    puts [format "  %-12s %s" $level [dict get $netlists $level]]
}
puts [format "  %-12s %s" sdc $sdc]
puts "  liberty      [llength $libs] files at $corner"

set top_instance [sta::top_instance]
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no library cell, first [lrange $unlinked 0 4]"
}

# Partition instances are the top's children whose module is a partition netlist.
set partitions {}
set children [$top_instance child_iterator]
while {[$children has_next]} {
    set child [$children next]
    set master [get_name [$child cell]]
    if {$master in $partition_masters} {
        if {[$child is_leaf]} {
            fail "[get_full_name $child] links to a leaf cell, not to the $master netlist"
        } else {
            dict set partitions [get_full_name $child] $master
        }
    }
}
$children finish
foreach master $partition_masters {
    if {$master ni [dict values $partitions]} {
        fail "no instance of $master found in $top"
    }
}
set partitions [dict create {*}[lsort -stride 2 $partitions]]
if {[llength $reasons]} {
    verdict
}

# PARASITICS
# Every SPEF goes into one parasitics set; a partition's port nets join the top's nets at the
# partition pins. The top's file comes first because a top-level net replaces what is there.
puts ""
puts "Parasitics"
sta::redirect_string_begin
set read [catch {
    if {![read_spef -name flat [dict get $spefs $top]]} {
        error "[dict get $spefs $top] not read"
    }
    dict for {instance master} $partitions {
        if {![read_spef -name flat -path $instance [dict get $spefs $master]]} {
            error "[dict get $spefs $master] not read for $instance"
        }
    }
} message]
set spef_log [sta::redirect_string_end]
if {$read} {
    puts $spef_log
    fail "SPEF: $message"
    verdict
}
puts [format "  %-12s %s" top [dict get $spefs $top]]
dict for {instance master} $partitions {
    puts [format "  %-12s %s" $instance [dict get $spefs $master]]
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings} {
    fail "$spef_warnings warnings while reading SPEF, first: [lindex [split [string trim $spef_log] "\n"] 0]"
}

# Unannotated drivers are allowed only on top-level inputs, tie cells and pins without a load.
sta::redirect_string_begin
report_parasitic_annotation -name flat -report_unannotated
set annotation [sta::redirect_string_end]
proc has_load {net} {
    set pins [$net connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_load]} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}
set section ""
set counts {unannotated 0 partial 0}
set excused {port 0 constant 0 floating 0}
set bad {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        dict set counts partial $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} {
        fail "unparsed annotation report line: $name"
        continue
    }
    if {$section eq "partial"} {
        lappend bad $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {[get_ports -quiet $name] ne ""} {
            dict incr excused port
        } else {
            fail "annotation report names an unknown pin: $name"
        }
        continue
    }
    set cell [[$pin instance] liberty_cell]
    set net [$pin net]
    if {[$pin is_top_level_port]} {
        dict incr excused port
    } elseif {$cell ne "NULL" && [string match TIE* [get_name $cell]]} {
        dict incr excused constant
    } elseif {$net eq "NULL" || ![has_load $net]} {
        dict incr excused floating
    } else {
        lappend bad $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no summary"
}
puts "  unannotated drivers [dict get $counts unannotated]: ports [dict get $excused port],\
    tie cells [dict get $excused constant], without loads [dict get $excused floating], others [llength $bad]"
puts "  partially annotated drivers [dict get $counts partial]"
if {[llength $bad]} {
    fail "[llength $bad] drivers lack parasitics, first [lrange $bad 0 4]"
}

# MODE
set_mode $mode
define_scene $mode -mode $mode -liberty $libs -spef flat
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[sta::cmd_mode_name] ne $mode} {
    fail "constraints went into mode [sta::cmd_mode_name], not $mode"
    verdict
}

# SHIFT MODE CLOCK GATES
# With the test enable held at 1 by case analysis, sta passes no clock edge through an ICG, and
# every register behind a clock gate goes unclocked. In shift mode the case analysis moves from
# the scan_en port to the scan flops' SE pins, so the gates see a free test enable and pass the
# clock, and the flops still take their scan inputs.
if {$mode eq "shift"} {
    set scan_flops [get_cells -hierarchical * -filter "ref_name =~ SDF*"]
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    if {[llength $scan_enables] == 0} {
        fail "no scan flop SE pins found for shift mode"
        verdict
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "  shift mode: case analysis on [llength $scan_enables] scan flop SE pins, clock gates free"
}

# The wires must carry delay, or the scene is timing without the parasitics.
set wire_delay 0.0
set clock_port [$top_instance find_pin clk]
if {$clock_port eq "NULL"} {
    fail "$top has no clk port"
    verdict
}
foreach vertex [$clock_port vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        foreach arc [$edge timing_arcs] {
            set wire_delay [expr {max($wire_delay, [tcl::mathfunc::max {*}[$edge arc_delays $arc]])}]
        }
    }
    $edges finish
}
if {$wire_delay <= 0.0} {
    fail "the clk port net has no wire delay, so the parasitics are not in use"
}

# PIN HELPERS
# The owner of a pin is the top's child that holds it: a partition instance, or the top.
proc owner {pin} {
    set instance [$pin instance]
    if {$instance eq $::top_instance} {
        return top
    }
    while {[set parent [$instance parent]] ne $::top_instance} {
        set instance $parent
    }
    set name [get_full_name $instance]
    return [expr {[dict exists $::partitions $name] ? $name : "top"}]
}

set ideal_clocks {}

# {clock {min max}} in ps for one edge at a pin, over every clock that reaches it.
proc clock_arrivals {pin edge} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (\w+)\)} $tag -> clock mark kind]} continue
                if {$kind ne "prop"} {
                    dict set ::ideal_clocks $clock [get_full_name $pin]
                    continue
                }
                set source [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $source]]}]
                if {[dict exists $found $clock $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
                }
                dict set found $clock $side $time
            }
            $paths finish
        }
    }
    return $found
}

# The edge of a sequential cell's clock pin that starts its setup check.
proc active_edge {pin} {
    set cell [[$pin instance] liberty_cell]
    set key [get_name $cell]/[get_name [$pin port]]
    if {![info exists ::active_edges($key)]} {
        set ::active_edges($key) ""
        foreach set [$cell timing_arc_sets] {
            if {[$set role] ne "setup" || [get_name [$set from]] ne [get_name [$pin port]]} continue
            set ::active_edges($key) [[lindex [$set timing_arcs] 0] from_edge_name]
            break
        }
    }
    return $::active_edges($key)
}

# GENERATED CLOCK LATENCY
# A generated clock's latency must count from the clk port. The master's arrival at the
# clock's source pin is rebuilt from the gate's input arrival and its raw arc delay, scaled by
# the derate that the tool applied to the same gate on the falling edge, and must match the
# source latency that the tool gives the rising edge.
puts ""
puts "Generated clocks"
# Arrivals are read from the graph, so the search has to run first.
sta::worst_slack_cmd max
foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    set name [get_name $clock]
    foreach source [$clock sources] {
        set gate_pin_name [get_full_name $source]
        set tool_rise [clock_arrivals $source rise]
        set tool_fall [clock_arrivals $source fall]
        set vertex [lindex [$source vertices] 0]
        set edges [$vertex in_edge_iterator]
        set raw {}
        set input ""
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "combinational" || [$edge is_disabled_constant]} continue
            set input [$edge from_pin]
            foreach arc [$edge timing_arcs] {
                lassign [$edge arc_delays $arc] early late
                set edge_name [$arc to_edge_name]
                foreach {side value} [list min $early max $late] {
                    set value [sta::time_sta_ui $value]
                    if {[dict exists $raw $edge_name $side]} {
                        set value [tcl::mathfunc::$side $value [dict get $raw $edge_name $side]]
                    }
                    dict set raw $edge_name $side $value
                }
            }
        }
        $edges finish
        if {$input eq "" || ![dict exists $raw rise] || ![dict exists $raw fall]} {
            fail "no enabled cell arc drives the source pin $gate_pin_name of $name"
            continue
        }
        set master_rise [clock_arrivals $input rise]
        set master_fall [clock_arrivals $input fall]
        set masters [lsearch -all -inline -not -exact [dict keys $master_rise] $name]
        if {[llength $masters] != 1 || ![dict exists $master_fall [lindex $masters 0]]
            || ![dict exists $tool_fall $name] || ![dict exists $tool_rise $name]} {
            fail "the master clock of $name at [get_full_name $input] or the clock at its source is not found"
            continue
        }
        set master [lindex $masters 0]
        foreach side {min max} {
            set derate [expr {([dict get $tool_fall $name $side] - [dict get $master_fall $master $side]) / [dict get $raw fall $side]}]
            set expected [expr {[dict get $master_rise $master $side] + $derate * [dict get $raw rise $side]}]
            set tool [dict get $tool_rise $name $side]
            puts [format "  %s at %s from %s, %s: rise source latency %.1f ps, rebuilt %.1f ps (derate %.3f)" \
                $name $gate_pin_name $master $side $tool $expected $derate]
            if {$derate < 0.8 || $derate > 1.25 || abs($tool - $expected) > 1.0} {
                fail [format "%s %s source latency %.1f ps at %s, but the clk arrival there is %.1f ps" \
                    $name $side $tool $gate_pin_name $expected]
            }
        }
    }
}

# TIMING
puts ""
puts "Timing ($corner, $mode)"
puts [format "  %-6s %12s %12s %10s" check "worst (ps)" "TNS (ps)" violating]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    if {$worst > 1.0} {
        puts [format "  %-6s %12s %12s %10d" $check inf [ps $total] $count]
        fail "no constrained $check paths"
        continue
    }
    puts [format "  %-6s %12s %12s %10d" $check [ps $worst] [ps $total] $count]
    if {$count > 0} {
        fail "$check: $count violating endpoints, worst [ps $worst] ps, TNS [ps $total] ps"
    }
}
if {[sta::endpoint_count] == 0} {
    fail "the design has no timing endpoints"
}

# BOUNDARY PATHS
# A path crosses a boundary when its data pins lie in more than one of the top and the
# partitions. Alone, a level's boundary is its ports.
proc data_pins {path_end} {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins {}
    foreach pin [$path pins] {
        lappend pins $pin
        if {$pin eq $start} break
    }
    return [lreverse $pins]
}
proc report_boundary {check side} {
    set count 10
    set options [list -path_delay $side -group_path_count $count -endpoint_path_count 1]
    if {[dict size $::partitions]} {
        set through {}
        dict for {instance master} $::partitions {
            lappend through {*}[get_pins $instance/*]
        }
        set queries [list [list -through $through]]
    } else {
        set queries [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
    }
    # Each search deletes the previous search's path ends, so each is read before the next.
    set rows {}
    foreach query $queries {
        foreach path_end [find_timing_paths {*}$query {*}$options] {
            set pins [data_pins $path_end]
            set crossing {}
            foreach pin $pins {
                set where [::owner $pin]
                if {[lindex $crossing end] ne $where} {
                    lappend crossing $where
                }
            }
            if {![dict size $::partitions]} {
                set crossing port
            } elseif {[llength $crossing] < 2} {
                continue
            }
            lappend rows [list [sta::time_sta_ui [$path_end slack]] [get_full_name [lindex $pins 0]] \
                [get_full_name [lindex $pins end]] [join $crossing " > "]]
        }
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    puts ""
    puts "Worst boundary paths, $check"
    if {![llength $rows]} {
        fail "no $check path crosses a boundary"
        return
    }
    puts [format "  %9s  %-52s %-52s %s" "slack" startpoint endpoint crossing]
    foreach row $rows {
        lassign $row slack start end crossing
        puts [format "  %9.1f  %-52s %-52s %s" $slack $start $end $crossing]
    }
}
report_boundary setup max
report_boundary hold min

# WORST PATHS
# The worst paths of the whole design, within a level or across one, so that a miss that is
# not a boundary path is named too (the r31 study's -8.8 ps hold was an input port into the
# divider, and the summary gave only its slack).
proc report_worst {check side} {
    set count 10
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
            -endpoint_path_count 1] {
        set pins [data_pins $path_end]
        set from [::owner [lindex $pins 0]]
        set to [::owner [lindex $pins end]]
        set where [expr {$from eq $to ? $from : "$from > $to"}]
        set clock [$path_end target_clk]
        lappend rows [list [sta::time_sta_ui [$path_end slack]] [get_full_name [lindex $pins 0]] \
            [get_full_name [lindex $pins end]] $where [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    puts ""
    puts "Worst paths, $check"
    if {![llength $rows]} {
        fail "no $check path found"
        return
    }
    puts [format "  %9s  %-52s %-52s %s" "slack" startpoint endpoint "where (clock)"]
    foreach row $rows {
        lassign $row slack start end where clock
        puts [format "  %9.1f  %-52s %-52s %s (%s)" $slack $start $end $where $clock]
    }
}
report_worst setup max
report_worst hold min

# BOUNDARY SLACK
# The worst setup and hold slack through each port group of each partition instance, or of the
# level's own ports when it is timed alone. Every path through a partition input goes on to the
# input's loads inside, and every path through an output to its loads outside, so the worst
# slack at those loads is the worst through the pin. A group with no timed path (a tied input,
# a held scan enable, a setup that the mode waives) shows a dash and no verdict.
# An untimed pin gives INF.
proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}
proc worst {values side} {
    set values [lsearch -all -inline -not -exact $values ""]
    return [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : ""}]
}
proc show {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# The pins that a boundary pin's paths go on to, and those that launch into it, as
# {loads drivers}. A top port on the net counts as a cell pin. Alone, a level's output port is
# its own load.
proc boundary_ends {pin instance direction} {
    set loads {}
    set drivers {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set each [$connected next]
        if {![$each is_leaf] && ![$each is_top_level_port]} continue
        set inside [expr {$instance eq "" || [owner $each] eq $instance}]
        if {[$each is_load] && $inside == ($direction eq "input")} {
            lappend loads $each
        }
        if {[$each is_driver] && $inside == ($direction eq "output")} {
            lappend drivers $each
        }
    }
    $connected finish
    if {$instance eq "" && $direction eq "output"} {
        set loads [list $pin]
    }
    return [list $loads $drivers]
}

set boundary_pins {}
if {[dict size $partitions]} {
    dict for {instance master} $partitions {
        foreach pin [get_pins $instance/*] {
            lappend boundary_pins [list $instance $master $pin [string range [get_full_name $pin] [string length $instance/] end]]
        }
    }
} else {
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend boundary_pins [list "" $top [sta::get_port_pin $port] [get_full_name $port]]
    }
}

# Each field of a group is a dict of its own, keyed by {instance master group direction}.
foreach field {setup hold names drivers loads} {
    set group_$field {}
}
foreach entry $boundary_pins {
    lassign $entry instance master pin name
    set group [port_group $name]
    if {$group eq ""} {
        fail "boundary pin $name of [expr {$instance eq "" ? $top : $instance}] is in no port group"
        continue
    }
    if {$group eq "clk"} continue
    set direction [get_property $pin direction]
    lassign [boundary_ends $pin $instance $direction] loads drivers
    set key [list [expr {$instance eq "" ? $top : $instance}] $master $group $direction]
    dict lappend group_names $key $name
    dict lappend group_drivers $key {*}$drivers
    dict lappend group_loads $key {*}$loads
    foreach load $loads {
        dict lappend group_setup $key [pin_time $load slack_max]
        dict lappend group_hold $key [pin_time $load slack_min]
    }
}

# CLOCK LATENCY
# Latency is the arrival of a sink's active edge less the clock's edge time: early (min) and
# late (max). A sink's arrival is the midpoint of the two, insertion the largest late latency
# and skew the largest late less the smallest early one.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set edge [active_edge $pin]
    if {$edge eq ""} continue
    set cell [get_name [[$pin instance] liberty_cell]]
    set where [owner $pin]
    set group [expr {$cell in $sram_masters ? "sram" : $where}]
    set arrivals [clock_arrivals $pin $edge]
    if {![dict size $arrivals]} {
        lappend unclocked [get_full_name $pin]
    }
    dict for {clock times} $arrivals {
        if {![dict exists $times min] || ![dict exists $times max]} continue
        dict lappend sinks $clock [list [get_full_name $pin] $group $where [dict get $times min] [dict get $times max]]
    }
}

proc summary {rows} {
    set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
    set late [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
    set sum 0.0
    foreach row $rows {
        set sum [expr {$sum + ([lindex $row 3] + [lindex $row 4]) / 2.0}]
    }
    return [dict create count [llength $rows] early $early late $late mean [expr {$sum / [llength $rows]}] skew [expr {$late - $early}]]
}
proc print_group {label stats} {
    puts [format "  %-10s %7d %9.1f %9.1f %9.1f %9.1f" $label [dict get $stats count] [dict get $stats early] \
        [dict get $stats late] [dict get $stats mean] [dict get $stats skew]]
}

set group_order [concat top [dict keys $partitions] sram]
set clock_stats {}
foreach clock [lsort [dict keys $sinks]] {
    set rows [dict get $sinks $clock]
    puts ""
    puts "Clock $clock latency (ps)"
    puts [format "  %-10s %7s %9s %9s %9s %9s" group sinks min max mean skew]
    foreach group $group_order {
        set members [lsearch -all -inline -index 1 -exact $rows $group]
        if {![llength $members]} continue
        set stats [summary $members]
        dict set clock_stats $clock $group $stats
        print_group $group $stats
    }
    set stats [summary $rows]
    dict set clock_stats $clock all $stats
    print_group all $stats
    puts [format "  insertion %.1f ps, skew %.1f ps" [dict get $stats late] [dict get $stats skew]]
    set worst [lindex [lsort -real -decreasing -index 4 $rows] 0]
    set best [lindex [lsort -real -index 3 $rows] 0]
    puts [format "  latest %s %.1f, earliest %s %.1f" [lindex $worst 0] [lindex $worst 4] [lindex $best 0] [lindex $best 3]]
}
# Every sink's latency goes to a file of its own when one is named.
if {[info exists ::env(FLAT_LATENCY_FILE)]} {
    set channel [open $::env(FLAT_LATENCY_FILE) w]
    puts $channel "# clock group pin min_ps max_ps ($top, $corner, $mode)"
    dict for {clock rows} $sinks {
        foreach row $rows {
            lassign $row name group where early late
            puts $channel [format "%s %s %s %.1f %.1f" $clock $group $name $early $late]
        }
    }
    close $channel
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register or SRAM clock pins see no clock edge, first [lrange $unclocked 0 2]"
}
dict for {clock pin} $ideal_clocks {
    fail "clock $clock is ideal at $pin"
}
foreach clock [all_clocks] {
    if {![dict exists $sinks [get_name $clock]]} {
        fail "clock [get_name $clock] reaches no register or SRAM clock pin"
    }
}
puts ""
puts "NOTE: the SRAMs have a typical-only model (fakeram), used at every corner: SRAM paths and"
puts "      SRAM clock pin figures are estimates."
if {[dict size $partitions]} {
    puts "NOTE: only the top's SDC is read, so the partitions' own SRAM derates are not applied."
}

# PARTITION CLOCK PINS
# A partition pin has no arrival of its own in flat timing. It is bracketed by the top's
# driver output and the first cells inside; the budget uses the first cells.
set pin_arrivals {}
if {[dict size $partitions]} {
    puts ""
    puts "Partition clock pins, clk rise (ps)"
    puts [format "  %-10s %9s %9s %9s %9s %9s %9s" partition drv_min drv_max first_min first_max inside span]
    dict for {instance master} $partitions {
        set boundary [get_pins -quiet $instance/clk]
        if {$boundary eq ""} {
            fail "$instance has no clk pin"
            continue
        }
        set driver {}
        set first {}
        set connected [$boundary connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {![$pin is_leaf]} continue
            set times [clock_arrivals $pin rise]
            if {![dict exists $times clk]} continue
            if {[owner $pin] eq $instance && [$pin is_load]} {
                lappend first [dict get $times clk]
            } elseif {[$pin is_driver]} {
                lappend driver [dict get $times clk]
            }
        }
        $connected finish
        if {![llength $first] || ![llength $driver]} {
            fail "$instance/clk: no clk arrival at its driver or at its first cells"
            continue
        }
        set first_min [tcl::mathfunc::min {*}[lmap t $first {dict get $t min}]]
        set first_max [tcl::mathfunc::max {*}[lmap t $first {dict get $t max}]]
        set driver_min [tcl::mathfunc::min {*}[lmap t $driver {dict get $t min}]]
        set driver_max [tcl::mathfunc::max {*}[lmap t $driver {dict get $t max}]]
        set rows [expr {[dict exists $sinks clk] ? [lsearch -all -inline -index 2 -exact [dict get $sinks clk] $instance] : {}}]
        if {![llength $rows]} {
            fail "$instance: no clk sinks inside"
            continue
        }
        set stats [summary $rows]
        set inside [expr {[dict get $stats mean] - ($first_min + $first_max) / 2.0}]
        set span [expr {([dict get $stats late] - $first_max) - ([dict get $stats early] - $first_min)}]
        dict set pin_arrivals $instance [list $first_max $inside $span]
        puts [format "  %-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $instance $driver_min $driver_max $first_min $first_max \
            $inside $span]
    }
    puts "  inside: mean arrival at the partition's registers and SRAM clock pins, less the pin's"
    puts "  span: their latest late arrival less the pin's late one, less their earliest early"
    puts "        arrival less the pin's early one"
}

# BUDGET
# The plan's clock latency budget holds at SS in the functional mode.
proc check {ok text} {
    puts "  [expr {$ok ? "ok  " : "FAIL"}] $text"
    if {!$ok} {
        fail $text
    }
}
dict with clock_budget {}
puts ""
if {$corner ne "SS" || $mode ne "func"} {
    puts "Clock budget: checked at SS in func mode only"
} elseif {![dict exists $clock_stats clk all]} {
    fail "no clk latency to check against the budget"
} elseif {[dict size $partitions]} {
    puts "Clock budget (SS)"
    dict for {instance figures} $pin_arrivals {
        lassign $figures arrival inside span
        check [expr {$arrival <= $partition_pin_max}] [format "clk to %s/clk %.1f ps, at most %g" $instance $arrival $partition_pin_max]
        check [expr {$span <= $inside_span_max}] \
            [format "inside %s %.1f ps wide (mean %.1f ps), at most %g" $instance $span $inside $inside_span_max]
    }
    set partition_rows {}
    dict for {instance master} $partitions {
        foreach row [lsearch -all -inline -index 1 -exact [dict get $sinks clk] $instance] {
            lappend partition_rows $row
        }
    }
    set top_rows [lsearch -all -inline -index 1 -exact [dict get $sinks clk] top]
    if {[llength $partition_rows] && [llength $top_rows]} {
        set partition_mean [dict get [summary $partition_rows] mean]
        set top_mean [dict get [summary $top_rows] mean]
        check [expr {abs($top_mean - $partition_mean) <= $top_balance}] \
            [format "top registers' mean %.1f ps against the partitions' %.1f ps, within %g" $top_mean $partition_mean $top_balance]
    } else {
        fail "no top or partition registers on clk for the balance check"
    }
    if {[dict exists $clock_stats clk_ctl all]} {
        check [expr {[dict get $clock_stats clk_ctl all late] <= $clk_ctl_insertion_max}] \
            [format "clk_ctl insertion %.1f ps, at most %g" [dict get $clock_stats clk_ctl all late] $clk_ctl_insertion_max]
    } else {
        fail "no clk_ctl sinks for the divider check"
    }
    check [expr {[dict get $clock_stats clk all late] <= $clk_insertion_max}] \
        [format "clk insertion %.1f ps, at most %g" [dict get $clock_stats clk all late] $clk_insertion_max]
    foreach clock [dict keys $clock_stats] {
        check [expr {[dict get $clock_stats $clock all skew] <= $skew_max}] \
            [format "%s skew %.1f ps, at most %g" $clock [dict get $clock_stats $clock all skew] $skew_max]
    }
} else {
    puts "Clock budget, $top alone (SS)"
    set inside [dict get $clock_stats clk all mean]
    set span [dict get $clock_stats clk all skew]
    check [expr {$span <= $inside_span_max}] \
        [format "inside %s %.1f ps wide (mean %.1f ps), at most %g" $top $span $inside $inside_span_max]
    check [expr {[dict get $clock_stats clk all skew] <= $skew_max}] \
        [format "clk skew %.1f ps, at most %g" [dict get $clock_stats clk all skew] $skew_max]
}

# BOUNDARY TABLE
# Beside the slack, each side's share of the period at the boundary, from the mean clock arrival
# at the partition's own registers as the partition SDC counts it: an input's latest arrival at
# its first cells inside against the outside delay, an output's latest arrival at its driver
# inside against the period less the outside delay. A share over its budget is listed, not
# failed, because the slack decides.
proc sdc_budgets {level pins} {
    set port_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] flat_ports_[pid]_$level.txt]
    set channel [open $port_file w]
    foreach {name direction} $pins {
        puts $channel [list $name $direction 1]
    }
    close $channel
    set failed [catch {exec tclsh $::root/scripts/handoff/sdc_ports.tcl $::root/constraints/${level}_$::mode.sdc $port_file} output]
    file delete $port_file
    if {$failed} {
        fail "the $level $::mode SDC could not be read for its budgets: [lindex [split $output "\n"] 0]"
        return {}
    }
    set budgets [dict create period "" ports {}]
    foreach line [split $output "\n"] {
        set fields [lrange $line 2 end]
        if {[lindex $line 0] eq "clock" && [lindex $line 1] eq "clk"} {
            dict set budgets period [dict get $fields period]
        } elseif {[lindex $line 0] eq "port" && [dict exists $fields [dict get $fields direction]_max]} {
            dict set budgets ports [lindex $line 1] [dict get $fields [dict get $fields direction]_max]
        }
    }
    if {[dict get $budgets period] eq ""} {
        fail "the $level $::mode SDC defines no clk"
    }
    return $budgets
}

set level_pins {}
set level_budgets {}
foreach entry $boundary_pins {
    lassign $entry instance master pin name
    dict lappend level_pins $master $name [get_property $pin direction]
}
dict for {master pins} $level_pins {
    dict set level_budgets $master [sdc_budgets $master [lsort -unique -stride 2 $pins]]
}

puts ""
puts "Boundary slack ($corner, $mode), ps"
puts [format "  %-10s %-10s %-12s %-7s %5s %9s %9s %9s %9s  %s" instance level group dir pins setup hold share budget state]
foreach key [lsort -index 0 [lsort -index 2 [lsort -index 3 [dict keys $group_names]]]] {
    lassign $key instance master group direction
    set names [dict get $group_names $key]
    set setup [worst [expr {[dict exists $group_setup $key] ? [dict get $group_setup $key] : {}}] min]
    set hold [worst [expr {[dict exists $group_hold $key] ? [dict get $group_hold $key] : {}}] min]

    set share ""
    set budget ""
    set budgets [dict get $level_budgets $master]
    set owner_group [expr {[dict exists $partitions $instance] ? $instance : "top"}]
    if {[dict exists $clock_stats clk $owner_group] && [dict exists $budgets period]
        && [dict get $budgets period] ne "" && [dict exists $budgets ports [lindex $names 0]]} {
        set mean [dict get $clock_stats clk $owner_group mean]
        set outside [dict get $budgets ports [lindex $names 0]]
        if {$direction eq "input" && [dict size $partitions]} {
            set ends [dict get $group_loads $key]
            set budget $outside
        } elseif {$direction eq "output"} {
            set ends [dict get $group_drivers $key]
            set budget [expr {[dict get $budgets period] - $outside}]
        } else {
            set ends {}
        }
        set arrivals {}
        foreach end $ends {
            lappend arrivals [pin_time $end arrival_max_rise] [pin_time $end arrival_max_fall]
        }
        set latest [worst $arrivals max]
        if {$latest ne ""} {
            set share [expr {$latest - $mean}]
        } else {
            set budget ""
        }
    }

    set state ok
    if {$setup eq "" && $hold eq ""} {
        set state "no path"
    }
    foreach {check slack} [list setup $setup hold $hold] {
        if {$slack ne "" && $slack < 0.0} {
            set state FAIL
            fail [format "%s %s %s: worst %s slack %.1f ps" $instance $group $direction $check $slack]
        }
    }
    if {$share ne "" && $share > $budget} {
        append state ", share over"
    }
    puts [format "  %-10s %-10s %-12s %-7s %5d %9s %9s %9s %9s  %s" $instance $master $group $direction \
        [llength $names] [show $setup] [show $hold] [show $share] [show $budget] $state]
}
puts "  share: an input's latest arrival at its first cells inside, or an output's at its driver"
puts "  inside, from the mean clock arrival at the registers of the partition (alone: of the level)"
puts ""
verdict
