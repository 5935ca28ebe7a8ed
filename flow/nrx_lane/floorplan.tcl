source $::env(NRX_ROOT)/flow/setup.tcl
read_layout_views
read_verilog $build/1_synth.v
link_design nrx_lane

# SIZE
# Utilization 52% of the rows, with a growth from the netlist to the routed lane of the scan
# flops exactly and 8% for the clock tree, hold and repair buffers. The lane meets timing at
# placement, so repair stays near the low end of the 8 to 24% seen on such blocks.
set width_grid 1.728
set height_grid 8.64
set utilization 0.52
set growth 0.08
set halo 2.16
set channel [expr {8 * $width_grid}]
set row 0.27

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
set final_area [expr {($cell_area + $scan_area) * (1 + $growth)}]

# The SRAM row stands on the north edge, 84 um tall plus its halo, across the channels too.
set sram [$db findMaster fakeram_256x128]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set row_width [expr {4 * $sram_width + 2 * $channel + $halo}]
set blocked [expr {$row_width * ($sram_height + $halo) - 2 * ($channel - 2 * $halo) * $sram_height}]

# The lane is 17 rows of 8.64 um tall: two lanes and the 8-row crossbar band make the head
# column's 42 rows. Its width follows from the area on the 1.728 um grid.
set lane_area [expr {$final_area / $utilization + $blocked}]
set height [expr {17 * $height_grid}]
set width [expr {round($lane_area / $height / $width_grid) * $width_grid}]
set width [expr {max($width, ceil(($row_width + 20) / $width_grid) * $width_grid)}]
puts [format "cells %.1f um2, scan %.1f, final %.1f, outline %.3f x %.3f" $cell_area $scan_area $final_area $width $height]

# The rows stop one row short of the north and south edges, so that the outer rails and their
# vias to the straps lie inside the outline.
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row $width [expr {$height - $row}]" \
    -site asap7sc7p5t
source $root/flow/tracks.tcl

# SRAMS
# From the west: one MY with its back to the edge, a back-to-back pair, and one R0.
# Each pin edge faces a logic channel, and the last one's back faces the open lane.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort $srams]
if {[llength $srams] != 4} {
    fail "expected four SRAMs, found [llength $srams]"
}
set site 0.054
proc on_site {x} {
    global site
    return [expr {ceil($x / $site - 1e-6) * $site}]
}
# The row is lowered just enough for the SRAM pins, 0.06 um above a 0.048 um step, to sit on
# the M4 tracks.
set top_y [expr {floor(($height - $row - $sram_height - 0.012) / 0.048) * 0.048 + 0.012}]
set columns [list \
    0 MY \
    [on_site [expr {$sram_width + $channel}]] R0 \
    [on_site [expr {2 * $sram_width + $channel}]] MY \
    [on_site [expr {3 * $sram_width + 2 * $channel}]] R0]
foreach name $srams {x orient} $columns {
    place_macro -macro_name $name -location [list $x $top_y] -orientation $orient
}
check_macros

# TAPS
# Rows are cut around each SRAM by the halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# All ports sit on the south edge (for lane 0), which faces the crossbar band, on M5. The channel
# between the lanes could not carry the broadcast and halo buses as well. In the east 120 um
# alone the 635 pins overflowed global routing along the edge by 419 gcell edges. M3 keeps the
# platform's tracks, which a mirrored lane would move off the top's grid.
proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
set south [concat [ports clk] [ports rst_n] [ports scan_*] [ports lane_index*] [ports seq_*] \
    [ports bank_in_*] [ports bank_out_*] [ports wt_*] [ports halo_out_*]]
set_io_pin_constraint -pin_names $south -region bottom:*
# No pin lies under a pair of M5 straps or within 0.1 um of one. The straps reach down to the
# outer rail 0.25 um from the edge, and a pin beside one left its wire 36 nm from the VSS strap
# after the ECO's reroute (r16c lane, one router marker).
source $root/flow/straps.tcl
set strap_margin 0.1
set excluded {}
for {set centre $strap_m5_offset} {$centre < $width} {set centre [expr {$centre + $strap_m5_pitch}]} {
    set low [expr {$centre - $strap_m5_width / 2 - $strap_margin}]
    set high [expr {$centre + 1.5 * $strap_m5_width + $strap_m5_spacing + $strap_margin}]
    lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {max($low, 0.0)}] [expr {min($high, $width)}]]
}
puts "pins kept off [expr {[llength $excluded] / 2}] strap pairs on the south edge"
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 1 \
    {*}$excluded

write_db $build/2_floorplan.odb
