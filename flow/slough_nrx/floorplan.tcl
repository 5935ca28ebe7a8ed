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

# PINS
# Streams on the west edge facing the head's stream pins, on M4. AXI4-Lite, irq and ctl_phase on
# the north edge and rst_n and scan on the south edge, in the channel between the lanes, on M7.
# The pin placer takes no slot over a partition, so the 116 north pins stand one M7 track apart.
# clk takes the middle of the south edge on M7 and crosses lane 3. The pins keep clear of the M7
# supply straps (0.544 um each way, a pair every 10.8 um from 2.0 um), which the grid runs out to
# the die's edges; M4 has none.
proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
set middle [expr {$width / 2}]
set channel_middle [expr {$west_x + $lane_width + $channel / 2}]
set west [concat [ports s_axis_*] [ports m_axis_*]]
set north [concat [ports s_axil_*] [ports irq] [ports ctl_phase]]
set south [concat [ports rst_n] [ports scan_*]]
set_io_pin_constraint -pin_names $west -region left:[expr {$height / 2 - 60}]-[expr {$height / 2 + 60}]
set_io_pin_constraint -pin_names $north -region top:[expr {$channel_middle - 20}]-[expr {$channel_middle + 20}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$channel_middle - 20}]-[expr {$channel_middle + 20}]
set excluded {}
for {set strap 2.0} {$strap < $width} {set strap [expr {$strap + 10.8}]} {
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:[expr {$strap - 0.2}]-[expr {$strap + 1.544}]
    }
}
set clock_x [expr {0.032 + round(($middle - 0.032) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.2] -pin_size {0.032 0.4} -force_to_die_boundary
place_pins -hor_layers {M4} -ver_layers {M7} -min_distance 1 -min_distance_in_tracks -corner_avoidance 0 {*}$excluded

write_db $build/2_floorplan.odb
