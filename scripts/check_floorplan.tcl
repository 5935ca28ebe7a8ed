# RULES
set lane_utilization 52
set head_utilization 54
set utilization_below 5
set utilization_above 2
set height_grid 8.64
set width_grid 1.728
set aspect_limit 1.2
set channel_limit 12
set chains_per_partition 4
set pin_clearance 8
set partition_routing M6
set top_routing M7
set partition_power M6
set slvt_limit 25
set top_power M9
set lane_srams {fakeram_256x128 4}
set head_srams {fakeram_256x128 1 fakeram_256x64 2}
set top_places {u_lane0 {nrx_lane R0 north-west} u_lane1 {nrx_lane MY north-east} u_lane2 {nrx_lane R180 south-east}
    u_lane3 {nrx_lane MX south-west} u_head {nrx_head R0 west}}
set top_chain_base {u_head 4 u_lane0 8 u_lane1 12 u_lane2 16 u_lane3 20}

# RESULTS
set results {}
proc report {status name figure} {
    global results
    puts "$status $name: $figure"
    lappend results $status
}

proc stop {reason} {
    report FAIL inputs $reason
    exit 1
}

# Runs one check at global scope. An error, or a body that reports nothing, is a failure.
proc check {name body} {
    global results
    set before [llength $results]
    set code [catch {uplevel #0 $body} message]
    if {$code == 1} {
        report FAIL $name "cannot run: $message"
    } elseif {[llength $results] == $before} {
        report FAIL $name "gave no result"
    }
}

# INPUTS
foreach name {NRX_LEVEL NRX_ODB NRX_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(NRX_LEVEL)
if {$level ni {nrx_lane nrx_head slough_nrx}} {
    stop "unknown level $level"
}
set top [expr {$level eq "slough_nrx"}]
set odb [file normalize $::env(NRX_ODB)]
set config [file normalize $::env(NRX_CONFIG)]
foreach file [list $odb $config] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
set no_chains 0
if {[info exists ::env(NRX_NO_CHAINS)]} {
    if {$::env(NRX_NO_CHAINS) ni {0 1}} {
        stop "NRX_NO_CHAINS must be 0 or 1"
    }
    set no_chains $::env(NRX_NO_CHAINS)
}
if {[info exists ::env(NRX_ROOT)]} {
    set root [file normalize $::env(NRX_ROOT)]
} else {
    set root [file dirname [file dirname [file normalize [info script]]]]
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

if {[catch {read_db $odb} message]} {
    stop "cannot read $odb: $message"
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    stop "$odb holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}

proc names {objects {count 3}} {
    set shown {}
    foreach object [lrange $objects 0 [expr {$count - 1}]] {
        lappend shown [$object getName]
    }
    if {[llength $objects] > $count} {
        lappend shown ...
    }
    return [join $shown ", "]
}

# DESIGN CONTENTS
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set placed [expr {[llength $cells] > 0 && $unplaced == 0}]
set stage [expr {$placed ? "placed" : "unplaced ($unplaced cells)"}]
puts "floorplan checks of $level: $odb, $stage, settings from $config"

proc is_sequential {inst} {
    return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc is_scan {inst} {
    return [regexp {^SDF[HL]} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        if {$output == ($direction eq "output")} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc find_port {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

# The port or pin driving a net, seen through buffers and inverters
proc source_of {net} {
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port $port]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin $driver]
        }
        set net [[lindex [signal_pins $inst input] 0] getNet]
    }
    return {}
}

# The input pins and output ports a net reaches, seen through buffers and inverters
proc loads_of {net} {
    set pins {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports $port
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_buffer $inst]} {
                lappend queue [[lindex [signal_pins $inst output] 0] getNet]
            } else {
                lappend pins $pin
            }
        }
    }
    return [list $pins $ports]
}

# The halo around each macro: the instance's own halo if the database has one, otherwise the
# halo that the level's floorplan script sets.
proc halo_boxes {} {
    global macros root level flow_halo
    if {![info exists flow_halo]} {
        set script $root/flow/$level/floorplan.tcl
        set file [open $script]
        set text [read $file]
        close $file
        if {![regexp -line {^\s*set\s+halo\s+([0-9.]+)\s*$} $text -> flow_halo]} {
            error "no halo setting in $script"
        }
    }
    set boxes {}
    foreach inst $macros {
        lassign [box_of [$inst getBBox]] xl yl xh yh
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {$xl - [$halo xMin]}] [expr {$yl - [$halo yMin]}] \
                [expr {$xh + [$halo xMax]}] [expr {$yh + [$halo yMax]}]]
        } else {
            set margin [expr {round($flow_halo * $::dbu)}]
            lappend boxes [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
        }
    }
    return $boxes
}

# Area covered by a set of boxes, each box counted once where they overlap
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        lappend xs $xl $xh
        lappend ys $yl $yh
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box xl yl xh yh
                if {$xl <= $x0 && $x1 <= $xh && $yl <= $y0 && $y1 <= $yh} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# UTILIZATION
# Standard cells with taps and clock cells, without fill and decap, over the core less the
# macros, their halos and any hard placement blockage.
check utilization {
    set cell_area 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master isFiller] || [regexp {^(FILL|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    set boxes [halo_boxes]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [box_of [$blockage getBBox]]
        }
    }
    lassign [box_of $core] cxl cyl cxh cyh
    set blocked {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        set clipped [list [expr {max($xl, $cxl)}] [expr {max($yl, $cyl)}] [expr {min($xh, $cxh)}] [expr {min($yh, $cyh)}]]
        if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
            lappend blocked $clipped
        }
    }
    set free [expr {($cxh - $cxl) * ($cyh - $cyl) - [union_area $blocked]}]
    set percent [expr {100.0 * $cell_area / $free}]
    set figure [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less %d macros and %s um halos)" $percent \
        [expr {$cell_area / double($dbu * $dbu)}] [expr {$free / double($dbu * $dbu)}] [llength $macros] \
        [expr {[info exists flow_halo] ? $flow_halo : "their own"}]]
    if {$top} {
        report N/A utilization "$figure, no target at the top"
    } else {
        set target [expr {$level eq "nrx_lane" ? $lane_utilization : $head_utilization}]
        set high [expr {$target + $utilization_above}]
        set low [expr {$target - $utilization_below}]
        if {$placed} {
            set rule "target $target%, placed stage accepts $low% to $high%"
            set good [expr {$percent >= $low && $percent <= $high}]
        } else {
            set rule "target $target%, before placement at most $high%, since repair and the clock tree are still to come"
            set good [expr {$percent <= $high}]
        }
        report [expr {$good ? "PASS" : "FAIL"}] utilization "$figure; $rule"
    }
}

# KEEP-OUTS
check keepout {
    if {[llength $macros] == 0} {
        error "no macro in the database"
    }
    set halos [halo_boxes]
    set inside {}
    set checked 0
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        incr checked
        set box [box_of [$inst getBBox]]
        foreach halo $halos {
            if {[overlaps $box $halo]} {
                lappend inside $inst
                break
            }
        }
    }
    if {[llength $inside] == 0} {
        report PASS keepout "none of $checked placed cells inside the halo of [llength $macros] macros"
    } else {
        report FAIL keepout "cells inside a macro halo: [llength $inside] ([names $inside])"
    }
}

# MACRO ORIENTATION
check orientation {
    set bad {}
    set seen {}
    set die_box [box_of $die]
    set middle_x [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2.0}]
    set middle_y [expr {([lindex $die_box 1] + [lindex $die_box 3]) / 2.0}]
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set orient [$inst getOrient]
        dict incr seen $master
        if {!$top} {
            if {$orient ni {R0 MY}} {
                lappend bad "[$inst getName] is $orient"
            }
            continue
        }
        set name [$inst getName]
        if {![dict exists $top_places $name]} {
            lappend bad "$name ($master) is not a planned partition"
            continue
        }
        lassign [dict get $top_places $name] want_master want_orient want_place
        lassign [box_of [$inst getBBox]] xl yl xh yh
        set x [expr {($xl + $xh) / 2.0}]
        set y [expr {($yl + $yh) / 2.0}]
        set place [expr {$y > $middle_y ? "north" : "south"}]-[expr {$x > $middle_x ? "east" : "west"}]
        if {$name eq "u_head"} {
            set place [expr {$x < $middle_x ? "west" : "east"}]
        }
        if {$master ne $want_master || $orient ne $want_orient || $place ne $want_place} {
            lappend bad "$name is $master $orient $place, not $want_master $want_orient $want_place"
        }
    }
    if {$top} {
        foreach name [dict keys $top_places] {
            if {[$block findInst $name] eq "NULL"} {
                lappend bad "no partition $name"
            }
        }
        set rule "partitions as planned: [join [lmap {name place} $top_places {concat $name [lrange $place 1 2]}] {, }]"
    } else {
        set want [expr {$level eq "nrx_lane" ? $lane_srams : $head_srams}]
        if {[lsort -stride 2 $seen] ne [lsort -stride 2 $want]} {
            lappend bad "macros $seen, planned $want"
        }
        set rule "[llength $macros] SRAMs, each R0 or MY"
    }
    if {[llength $bad] == 0} {
        report PASS orientation $rule
    } else {
        report FAIL orientation [join $bad "; "]
    }
}

# SRAM PIN EDGES
# The edge holding an SRAM's signal pins must have nothing but open logic in front of it, up to
# the clearance: no other macro and not the outline.
check sram_pins {
    set srams {}
    foreach inst $macros {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
    if {$top} {
        report N/A sram_pins "no SRAM at the top, the partitions hold them"
    } elseif {[llength $srams] == 0} {
        error "no SRAM in the database"
    } else {
        set bad {}
        set nearest ""
        lassign [box_of $die] dxl dyl dxh dyh
        foreach inst $srams {
            lassign [box_of [$inst getBBox]] xl yl xh yh
            set pxl $xh
            set pyl $yh
            set pxh $xl
            set pyh $yl
            set pins [concat [signal_pins $inst input] [signal_pins $inst output]]
            if {[llength $pins] == 0} {
                error "[$inst getName] has no signal pin"
            }
            foreach pin $pins {
                lassign [box_of [$pin getBBox]] bxl byl bxh byh
                set pxl [expr {min($pxl, $bxl)}]
                set pyl [expr {min($pyl, $byl)}]
                set pxh [expr {max($pxh, $bxh)}]
                set pyh [expr {max($pyh, $byh)}]
            }
            # The pins lie along one edge, within a micron of it.
            set reach [dict create west [expr {$pxh - $xl}] east [expr {$xh - $pxl}] south [expr {$pyh - $yl}] north [expr {$yh - $pyl}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
            if {[dict get $reach $edge] > $dbu} {
                lappend bad "[$inst getName] has pins on more than one edge"
                continue
            }
            switch $edge {
                west { set gap [expr {$xl - $dxl}] }
                east { set gap [expr {$dxh - $xh}] }
                south { set gap [expr {$yl - $dyl}] }
                north { set gap [expr {$dyh - $yh}] }
            }
            set facing outline
            foreach other $macros {
                if {$other eq $inst} continue
                lassign [box_of [$other getBBox]] oxl oyl oxh oyh
                switch $edge {
                    west { set ahead [expr {$oxl < $xl && $oyl < $yh && $yl < $oyh}]; set distance [expr {$xl - $oxh}] }
                    east { set ahead [expr {$oxh > $xh && $oyl < $yh && $yl < $oyh}]; set distance [expr {$oxl - $xh}] }
                    south { set ahead [expr {$oyl < $yl && $oxl < $xh && $xl < $oxh}]; set distance [expr {$yl - $oyh}] }
                    north { set ahead [expr {$oyh > $yh && $oxl < $xh && $xl < $oxh}]; set distance [expr {$oyl - $yh}] }
                }
                if {$ahead && $distance < $gap} {
                    set gap [expr {max($distance, 0)}]
                    set facing [$other getName]
                }
            }
            if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                set nearest [list $gap [$inst getName] $edge $facing]
            }
            if {$gap < $pin_clearance * $dbu} {
                lappend bad "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge, [um $gap] um from $facing"
            }
        }
        set rule "at least $pin_clearance um clear in front of each pin edge"
        if {[llength $bad] == 0} {
            lassign $nearest gap name edge facing
            report PASS sram_pins "[llength $srams] SRAMs, nearest [um $gap] um ($name $edge edge to $facing); $rule"
        } else {
            report FAIL sram_pins "[join $bad {; }]; $rule"
        }
    }
}

# OUTLINE GRID
proc grid_step {value} {
    global dbu
    set step [expr {round($value * $dbu)}]
    if {abs($step - $value * $dbu) > 1e-6} {
        error "$value um is not a whole number of database units"
    }
    return $step
}

check outline {
    set x_step [grid_step $width_grid]
    set y_step [grid_step $height_grid]
    set bad {}
    if {$top} {
        foreach inst $macros {
            lassign [box_of [$inst getBBox]] xl yl xh yh
            if {$xl % $x_step || $xh % $x_step || $yl % $y_step || $yh % $y_step} {
                lappend bad "[$inst getName] at ([um $xl], [um $yl]) to ([um $xh], [um $yh])"
            }
        }
        set figure "[llength $macros] partitions"
    } else {
        lassign [box_of $die] xl yl xh yh
        if {$xl % $x_step || $xh % $x_step || $yl % $y_step || $yh % $y_step} {
            lappend bad "outline ([um $xl], [um $yl]) to ([um $xh], [um $yh])"
        }
        set figure [format "%s x %s um, %.2f columns by %.2f rows" [um [$die dx]] [um [$die dy]] \
            [expr {[$die dx] / double($x_step)}] [expr {[$die dy] / double($y_step)}]]
    }
    set rule "on the $width_grid um (width) by $height_grid um (height) grid"
    if {[llength $bad] == 0} {
        report PASS outline "$figure $rule"
    } else {
        report FAIL outline "[join $bad {; }] not $rule"
    }
}

# TOP OUTLINE AND CHANNELS
if {$top} {
    check aspect {
        set ratio [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
        set figure [format "%s x %s um, %.3f:1 (at most %s:1)" [um [$die dx]] [um [$die dy]] $ratio $aspect_limit]
        report [expr {$ratio <= $aspect_limit ? "PASS" : "FAIL"}] aspect $figure
    }

    # Channels run between the lanes of each row and between the head and the lanes west of the
    # ring. The crossbar band between the two rows holds the top's logic and is not a channel.
    check channels {
        set extent {}
        foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_head} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no partition $name"
            }
            dict set extent $name [box_of [$inst getBBox]]
        }
        lassign [dict get $extent u_head] hxl hyl hxh hyh
        set channels {}
        foreach {west east} {u_lane0 u_lane1 u_lane3 u_lane2} {
            dict set channels "$west|$east" [expr {[lindex [dict get $extent $east] 0] - [lindex [dict get $extent $west] 2]}]
        }
        foreach lane {u_lane0 u_lane3} {
            dict set channels "u_head|$lane" [expr {[lindex [dict get $extent $lane] 0] - $hxh}]
        }
        set bad {}
        set shown {}
        dict for {pair gap} $channels {
            lappend shown "$pair [um $gap]"
            if {$gap < 0 || $gap > $channel_limit * $dbu} {
                lappend bad $pair
            }
        }
        set figure "[join $shown {, }] um (0 to $channel_limit um)"
        if {[llength $bad] == 0} {
            report PASS channels $figure
        } else {
            report FAIL channels "$figure; out of range: [join $bad {, }]"
        }
    }
}

# PIN SIDES
# The lane is checked as drawn for lane 0, with its ports on the south edge at its inner corner.
# The head has its streams west and the rest east, towards the crossbar band.
proc planned_side {name} {
    global level
    switch $level {
        nrx_lane {
            return south
        }
        nrx_head {
            if {[regexp {^(s_axis|m_axis)_} $name]} {
                return west
            }
            return east
        }
        slough_nrx {
            if {[regexp {^(s_axis|m_axis)_} $name]} {
                return west
            }
            if {[regexp {^(s_axil_|irq$|ctl_phase$)} $name]} {
                return north
            }
            if {[regexp {^(clk$|rst_n$|scan_)} $name]} {
                return south
            }
            return {}
        }
    }
}

check pin_sides {
    lassign [box_of $die] dxl dyl dxh dyh
    set counts {}
    set bad {}
    set farthest 0
    set clock_offset ""
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        set sides [planned_side $name]
        if {[llength [$port getBPins]] == 0} {
            lappend bad "$name has no pin"
            continue
        }
        lassign [box_of [$port getBBox]] xl yl xh yh
        set edges {}
        if {$xl == $dxl} { lappend edges west }
        if {$xh == $dxh} { lappend edges east }
        if {$yl == $dyl} { lappend edges south }
        if {$yh == $dyh} { lappend edges north }
        set edge ""
        foreach side $sides {
            if {$side in $edges} {
                set edge $side
            }
        }
        if {[llength $sides] == 0} {
            lappend bad "$name has no planned side"
        } elseif {$edge eq ""} {
            lappend bad "$name is on [expr {[llength $edges] ? [join $edges /] : {no edge}}], not [join $sides /]"
        } else {
            dict incr counts $edge
        }
        if {$level eq "nrx_lane" && $edge ne ""} {
            set distance [expr {$edge eq "south" ? $dxh - ($xl + $xh) / 2 : ($yl + $yh) / 2 - $dyl}]
            set farthest [expr {max($farthest, $distance)}]
        }
        # The specification puts clk at the middle of the south edge: its pin must stand on the
        # track of its layer nearest to that middle (either one of two equally near).
        if {$top && $name eq "clk"} {
            set middle [expr {($dxl + $dxh) / 2.0}]
            set clock_offset [expr {abs(($xl + $xh) / 2.0 - $middle)}]
            set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
                error "no [$layer getName] track grid for the clk pin"
            }
            set track_offset ""
            foreach x [$grid getGridX] {
                set offset [expr {abs($x - $middle)}]
                if {$track_offset eq "" || $offset < $track_offset} {
                    set track_offset $offset
                }
            }
            set clock_layer [$layer getName]
            if {$clock_offset > $track_offset} {
                lappend bad "clk is [um $clock_offset] um from the middle of the south edge, its nearest $clock_layer track [um $track_offset] um"
            }
        }
    }
    set figure "[dict size $counts] sides, [join [lmap {edge count} $counts {concat $count $edge}] {, }]"
    if {$level eq "nrx_lane"} {
        append figure ", every pin within [um $farthest] um of the inner corner"
    }
    if {$top} {
        if {$clock_offset eq ""} {
            error "no clk port"
        }
        append figure ", clk [um $clock_offset] um from the middle (its nearest $clock_layer track [um $track_offset] um)"
    }
    if {[llength $bad] == 0} {
        report PASS pin_sides $figure
    } else {
        report FAIL pin_sides "pins off their side: [llength $bad] ([join [lrange $bad 0 4] {; }][expr {[llength $bad] > 5 ? {; ...} : {}}])"
    }
}

# SCAN FLOPS
# The flow swaps every flop for its scan twin and stops on any sequential cell left over, so
# no flop is exempt, the reset synchronizer's included. Test enables must come from scan_en.
check scan_flops {
    set scan_en [find_port scan_en]
    set plain {}
    set flops 0
    set gates 0
    set loose {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
        } elseif {[is_sequential $inst]} {
            incr flops
            if {![is_scan $inst]} {
                lappend plain $inst
                continue
            }
        } else {
            continue
        }
        set source [source_of [[$inst findITerm SE] getNet]]
        if {$source ne [list port $scan_en]} {
            lappend loose $inst
        }
    }
    if {$flops == 0} {
        error "no flip-flop in the database"
    }
    set figure "[expr {$flops - [llength $plain]}] of $flops flops are scan flops, $gates clock gates"
    if {[llength $plain] > 0} {
        report FAIL scan_flops "$figure; not scan: [names $plain]"
    } elseif {[llength $loose] > 0} {
        report FAIL scan_flops "$figure; test enable not on scan_en: [names $loose]"
    } else {
        report PASS scan_flops "$figure, every test enable on scan_en"
    }
}

# SCAN CHAINS
# The flow stitches after global placement, from scan_in[k] through the SI pins to scan_out[k].
# A synchronizer's first stage is found from its D pin, which an asynchronous input drives. At
# the top that is rst_n. The partitions receive their reset registered, so they have none.
proc trace_chain {chain} {
    global chained
    set net [[find_port scan_in\[$chain\]] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] is not connected"
    }
    set flops {}
    while {1} {
        lassign [loads_of $net] pins ports
        set next {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SI" && [is_scan [$pin getInst]]} {
                lappend next [$pin getInst]
            }
        }
        set ends [lsearch -all -inline -glob [lmap port $ports {$port getName}] scan_out*]
        if {[llength $next] == 0 && [llength $ends] == 1} {
            if {[lindex $ends 0] ne "scan_out\[$chain\]"} {
                error "chain $chain ends on [lindex $ends 0]"
            }
            return $flops
        }
        if {[llength $next] == 0 && [llength $ends] == 0} {
            error "chain $chain stops after [llength $flops] flops"
        }
        if {[llength $next] + [llength $ends] > 1} {
            error "chain $chain forks after [llength $flops] flops"
        }
        set flop [lindex $next 0]
        if {[dict exists $chained $flop]} {
            error "chain $chain meets [$flop getName] a second time"
        }
        dict set chained $flop $chain
        lappend flops $flop
        set net [[lindex [signal_pins $flop output] 0] getNet]
    }
}

check chains {
    set scan {}
    set stitched 0
    foreach inst $cells {
        if {[is_scan $inst]} {
            lappend scan $inst
            if {[[$inst findITerm SI] getNet] ne "NULL"} {
                incr stitched
            }
        }
    }
    if {[llength $scan] == 0} {
        error "no scan flop in the database"
    }
    if {$stitched == 0} {
        report SKIP chains "not stitched at this stage"
    } else {
        set bad {}
        if {$stitched < [llength $scan]} {
            lappend bad "[expr {[llength $scan] - $stitched}] of [llength $scan] scan inputs are open"
        }

        set first_stages {}
        if {$top} {
            lassign [loads_of [[find_port rst_n] getNet]] pins ports
            foreach pin $pins {
                if {[[$pin getMTerm] getName] eq "D" && [is_sequential [$pin getInst]]} {
                    dict set first_stages [$pin getInst] 1
                }
            }
            if {[dict size $first_stages] == 0} {
                lappend bad "no synchronizer on rst_n"
            }
        }

        set chained {}
        set lengths {}
        for {set chain 0} {$chain < $chains_per_partition} {incr chain} {
            if {[catch {trace_chain $chain} flops]} {
                lappend bad $flops
                continue
            }
            lappend lengths [llength $flops]
            if {[llength $flops] > 0 && [dict exists $first_stages [lindex $flops end]]} {
                lappend bad "chain $chain ends on the synchronizer's first stage [[lindex $flops end] getName]"
            }
        }
        set left [expr {[llength $scan] - [dict size $chained]}]
        if {$left > 0} {
            lappend bad "$left scan flops on no chain"
        }
        set ports [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in*}]]
        set own [expr {$top ? $chains_per_partition : $ports}]
        if {$own != $chains_per_partition} {
            lappend bad "$ports scan inputs for $chains_per_partition chains"
        }

        # The partitions' chains pass through the top from port to partition pin.
        if {$top} {
            dict for {name base} $top_chain_base {
                for {set chain 0} {$chain < $chains_per_partition} {incr chain} {
                    set k [expr {$base + $chain}]
                    lassign [loads_of [[find_port scan_in\[$k\]] getNet]] pins ports
                    set reached [lmap pin $pins {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]
                    if {$reached ne [list [list $name scan_in\[$chain\]]]} {
                        lappend bad "scan_in\[$k\] reaches {$reached}, not $name scan_in\[$chain\]"
                    }
                    lassign [source_of [[find_port scan_out\[$k\]] getNet]] kind driver
                    if {$kind ne "pin" || [[$driver getInst] getName] ne $name || [[$driver getMTerm] getName] ne "scan_out\[$chain\]"} {
                        lappend bad "scan_out\[$k\] is not driven by $name scan_out\[$chain\]"
                    }
                }
            }
        }

        set figure "[llength $lengths] chains of [join $lengths {, }] flops ($chains_per_partition planned)"
        if {$top} {
            append figure ", [expr {[dict size $top_chain_base] * $chains_per_partition}] partition chains passed through"
            append figure ", none ends on one of [dict size $first_stages] synchronizer first stages"
        } else {
            append figure ", no synchronizer in a partition"
        }
        if {[llength $bad] == 0} {
            report PASS chains $figure
        } else {
            report FAIL chains "[join [lrange $bad 0 4] {; }][expr {[llength $bad] > 5 ? {; ...} : {}}]"
        }
    }
}

# ROUTING LAYERS
# The config is read as make would read it, with its includes, for plain assignments only.
proc expand {text variables} {
    for {set pass 0} {$pass < 20 && [regexp {\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]} $text whole name]} {incr pass} {
        set value [expr {[dict exists $variables $name] ? [dict get $variables $name] : ""}]
        set text [string map [list $whole $value] $text]
    }
    return $text
}

proc read_make {file variables} {
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text \n] {
        regsub {(^|[^\\])#.*$} $line {\1} line
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(ifeq|ifneq|ifdef|ifndef)\s} $line]} {
            error "$file has conditionals, which this check does not follow"
        }
        if {[regexp {^-?include\s+(.*)$} $line -> path]} {
            set path [expand $path $variables]
            if {![file readable $path]} {
                error "$file includes $path, which cannot be read"
            }
            set variables [read_make $path $variables]
        } elseif {[regexp {^(?:(?:export|override)\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|::=|:=|\+=|=)\s*(.*)$} $line -> name operator value]} {
            set value [string trim $value]
            switch $operator {
                ?= {
                    if {![dict exists $variables $name]} {
                        dict set variables $name $value
                    }
                }
                := - ::= {
                    dict set variables $name [expand $value $variables]
                }
                += {
                    dict append variables $name " $value"
                }
                default {
                    dict set variables $name $value
                }
            }
        }
    }
    return $variables
}

# Share of SLVT cells among the level's standard cells (taps and fill are LVT and count too).
# Fill cells carry no transistors that switch, and come in both flavours, so they are not counted.
check vt_mix {
    set slvt 0
    set counted 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master isFiller] || [regexp {^(FILL|DECAP)} [$master getName]]} continue
        incr counted
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$counted == 0} {
        error "no cell to count"
    }
    set share [expr {100.0 * $slvt / $counted}]
    set figure [format "%.1f%% SLVT (%d of %d cells, fill aside), limit %d%%" $share $slvt $counted $slvt_limit]
    report [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] vt_mix $figure
}

check routing_layer {
    set want [expr {$top ? $top_routing : $partition_routing}]
    set settings [read_make $config [dict create NRX_ROOT $root FLOW_HOME $flow_home]]
    if {![dict exists $settings MAX_ROUTING_LAYER]} {
        set default unknown
        set platform $flow_home/platforms/asap7/config.mk
        if {[file readable $platform]} {
            set handle [open $platform]
            regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\?=\s*(\S+)} [read $handle] -> default
            close $handle
        }
        report FAIL routing_layer "MAX_ROUTING_LAYER is not set in [file tail $config] or its includes, where the plan's $want must be set (the platform's default $default would apply)"
    } else {
        set value [string trim [expand [dict get $settings MAX_ROUTING_LAYER] $settings]]
        if {[$tech findLayer $value] eq "NULL"} {
            error "MAX_ROUTING_LAYER = $value is not a layer"
        }
        report [expr {$value eq $want ? "PASS" : "FAIL"}] routing_layer "MAX_ROUTING_LAYER = $value (the plan needs $want)"
    }
}

check pin_layers {
    set limit [[$tech findLayer [expr {$top ? $top_routing : $partition_routing}]] getRoutingLevel]
    set used {}
    set high {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                dict incr used [$layer getName]
                if {[$layer getRoutingLevel] > $limit} {
                    lappend high $port
                }
            }
        }
    }
    if {[dict size $used] == 0} {
        error "no placed pin"
    }
    set figure "signal pins on [join [lsort [dict keys $used]] {, }]"
    if {[llength $high] == 0} {
        report PASS pin_layers "$figure, none above the routing limit"
    } else {
        report FAIL pin_layers "$figure; above the routing limit: [names [lsort -unique $high]]"
    }
}

check power_layer {
    set want [expr {$top ? $top_power : $partition_power}]
    set top_level 0
    set top_name ""
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    set top_level [$layer getRoutingLevel]
                    set top_name [$layer getName]
                }
            }
        }
    }
    if {$top_name eq ""} {
        error "no supply wiring in the database"
    }
    report [expr {$top_name eq $want ? "PASS" : "FAIL"}] power_layer "supply grid tops out on $top_name (the plan needs $want)"
}

# SUMMARY
set failed [llength [lsearch -all $results FAIL]]
set skipped [llength [lsearch -all $results SKIP]]
set passed [llength [lsearch -all $results PASS]]
puts "result: $passed pass, $failed fail, $skipped skip[expr {$skipped && $no_chains ? ", skip accepted (NRX_NO_CHAINS=1)" : ""}]"
if {$failed > 0 || ($skipped > 0 && !$no_chains)} {
    exit 1
}
exit 0
