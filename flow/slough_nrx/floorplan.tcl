source $::env(NRX_ROOT)/flow/setup.tcl
read_layout_views
read_verilog $build/1_synth.v
link_design slough_nrx

# SIZE
# The head stands as a column on the west side, with a strip for the stream ports' buffers west
# of it and a channel east of it. East of the head, the four lanes form a ring of two rows around
# the crossbar band, which holds the crossbar, station, sequencer and registers. The band takes
# every lane's inner corner, so the lanes' buses reach the crossbar without running along a
# channel. Channels are 6 columns (10.368 um) wide, the largest step of the grid within 12 um.
set width_grid 1.728
set height_grid 8.64
set channel [expr {6 * $width_grid}]
set strip [expr {6 * $width_grid}]
set band [expr {8 * $height_grid}]
set halo 1.08

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc size_of {name} {
    global db dbu
    set master [$db findMaster $name]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of nrx_lane] lane_width lane_height
lassign [size_of nrx_head] head_width head_height
set width [expr {$strip + $head_width + $channel + 2 * $lane_width + $channel}]
set height [expr {2 * $lane_height + $band}]
if {abs($head_height - $height) > 0.001} {
    fail [format "the head is %.3f um tall, the lanes and band %.3f" $head_height $height]
}
if {max($width, $height) > 1.2 * min($width, $height)} {
    fail [format "outline %.3f x %.3f is beyond 1.2:1" $width $height]
}
puts [format "outline %.3f x %.3f" $width $height]

# The partitions sit on the die's edges, so the core is the die. The outermost rows are
# dropped instead, so that the outer rails and their vias stay inside the die.
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $root/flow/tracks.tcl
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y == 0 || $y + $row_height >= round($height * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# PARTITIONS
# Lane 0 is drawn north-west of the ring; the others are its mirror images, so that every lane's
# ports face the crossbar band at the ring's centre.
set west_x [expr {$strip + $head_width + $channel}]
set east_x [expr {$west_x + $lane_width + $channel}]
set band_y $lane_height
set north_y [expr {$band_y + $band}]
set places [list \
    u_lane0 [list $west_x $north_y] R0 \
    u_lane1 [list $east_x $north_y] MY \
    u_lane2 [list $east_x 0] R180 \
    u_lane3 [list $west_x 0] MX \
    u_head [list $strip 0] R0]
foreach {name location orient} $places {
    if {[$block findInst $name] eq "NULL"} {
        fail "no partition $name"
    }
    place_macro -macro_name $name -location $location -orientation $orient
}
check_macros

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PARTITION KEEP-OUT
# M1 to M6 are closed over each partition, up to its edges but for the sides that carry its signal
# pins, where 2 um stay open. An abstract leaves a strip of 0.153 um open along one outer side, and
# the router ran wires down that strip at the die's edge, against the partition's blockage.
set tech [$db getTech]
set clearance [expr {round(2 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box [$inst getBBox]
    set open {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < $dbu} {
            dict set open west 1
        }
        if {[$box xMax] - [$pin xMax] < $dbu} {
            dict set open east 1
        }
        if {[$pin yMin] - [$box yMin] < $dbu} {
            dict set open south 1
        }
        if {[$box yMax] - [$pin yMax] < $dbu} {
            dict set open north 1
        }
    }
    if {[dict size $open] == 0} {
        fail "[$inst getName] has no signal pin on its edges"
    }
    set xl [expr {[$box xMin] + ([dict exists $open west] ? $clearance : 0)}]
    set xh [expr {[$box xMax] - ([dict exists $open east] ? $clearance : 0)}]
    set yl [expr {[$box yMin] + ([dict exists $open south] ? $clearance : 0)}]
    set yh [expr {[$box yMax] - ([dict exists $open north] ? $clearance : 0)}]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh
    }
    puts "keep-out [$inst getName] M1-M6, open on [join [dict keys $open] /]"
}

# PIN ZONES
# The AXI4-Lite, irq and ctl_phase pins stand at the north end of the channel between the lane
# columns, and rst_n, scan and clk at its south end, all on M7. flow/slough_nrx/power.tcl draws no strap up
# to M7 within 5.4 um of the die's edge there, so that a pin's wire can change layer and track on
# its way into the channel without meeting a supply shape. The rows end 1.08 um further in, where
# their rails still reach the M5 straps. The pins stay off the lanes: the global router blocks its
# top layer (M7) over any macro that blocks the layer below.
set zone_height 6.48
set channel_low [expr {$west_x + $lane_width}]
set channel_high $east_x
set zones [list \
    [list $channel_low 0 $channel_high $zone_height] \
    [list $channel_low [expr {$height - $zone_height}] $channel_high $height]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
        lassign [lmap value $zone {expr {round($value * $dbu)}}] xl yl xh yh
        if {[$box xMax] <= $xl || [$box xMin] >= $xh || [$box yMax] <= $yl || [$box yMin] >= $yh} continue
        foreach inst [$block getInsts] {
            lassign [$inst getLocation] x y
            if {[$inst isPlaced] && $x >= [$box xMin] && $x < [$box xMax] && $y == [$box yMin]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
        incr removed
        break
    }
}
puts "$removed rows taken out of the pin zones"

# PINS
# Streams on the west edge facing the head's stream pins, on M4. In a pin zone the M7 pins take
# every second track if there is room, else every track, from the channel's middle outwards and
# 0.5 um clear of the lanes. The channel lies east of the die's middle, since the head column
# stands on the west side, so clk takes the channel's westmost M7 track at the south edge, the
# nearest to the middle of that edge off the lanes, and the other south pins stand east of it.
# The middle itself, where the specification puts clk, lies over lane 3; the floorplan check
# fails the pin's offset from it, which signoff/pending lists.
proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
proc place_row {names edge_y low high} {
    set pitch 0.064
    set offset 0.032
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    set last [expr {int(floor(($high - $offset) / $pitch))}]
    set tracks [expr {$last - $first + 1}]
    if {$tracks < [llength $names]} {
        fail "[llength $names] pins but $tracks M7 tracks between $low and $high um"
    }
    set step [expr {$tracks >= 2 * [llength $names] ? 2 : 1}]
    set used [expr {$step * ([llength $names] - 1) + 1}]
    set track [expr {$first + ($tracks - $used) / 2}]
    puts [format "%d pins on M7, one every %d tracks from %.3f um" [llength $names] $step [expr {$offset + $track * $pitch}]]
    foreach name $names {
        set x [expr {$offset + $track * $pitch}]
        place_pin -pin_name $name -layer M7 -location [list $x $edge_y] -pin_size {0.032 0.4} -force_to_die_boundary
        incr track $step
    }
}
set pin_low [expr {$channel_low + 0.5}]
set pin_high [expr {$channel_high - 0.5}]
set north [concat [ports s_axil_*] [ports irq] [ports ctl_phase]]
set south [concat [ports rst_n] [ports scan_*]]
place_row $north [expr {$height - 0.2}] $pin_low $pin_high
set clock_x [expr {0.032 + ceil(($pin_low - 0.032) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.2] -pin_size {0.032 0.4} -force_to_die_boundary
puts [format "clk on M7 at %.3f um, %.3f um from the middle of the south edge" $clock_x [expr {$clock_x - $width / 2.0}]]
place_row $south 0.2 [expr {$clock_x + 0.1}] $pin_high
set west [concat [ports s_axis_*] [ports m_axis_*]]
set_io_pin_constraint -pin_names $west -region left:[expr {$height / 2 - 60}]-[expr {$height / 2 + 60}]
place_pins -hor_layers {M4} -ver_layers {M7} -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

write_db $build/2_floorplan.odb
