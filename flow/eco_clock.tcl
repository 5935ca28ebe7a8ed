# CLOCK PASS (top)
# Sourced by flow/eco.tcl in the top's first ECO pass, on the routed top with its extracted
# parasitics at SS. The tree stage balances the partitions' clock pins and the register groups on
# estimated wires, and the estimate was not close enough: on the routed r21 top the lanes' clock
# pins landed 31 ps apart (lanes 1 and 2 at 195.4 ps, lanes 0 and 3 at 226.8 ps, the head at
# 223.7 ps), where the tree stage had read 7 ps (250.6 and 257.7 ps). The wires from the hub to
# the middle stages took 10 ps to lanes 1 and 2 and 26 ps to the others, against 13 and 18 ps
# estimated. Flat timing then read 146.8 ps of clk skew, with lanes 1 and 2 the earliest sinks.
# Here each partition's clock pin gets delay buffers until its registers' arrival, the pin's
# arrival plus the mean insertion that the partition's slow view records, is within three
# quarters of a buffer of the latest partition's. The buffers go ahead of the trunk's last BUFx12, beside it,
# which still drives the pin: a BUFx2 put between that buffer and the pin itself (r23, first
# try) was legalized away from the pin and added 65 ps where 20 ps were wanted. The register file's clk_ctl leaves are padded in the same way
# toward the late end of that clock's leaves, since its 257 registers spread over 39 ps (455 to
# 494 ps, flat, r21); a leaf far after the median leaf is not followed. The changed nets are routed again with the rest of the pass.
# A new net has no extracted parasitics in this session, so a buffer's delay is taken from the
# pads of the tree stage (about 20 ps for a BUFx2 at a pin), and the routed result is read from
# the extraction at the end of the pass (FLW-0052).
set pad_cell BUFx2_ASAP7_75t_L
set pad_delay 20.0
set dbu [$block getDbUnitsPerMicron]
set eco_padded 0

proc eco_pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc eco_pad {load_pin x y} {
    global pad_cell eco_padded dbu block
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $load_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clkpad_$eco_padded -net_name eco_clkpad_net_$eco_padded
    # insert_buffer may add a suffix to the names given, so the buffer is found from its load.
    set load [sta::sta_to_db_pin [get_pins $load_pin]]
    [[[$load getNet] getFirstOutput] getInst] setDoNotTouch 1
    incr eco_padded
}

# The mean insertion inside each partition, from its slow view
set view_latency {}
foreach master $partition_masters {
    set file [open $views/$master/views/${master}_clock_slow.txt]
    set mean [lindex [regexp -inline -line {^mean_ps (\S+)$} [read $file]] 1]
    close $file
    if {$mean eq ""} {
        fail "no clock latency in the $master views" 51
    }
    dict set view_latency $master $mean
}

proc partition_clocks {} {
    global block partition_masters view_latency
    set arrivals {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $partition_masters} continue
        set name [$inst getName]/clk
        dict set arrivals $name [expr {[eco_pin_arrival $name] + [dict get $view_latency $master]}]
    }
    return $arrivals
}

proc report_partition_clocks {label} {
    dict for {name arrival} [partition_clocks] {
        utl::info FLW 52 [format "%s: %s registers at %.1f ps (pin at %.1f ps)" $label $name $arrival \
            [eco_pin_arrival $name]]
    }
}

# PARTITION CLOCK PINS
report_partition_clocks "clock pass, routed"
set arrivals [partition_clocks]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {name arrival} $arrivals {
    # A buffer goes in only for a gap of three quarters of a buffer or more: in r26 one buffer
    # for a gap of 12.2 ps added 21.4 ps and left lane 1 9 ps after the latest partition.
    set count [expr {int(floor(($latest - $arrival) / $pad_delay + 0.25))}]
    if {$count == 0} continue
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        fail "$name is not driven by a trunk buffer" 56
    }
    set trunk [$driver getInst]
    lassign [$trunk getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        eco_pad [$trunk getName]/A $x $y
    }
    utl::info FLW 53 [format "%s: %d delay buffers for %.1f ps behind the latest partition" $name $count \
        [expr {$latest - $arrival}]]
}

# CLK_CTL LEAVES
# Leaf nets are those that drive register clock pins. Each leaf whose registers' mean lies more
# than half a buffer below the target, 20 ps before the latest leaf's mean, gets one buffer
# ahead of its driver.
set divided [$block findNet clk_ctl]
if {$divided eq "NULL"} {
    fail "no clk_ctl net in the top" 54
}
set leaves {}
set queue [list $divided]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    if {[llength $pins] > 0} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [eco_pin_arrival $pin]}]
        }
        lappend leaves [list $net [expr {$sum / [llength $pins]}] [llength $pins]]
    }
}
if {[llength $leaves] == 0} {
    fail "no register below clk_ctl" 54
}
# The late end is taken over the leaves within 25 ps of the median leaf: a leaf later than that
# is an outlier, to be brought in where the tree is built, not followed. In the r32a study one
# leaf at 570.9 ps drew eleven others up by a buffer each, and the AXI4-Lite write inputs, timed
# from the divided clock's mean, missed setup by 36.5 ps.
set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set median [lindex $means [expr {[llength $means] / 2}]]
set late_end $median
foreach leaf $leaves {
    lassign $leaf net mean count
    if {$mean - $median > 25.0} {
        utl::warn FLW 63 [format "clk_ctl: %d registers on %s at %.1f ps, %.1f ps after the median leaf, not followed" \
            $count [$net getName] $mean [expr {$mean - $median}]]
        continue
    }
    set late_end [expr {max($late_end, $mean)}]
}
set target [expr {$late_end - 20.0}]
set padded_leaves 0
foreach leaf $leaves {
    lassign $leaf net mean count
    if {$target - $mean <= $pad_delay / 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    eco_pad [$inst getName]/A $x $y
    incr padded_leaves
}
utl::info FLW 55 [format "clk_ctl: %d leaves, means up to %.1f ps; %d leaves below %.1f ps padded" \
    [llength $leaves] $late_end $padded_leaves [expr {$target - $pad_delay / 2}]]
