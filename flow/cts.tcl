source $::env(NRX_ROOT)/flow/setup.tcl
read_db $build/5_3_detail.odb
file delete {*}[glob -nocomplain $build/reports/6_1_*]
set_parasitics
read_constraints $root/constraints/${level}_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them about 150 ps
# ahead of the registers. Their clock pins come off the clock before the tree is built and go
# onto the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# GATE CLONES
# A clock gate whose registers spread over the block gets a tree of its own below it, and the
# tree builder clustered those poorly: in the head one leaf buffer stood 110 um from its
# registers (177 ps of clock slew at TT, r11). Each gate's registers are split into clusters
# of at most 24 registers within 30 um, and every cluster after the first gets a copy of the
# gate at its centre, on the same clock, enable and test enable.
proc sink_clusters {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 0]
        lappend ys [lindex $sink 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 24 && $width + $height <= 30.0} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
        [sink_clusters [lrange $sorted $half end]]]
}

proc centre {cluster} {
    set x 0.0
    set y 0.0
    foreach sink $cluster {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
}

# A gate whose enable comes from an input port within a few cells takes a copy of the enable's
# last cell with each of its own copies. In the lane (r12) the weight gate's enable is
# wt_valid | !rst_n, and with one OR gate driving ten copies of the gate the reset's late input
# missed the gating check by 25 ps at global route. Left single, the gate's registers needed a
# deep tree, and the whole lane's clock came 47 ps later. The walk stops at registers and macros.
proc port_fed {net depth} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal]} continue
            set in_net [$input getNet]
            if {$in_net ne "NULL" && [port_fed $in_net [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set cloned 0
set port_fed_gates 0
set port_fed_names {}
set single 0
set shared 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set enable_driver ""
    if {[port_fed [[$gate findITerm ENA] getNet] 6]} {
        set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
        incr port_fed_gates
        lappend port_fed_names [$gate getName]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
            incr single
            continue
        }
        # A buffer is not copied: its copies would spread the port's own net over the block
        # (the head's port buffer input10410, with ten copies, had 0.369 ns of slew, r12).
        # The gate's copies then share the enable net, which repair buffers.
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            incr shared
        } else {
            set enable_driver [$driver getInst]
            set enable_pin [[$driver getMTerm] getName]
        }
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
    }
    if {[llength $sinks] == 0} continue
    set clusters [sink_clusters $sinks]
    set index 0
    foreach cluster $clusters {
        lassign [centre $cluster] x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            if {[$gate getName] in $port_fed_names} {
                lappend port_fed_names [$copy getName]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            if {$enable_driver ne ""} {
                set logic [odb::dbInst_create $block [$enable_driver getMaster] \
                    "[$enable_driver getName]_clone$index"]
                set enable_net [odb::dbNet_create $block "[$gate getName]_enable_clone$index"]
                foreach iterm [$enable_driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$logic findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                [$logic findITerm $enable_pin] connect $enable_net
                [$copy findITerm ENA] disconnect
                [$copy findITerm ENA] connect $enable_net
                $logic setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $logic setPlacementStatus PLACED
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr cloned
        }
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
global_connect
detailed_placement
utl::info FLW 25 "$cloned clock gate copies added; $port_fed_gates gates fed from a port, $single of them left single, $shared sharing their enable net"

# GATES DRIVE THEIR REGISTERS
# Every clock gate copy drives its registers itself, through no buffer level, as an ICGx5 in
# SLVT. A copy holds at most 24 registers within 30 um (GATE CLONES), which the ICGx5 drives
# within the tree's slew target (46 ps at 20 fF at SS, the Liberty tables). Left to itself, the
# tree builder put a root and two BUFx24 below each copy (r15 lane: 1,715 BUFx24, about 800 um2
# or 4.6 points of utilization), and these levels made the gates switch up to 125 ps ahead of
# their registers. The ports' paths into the weight gate's enables, which fan out to every copy
# across the block, then missed by 10.3 ps (wt_valid, routed) and 50.7 ps (rst_n, after the
# ECO's setup pass) in r14. In r15, where only the gates fed from a port drove their registers,
# as ICGx3 in LVT, the weight registers launched 13 ps after the mean with 40 ps of clock slew
# and missed setup into the depthwise partial sums by 18.2 ps. The ICGx5 in SLVT takes about 30%
# less delay than the ICGx3 in LVT and half the slew at the same load.
# The tree is built on the clock net alone, so the builder leaves the gates' nets as they are
# and takes each gate's clock input as a sink. Removing the builder's buffers afterwards with
# odb left the timer with a stale pin, and repair crashed (ORD-2018, signal 11). A gate above
# another gate, or with more than 24 registers, keeps a tree of its own below it.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set tree_nets [list [[[$block findBTerm clk] getNet] getName]]
set direct 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks 0
    set nested 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set nested 1
        }
    }
    if {$nested || $sinks > 24} {
        lappend tree_nets [$gated getName]
        continue
    }
    $inst swapMaster $gate_master
    incr direct
}
utl::info FLW 30 "$direct clock gates drive their registers directly, [expr {[llength $tree_nets] - 1}] gated nets get a tree"

# TREE
# SLVT buffers, BUFx12 below the root, with clock wires estimated on M5. The clock buffers are
# a few hundred cells, well inside the SLVT share, and take about 40 ps off the insertion delay.
# The slew target of 50 ps at SS keeps clock pins under the 60 ps that sign-off allows at TT.
set_max_transition 50 [get_clocks clk] -clock_path
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none -clk_nets $tree_nets
estimate_parasitics -placement
set ::clock_tree_built 1
source $root/flow/clock_leaves.tcl
move_to_leaves [[$block findBTerm clk] getNet]
estimate_parasitics -placement
read_sdc $root/constraints/${level}_func.sdc
set_max_transition 50 [get_clocks clk] -clock_path


# Sinks below a clock net, through buffers but not through clock gates: {pins gates nets}
proc clock_fanout {net} {
    set pins {}
    set gates {}
    set nets {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $gates $nets]
}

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

# LEAF BALANCING
# The tree builder balances the clock gates' inputs and its own leaf buffers, not the registers
# below them, and it builds zero to two buffer levels below a gate. Registers are balanced here
# against the mean of all registers in two steps. First, late branches move to an earlier net
# (LATE BRANCHES). Then each leaf net (one that drives registers and no further clock cell)
# whose registers land early gets delay buffers ahead of its driver, the leaf buffer or the
# clock gate (EARLY LEAVES). In r12 only the gated groups were padded, against the free
# registers' mean, which lay below them: nothing was padded in the lane, whose free registers
# came up to 27 ps ahead of the mean, and the setup misses of r12 were port paths into such
# early registers. Moving late gates to the upper levels of the tree was tried then and widened
# the spread in the lane (means 304 to 321 ps became 294 to 340 ps), because the moved gates
# loaded the few nets up there; the late branches now move to the nearest net of the right
# arrival, wherever it lies in the tree. A leaf takes one buffer a round while it is earlier
# than half a buffer's delay, so that it ends within half a buffer of the mean; the buffer's
# delay is measured on each round.
# Each leaf is {net driver branches registers gate}, where gate is the nearest clock gate above
# the leaf, or empty.
proc clock_leaves {net} {
    set leaves {}
    set queue [list [list $net ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        set pins {}
        set branches 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                set out [$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {[string match ICG* $master] ? $inst : $gate}]]
                    incr branches
                }
            } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend pins $iterm
            }
        }
        set driver [$net getFirstOutput]
        if {[llength $pins] > 0} {
            lappend leaves [list $net $driver $branches $pins $gate]
        }
    }
    return $leaves
}

proc leaf_registers {net} {
    set registers {}
    foreach leaf [clock_leaves $net] {
        lappend registers {*}[lindex $leaf 3]
    }
    return $registers
}

set clock_net [[$block findBTerm clk] getNet]
set leaves [clock_leaves $clock_net]
set registers {}
foreach leaf $leaves {
    lappend registers {*}[lindex $leaf 3]
}
set target [mean_arrival $registers]
set arrivals [lmap pin $registers {pin_arrival $pin}]
utl::info FLW 22 [format "%d leaf nets, %d registers from %.1f to %.1f ps, mean %.1f ps" [llength $leaves] \
    [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# LATE BRANCHES
# The tree builder puts the clock gates on a tree of their own and balances it against the
# registers' tree with delay buffers, but it builds up to two buffer levels below a gate, so
# that registers below some gates landed 70 ps after the mean (lane, 398 against 326 ps). Each
# late leaf moves up: the clock input of its gate, or of its leaf buffer where no gate is above
# it, goes onto the nearest ungated tree net whose driver switches earlier by the lateness, give
# or take 15 ps. A gate's clock input loads the new net with about 1 fF. A branch that lands
# early is padded below with the early leaves. Two rounds, each timed once: timing every
# candidate took minutes a move.
proc move_late_leaves {} {
    global block clock_net target
    set target [mean_arrival [leaf_registers $clock_net]]
    set ungated_nets [lindex [clock_fanout $clock_net] 2]
    set ungated {}
    foreach net $ungated_nets {
        dict set ungated [$net getName] 1
    }
    set driver_arrival {}
    foreach net $ungated_nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
            lappend driver_arrival [list $net [pin_arrival $driver] $x $y]
        }
    }
    set moved 0
    set movers {}
    for {set round 0} {$round < 2} {incr round} {
        set movers {}
        foreach leaf [clock_leaves $clock_net] {
            lassign $leaf net driver branches pins gate
            if {$driver eq "NULL" || $branches > 0} continue
            set late [expr {[mean_arrival $pins] - $target}]
            if {$late <= 10.0} continue
            if {$gate ne ""} {
                set input [$gate findITerm CLK]
            } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set input [[$driver getInst] findITerm A]
            } else {
                continue
            }
            set name [[$input getInst] getName]
            if {![dict exists $movers $name] || [lindex [dict get $movers $name] 1] < $late} {
                dict set movers $name [list $input $late]
            }
        }
        set count 0
        dict for {name entry} $movers {
            lassign $entry input late
            set old [$input getNet]
            if {![dict exists $ungated [$old getName]]} continue
            set wanted [expr {[pin_arrival $input] - $late}]
            lassign [[$input getInst] getLocation] x y
            set best ""
            foreach entry $driver_arrival {
                lassign $entry net arrival dx dy
                if {$net eq $old || abs($arrival - $wanted) > 15.0} continue
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            $input disconnect
            $input connect $best
            incr count
        }
        incr moved $count
        estimate_parasitics -placement
        set registers [leaf_registers $clock_net]
        set target [mean_arrival $registers]
        if {$count == 0} break
    }

    # A buffer chain that fed only a moved input now drives nothing and goes.
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                lappend idle $inst
            }
        }
        if {[llength $idle] == 0} break
        foreach inst $idle {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    estimate_parasitics -placement
    set registers [leaf_registers $clock_net]
    set arrivals [lmap pin $registers {pin_arrival $pin}]
    set target [mean_arrival $registers]
    utl::info FLW 29 [format "%d moves of late branches, %d idle buffers removed: registers from %.1f to %.1f ps, mean %.1f ps" \
        $moved $removed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}


# EARLY LEAVES
# The gates' clock inputs now switch up to 130 ps ahead of the registers that launch their
# enables; the repair below and the ECO stage time those gating checks like any other path.
proc pad_early_leaves {} {
    global block clock_net target padded dbu
    set target [mean_arrival [leaf_registers $clock_net]]
    set skipped 0
    set leaves [clock_leaves $clock_net]
    set pad_delay 20.0
    for {set round 0} {$round < 5} {incr round} {
        set inserted {}
        foreach leaf $leaves {
            lassign $leaf net driver branches pins
            if {$driver eq "NULL" || $branches > 0} {
                if {$round == 0 && $target - [mean_arrival $pins] > $pad_delay / 2} {
                    incr skipped
                }
                continue
            }
            set before [mean_arrival $pins]
            if {$target - $before <= $pad_delay / 2} continue
            set inst [$driver getInst]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$input] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkpad_${padded} -net_name clkpad_net_${padded}
            incr padded
            lappend inserted [list $pins $before]
        }
        if {[llength $inserted] == 0} break
        estimate_parasitics -placement
        set sum 0.0
        foreach entry $inserted {
            lassign $entry pins before
            set sum [expr {$sum + [mean_arrival $pins] - $before}]
        }
        set pad_delay [expr {max(4.0, $sum / [llength $inserted])}]
        utl::info FLW 23 [format "leaf balancing round %d: %d delay buffers of %.1f ps on average" \
            $round [llength $inserted] $pad_delay]
    }
    foreach inst [$block getInsts] {
        if {[string match *clkpad_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    if {$skipped > 0} {
        utl::warn FLW 26 "$skipped early leaf nets also drive clock cells and were not padded"
    }
}

# The pads raise the mean, so they are placed twice. A second round of moves after the pads
# made the latest registers later (head: 277.9 to 294.1 ps), since a moved input loads the
# net that it joins.
set padded 0
move_late_leaves
pad_early_leaves
pad_early_leaves
set registers {}
foreach leaf [clock_leaves $clock_net] {
    lappend registers {*}[lindex $leaf 3]
}
set arrivals [lmap pin $registers {pin_arrival $pin}]
utl::info FLW 27 [format "%d registers from %.1f to %.1f ps, mean %.1f ps, after %d delay buffers" \
    [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean_arrival $registers] $padded]

# SRAM CLOCKS ONTO THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the SRAM, and the buffer joins the tree net
# that lands the pin nearest its target: the registers' mean arrival plus 10 ps. Hung on a leaf
# net directly, the pin and its 28 um of wire slowed that leaf's edges to 70.4 ps at TT in the
# head (r12, u_tap_0). The nets tried are the four nearest in each 20 ps band of how far ahead
# of the target they switch, up to 150 ps. r16c tried the six nearest nets only, all leaves that
# switch just ahead of the target, and every SRAM landed 35 to 43 ps after the mean, the latest
# sinks of both partitions by 10 to 20 ps (final lane: registers 234.9 to 269.4 ps, SRAMs 272.3 to
# 287.2 ps), which flat skew counts. The 10 ps stay because the paths into the lane's first bank
# SRAM had 29.2 ps of setup slack with that later clock.
set sram_offset 10.0
if {[llength $sram_clocks] > 0} {
    set root_net [$block findNet [lindex [lindex $sram_clocks 0] 1]]
    set tree_nets [lindex [clock_fanout $root_net] 2]
    set target [expr {[mean_arrival [leaf_registers $root_net]] + $sram_offset}]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    foreach entry $sram_clocks {
        set pin [lindex $entry 0]
        set sram [$pin getInst]
        set name [$sram getName]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_clkbuf"]
        regsub -all {[^A-Za-z0-9_]} $name _ net_name
        set sram_net [odb::dbNet_create $block "${net_name}_clk"]
        $sram_net setSigType CLOCK
        [$buffer findITerm Y] connect $sram_net
        $pin connect $sram_net
        set box [$sram getBBox]
        set pin_box [$pin getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
            set buffer_x [expr {[$box xMin] - round(3.0 * $dbu)}]
        } else {
            set buffer_x [expr {[$box xMax] + round(2.0 * $dbu)}]
        }
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] sram_x sram_y
        set bands {}
        foreach net $tree_nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set arrival [pin_arrival $driver]
            if {$arrival < $target - 150 || $arrival > $target} continue
            lassign [[$driver getInst] getLocation] x y
            set band [expr {min(int(($target - $arrival) / 20.0), 7)}]
            dict lappend bands $band [list [expr {abs($x - $sram_x) + abs($y - $sram_y)}] $net]
        }
        set candidates {}
        dict for {band nets} $bands {
            lappend candidates {*}[lrange [lsort -integer -index 0 $nets] 0 3]
        }
        set best ""
        foreach candidate $candidates {
            set net [lindex $candidate 1]
            $input connect $net
            estimate_parasitics -placement
            set error [expr {abs([pin_arrival $pin] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
            $input disconnect
        }
        if {$best eq ""} {
            fail "no tree net found for $name" 21
        }
        $input connect $best
        $buffer setDoNotTouch 1
        estimate_parasitics -placement
        utl::info FLW 24 [format "%s clock at %.1f ps against a target of %.1f ps (%d nets tried)" \
            $name [pin_arrival $pin] $target [llength $candidates]]
    }
}

detailed_placement
estimate_parasitics -placement
write_db $build/6_1_tree.odb
report_clock_latency -include_internal_latency -digits 1 > $build/reports/6_1_latency.txt
if {[info exists ::env(NRX_STOP)] && $::env(NRX_STOP) eq "tree"} {
    exit
}

# REPAIR
# Setup and hold are repaired in the functional mode. A scan input's hold check does not depend
# on the scan enable, so the shift paths between the registers are repaired here too; the scan
# enable itself is a constant in both of sign-off's modes and is not timed. With it left free
# (r15), hold repair timed it into every SE pin with a minimum input delay of zero. The margins
# leave room for flat timing, which sees hold inside a partition a few ps worse than the
# partition alone.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build/6_1_cts.odb

# REPORTS
report_stage 6_1_cts
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pin fanout slew cap} \
    -digits 1 > $build/reports/6_1_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/reports/6_1_cts_paths.txt
report_clock_skew -digits 1 >> $build/reports/6_1_latency.txt
