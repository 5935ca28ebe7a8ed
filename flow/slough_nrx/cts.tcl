source $::env(NRX_ROOT)/flow/setup.tcl
read_db $build/5_3_detail.odb
file delete {*}[glob -nocomplain $build/reports/6_1_*]
set_parasitics
read_constraints $root/constraints/${level}_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc location_um {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc update_clocks {} {
    global root level
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $root/constraints/${level}_func.sdc
}

# PARTITION LATENCY
# Each partition adds its own insertion delay behind its clock pin, which its views record at
# the slow corner. The partitions' clock pins come off the clock while the top's own tree is
# built, and get a trunk of their own afterwards.
set partition_pins {}
set partition_latency {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partition_masters} continue
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
    set file [open $views/$master/views/${master}_clock_slow.txt]
    set mean [lindex [regexp -inline -line {^mean_ps (\S+)$} [read $file]] 1]
    close $file
    if {$mean eq ""} {
        fail "no clock latency in the $master views" 31
    }
    dict set partition_latency [$inst getName] $mean
}

# CLOCK DIVIDER
# The divider's registers and their logic (u_clock_div, but for its gate) move into the crossbar
# band, beside the point where the clock enters it, before the tree is built. Placed by the
# global placer, they sat at the north end of the channel between the lane columns (r28: the
# phase register at (258.7, 331.3) um), fed by a leaf buffer 120 um from its branch, and were the
# latest sinks of the design (500.1 ps in r28, 521.9 ps in the r31 study, where they also set a
# -8.8 ps hold from scan_in[3] into the phase register). The gate stays where the placer put it,
# beside the register file that its divided clock drives. Detailed placement after the tree
# legalizes them.
set divider_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set divider_x [expr {([$divider_box xMin] + [$divider_box xMax]) / 2 - 8 * $dbu}]
set divider_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [[$block getDieArea] yMax] / 2} {
        set divider_y [expr {max($divider_y, [$box yMax] + 3 * $dbu)}]
    }
}
set divider_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_clock_div/* $name] || [string match u_clock_div/u_gate/* $name]} continue
    $inst setLocation [expr {int($divider_x - $divider_moved * $dbu)}] [expr {int($divider_y)}]
    incr divider_moved
}
if {$divider_moved < 3} {
    fail "the clock divider's registers were not found" 38
}
utl::info FLW 38 [format "clock divider: %d cells moved to (%.1f, %.1f) um" $divider_moved \
    [expr {$divider_x / double($dbu)}] [expr {$divider_y / double($dbu)}]]

# TOP TREE
# The top's own registers and the register file's divider gate.
# The slew target of 50 ps at SS keeps clock pins under the 60 ps that sign-off allows at TT.
set_max_transition 50 [get_clocks clk] -clock_path
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none
source $root/flow/clock_leaves.tcl
move_to_leaves $clock_net

# CLOCK GATE CLONES
# The tree builder clones a clock gate to split its fanout, also the register file's divider
# gate, whose output is where clk_ctl is defined. The registers on a clone would be timed on clk,
# so every clone's loads go back to the gate it was cloned from.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        fail "no original gate for [$inst getName]" 34
    }
    set target [[$original findITerm GCLK] getNet]
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $target
    }
    utl::info FLW 36 "[$inst getName] merged back into $original_name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
# The walk above stops at the divider's gate, so the divided clock's tree gets its own. In r14
# one register file flop stayed on a branch net of clk_ctl, 60 um from its driver, and its clock
# pin had 88.7 ps of slew at TT in sign-off.
set divided [$block findNet clk_ctl]
if {$divided eq "NULL"} {
    fail "no clk_ctl net below the divider's gate" 37
}
move_to_leaves $divided

# PARTITION TRUNK
# The clock pin's M7 wire runs up the channel between the lane columns into the crossbar band,
# where the root buffer stands. The root drives a hub at the band's centre, between the lanes'
# inner corners, and the hub drives one BUFx12 at each partition clock pin. The head's pin, on its
# east edge, gets a middle stage as well, so that no wire is longer than about 110 um.
set db [ord::get_db]
set head [$block findInst u_head]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set band_low 0
set band_high [[$block getDieArea] yMax]
set lanes_west [[$block getDieArea] xMax]
set lanes_east 0
foreach pin $partition_pins {
    if {[$pin getInst] eq $head} continue
    set box [[$pin getInst] getBBox]
    if {[$box yMax] <= $die_middle} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
    set lanes_west [expr {min($lanes_west, [$box xMax])}]
    set lanes_east [expr {max($lanes_east, [$box xMin])}]
}
set hub_x [expr {($lanes_west + $lanes_east) / 2}]
set hub_y [expr {($band_low + $band_high) / 2}]

proc stage {name master x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# The tree builder's root buffer for the top's registers lands near the clock pin, which lies on
# lane 3's edge. It moves up into the band beside the trunk's root, where its registers are.
set entry_y [expr {$band_low + 1080}]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] setLocation [expr {int($clock_x)}] [expr {int($entry_y)}]
}
set root_net [stage clktrunk_root BUFx24_ASAP7_75t_SL $clock_x $entry_y $clock_net]
set hub_net [stage clktrunk_hub BUFx24_ASAP7_75t_SL $hub_x $hub_y $root_net]
foreach pin $partition_pins {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set name clktrunk_[$inst getName]
    set input $hub_net
    if {abs($pin_x - $hub_x) + abs($pin_y - $hub_y) > 110 * $dbu} {
        set input [stage ${name}_middle BUFx12_ASAP7_75t_SL [expr {($pin_x + $hub_x) / 2}] $hub_y $hub_net]
    }
    set net [stage $name BUFx12_ASAP7_75t_SL $pin_x $pin_y $input]
    $pin connect $net
}
global_connect
detailed_placement -max_displacement {300 300}
update_clocks

# BALANCE
# Every partition's registers should see the same arrival. The earliest partitions get delay
# buffers at their clock pins until they reach the latest one. Then each group of the top's own
# registers, those on the register tree and those behind each clock gate, gets delay buffers at
# its entry until its mean arrival reaches the partitions' mean.
set step_cell BUFx2_ASAP7_75t_L
set padded 0
proc register_arrival {pin} {
    global partition_latency
    return [expr {[pin_arrival $pin] + [dict get $partition_latency [[$pin getInst] getName]]}]
}

proc pad {pin_name location} {
    global padded step_cell
    if {$padded >= 120} {
        fail "more than 120 delay buffers needed to balance the clock" 32
    }
    insert_buffer -buffer_cell $step_cell -load_pins [get_pins $pin_name] -location $location \
        -buffer_name clkpad_$padded -net_name clkpad_net_$padded
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    $buffer setDoNotTouch 1
    incr padded
    update_clocks
    return $buffer
}

proc unpad {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    update_clocks
}

set latest 0.0
foreach pin $partition_pins {
    set latest [expr {max($latest, [register_arrival $pin])}]
}
foreach pin $partition_pins {
    set name "[[$pin getInst] getName]/clk"
    lassign [$pin getAvgXY] found pin_x pin_y
    while {[register_arrival $pin] < $latest - 8} {
        set before [register_arrival $pin]
        set buffer [pad $name [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
        # A buffer that overshoots the latest partition by more than the gap it closed comes out
        # again: one step cost up to 70 ps here.
        if {[register_arrival $pin] - $latest > $latest - $before} {
            unpad $buffer
            break
        }
    }
    utl::info FLW 31 [format "%s clock pin at %.1f ps, its registers at %.1f ps" $name [pin_arrival $pin] \
        [register_arrival $pin]]
}
set partition_mean 0.0
foreach pin $partition_pins {
    set partition_mean [expr {$partition_mean + [register_arrival $pin] / [llength $partition_pins]}]
}

# A register's group entry is the clock gate above it, or else the first buffer below the clock
# pin on its way up the tree.
set groups {}
set group_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    # The partitions' clock pins are balanced above, on the trunk.
    if {[[[$iterm getInst] getMaster] getName] in $partition_masters} continue
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        if {[string match ICG* [[$inst getMaster] getName]] || [$input getNet] eq $clock_net} {
            set entry "[$inst getName]/[[$input getMTerm] getName]"
            dict set groups $entry [list $inst]
            dict lappend group_pins $entry $iterm
            break
        }
        set net [$input getNet]
    }
}
set sources {}
dict for {entry pins} $group_pins {
    dict set sources $entry [[sta::sta_to_db_pin [get_pins $entry]] getNet]
}
dict for {entry pins} $group_pins {
    set inst [lindex [dict get $groups $entry] 0]
    if {[string match clktrunk* [$inst getName]]} {
        utl::warn FLW 34 "[llength $pins] registers hang on the partition trunk at $entry"
        continue
    }
    while {[mean_arrival $pins] < $partition_mean - 10} {
        pad $entry [location_um $inst]
    }
    utl::info FLW 32 [format "%d registers behind %s at %.1f ps against the partitions' %.1f ps" \
        [llength $pins] $entry [mean_arrival $pins] $partition_mean]
}
# A clock gate below a padded entry inherits its delay buffers. A gate whose registers end up
# late moves its clock input to the net ahead of those buffers, where that brings it nearer.
dict for {entry pins} $group_pins {
    set inst [lindex [dict get $groups $entry] 0]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set late [expr {[mean_arrival $pins] - $partition_mean}]
    if {$late < 50} continue
    set input [$inst findITerm CLK]
    set original [$input getNet]
    set best $original
    dict for {other net} $sources {
        if {$net eq $original} continue
        $input disconnect
        $input connect $net
        update_clocks
        set moved [expr {[mean_arrival $pins] - $partition_mean}]
        if {abs($moved) < abs($late)} {
            set best $net
            set late $moved
        }
        $input disconnect
        $input connect $original
    }
    if {$best ne $original} {
        $input disconnect
        $input connect $best
    }
    update_clocks
    utl::info FLW 35 [format "%d registers behind %s at %.1f ps against the partitions' %.1f ps" \
        [llength $pins] $entry [mean_arrival $pins] $partition_mean]
}
utl::info FLW 33 "$padded delay buffers in the tree"

# FAR REGISTERS
# A register that the walk above moved onto the nearest leaf can still lie far from its leaf
# buffer: in r23 the divider's phase register was 117 um from it and landed 13 ps after the
# top's other registers (flat, 470.8 ps late), the latest top sink on clk, and the reset
# synchronizer's first stage 102 um. Each register more than 30 um from its leaf buffer gets a
# BUFx4 of its own beside it, hung on the tree net of its clock that lands it nearest the mean
# of that clock's top registers: the four nearest nets in each 20 ps band ahead of it are tried.
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match clktrunk* [[$driver getInst] getName]]} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clktrunk* [$inst getName]]} continue
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $nets
}
proc top_registers {root} {
    global partition_masters
    set registers {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $partition_masters || [string match BUF* $master] || [string match ICG* $master]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}
set far_master [$db findMaster BUFx4_ASAP7_75t_SL]
set far_count 0
foreach clock_root [list $clock_net $divided] {
    set registers [top_registers $clock_root]
    set target [mean_arrival $registers]
    set nets [tree_nets $clock_root]
    foreach iterm $registers {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$iterm getInst] getLocation] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 30 * $dbu} continue
        set name [[$iterm getInst] getName]
        set before [pin_arrival $iterm]
        set buffer [odb::dbInst_create $block $far_master clkfar_$far_count]
        set far_net [odb::dbNet_create $block clkfar_net_$far_count]
        incr far_count
        $far_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $far_net
        [$buffer findITerm Y] connect $far_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        set bands {}
        foreach candidate $nets {
            set candidate_driver [$candidate getFirstOutput]
            set arrival [pin_arrival $candidate_driver]
            if {$arrival < $target - 150 || $arrival > $target} continue
            lassign [[$candidate_driver getInst] getLocation] cx cy
            set band [expr {min(int(($target - $arrival) / 20.0), 7)}]
            dict lappend bands $band [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
        }
        set tried {}
        dict for {band entries} $bands {
            lappend tried {*}[lrange [lsort -integer -index 0 $entries] 0 3]
        }
        set best ""
        foreach entry $tried {
            set candidate [lindex $entry 1]
            $input connect $candidate
            update_clocks
            set error [expr {abs([pin_arrival $iterm] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $candidate
                set best_error $error
            }
            $input disconnect
        }
        if {$best eq ""} {
            fail "no tree net found for $name" 57
        }
        $input connect $best
        $buffer setDoNotTouch 1
        update_clocks
        utl::info FLW 58 [format "%s, far from its leaf buffer: %.1f ps, now %.1f ps against a mean of %.1f ps (%d nets tried)" \
            $name $before [pin_arrival $iterm] $target [llength $tried]]
    }
}

# LATE LEAVES
# A leaf buffer can hang far from its branch. In the r32a study one leaf of the divided clock,
# nine AXI4-Lite handshake registers at the north end of the channel between the lane columns,
# hung from a branch buffer about 150 um away behind a repair buffer: at this stage its
# registers read 581.5 ps against a mean of 515.4 ps for the gate's 257 registers, 584 ps after
# routing, and the ECO's clock pass padded the other eleven leaves toward it, which cost the
# AXI4-Lite write inputs 36.5 ps of setup. Each leaf of the tree builder (a buffer that drives
# registers only) whose registers' mean lies more than 20 ps after the mean of its clock's top
# registers is hung, like a far register, on the tree net that lands that mean nearest the
# clock's: the four nearest nets in each 20 ps band ahead of it are tried, and the leaf stays
# where it was unless one is nearer.
proc leaf_registers {net} {
    global partition_masters
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {$master in $partition_masters || [string match BUF* $master] || [string match ICG* $master]} {
            return {}
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    return $registers
}
set late_moved 0
foreach clock_root [list $clock_net $divided] {
    set target [mean_arrival [top_registers $clock_root]]
    set nets [tree_nets $clock_root]
    set late {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || \
            [regexp {^(clktrunk|clkpad|clkfar)} [$buffer getName]]} continue
        set registers [leaf_registers $net]
        if {[llength $registers] == 0} continue
        set mean [mean_arrival $registers]
        if {$mean - $target > 20} {
            lappend late [list $mean $net]
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $late] {
        set net [lindex $entry 1]
        set registers [leaf_registers $net]
        set buffer [[$net getFirstOutput] getInst]
        set input [$buffer findITerm A]
        set original [$input getNet]
        set before [mean_arrival $registers]
        lassign [$buffer getLocation] x y
        set bands {}
        foreach candidate $nets {
            if {$candidate eq $net || $candidate eq $original} continue
            set candidate_driver [$candidate getFirstOutput]
            set arrival [pin_arrival $candidate_driver]
            if {$arrival < $target - 150 || $arrival > $target} continue
            lassign [[$candidate_driver getInst] getLocation] cx cy
            set band [expr {min(int(($target - $arrival) / 20.0), 7)}]
            dict lappend bands $band [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
        }
        set tried {}
        dict for {band entries} $bands {
            lappend tried {*}[lrange [lsort -integer -index 0 $entries] 0 3]
        }
        set best $original
        set best_error [expr {abs($before - $target)}]
        foreach candidate_entry $tried {
            set candidate [lindex $candidate_entry 1]
            $input disconnect
            $input connect $candidate
            update_clocks
            set error [expr {abs([mean_arrival $registers] - $target)}]
            if {$error < $best_error} {
                set best $candidate
                set best_error $error
            }
        }
        $input disconnect
        $input connect $best
        update_clocks
        if {$best ne $original} {
            incr late_moved
        }
        utl::info FLW 59 [format "%d registers on %s, late: %.1f ps, now %.1f ps against a mean of %.1f ps (%d nets tried)" \
            [llength $registers] [$buffer getName] $before [mean_arrival $registers] $target [llength $tried]]
    }
}
utl::info FLW 62 "$late_moved late leaves hung on other tree nets"

detailed_placement -max_displacement {300 300}
update_clocks
write_db $build/6_1_tree.odb
report_clock_latency -include_internal_latency -digits 1 > $build/reports/6_1_latency.txt
if {[info exists ::env(NRX_STOP)] && $::env(NRX_STOP) eq "tree"} {
    exit
}

# REPAIR
# Setup and hold in the functional mode only. With the scan enable free, the chains that run
# between clk and clk_ctl registers are timed on the divided clock, which asks for hold buffers
# that the shift mode does not need (more than 2,700 in one run).
repair_design
repair_timing -setup -setup_margin 10 -skip_gate_cloning
repair_timing -hold -hold_margin 8
detailed_placement -max_displacement {300 300}
check_placement -verbose
estimate_parasitics -placement
write_db $build/6_1_cts.odb

# REPORTS
report_stage 6_1_cts
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pin fanout slew cap} \
    -digits 1 > $build/reports/6_1_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/reports/6_1_cts_paths.txt
report_clock_skew -digits 1 >> $build/reports/6_1_latency.txt
