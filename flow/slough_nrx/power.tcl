source $::env(NRX_ROOT)/flow/setup.tcl
read_db $build/3_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and straps on M5 and M6 where the top's own cells stand, and a mesh on
# M7 to M9 over the whole die, joined to the partitions' M6 pins by the M7 straps. Most of the
# current is the lanes', and it comes down from the bumps through M9 and M8 to M7. The M8 and
# M9 straps are 1.8 um wide (below the two-cut width of 1.805 um) with a pair every 7.2 um,
# which divides the bump pitch of 43.2 um, and a pair of M7 straps every 5.4 um crosses every
# M6 strap pair of a partition.
# pdngen's via arrays break the cut spacing on M6-M7 and M8-M9 unless given a cut pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_masters -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# PIN ZONES
# The two ends of the channel between the lane columns hold the M7 pins and no rows, and take
# no strap up to M7 within 5.4 um of the die's edge. The grid is built here with those zones
# blocked, and its definitions are cleared, so that the pdngen below adds nothing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel_low [$die xMax]
set channel_high [$die xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nrx_lane"} continue
    set box [$inst getBBox]
    set channel_low [expr {min($channel_low, [$box xMax])}]
    set channel_high [expr {max($channel_high, [$box xMin])}]
}
set zone_height [expr {round(5.4 * $dbu)}]
set keepouts {}
foreach {low high} [list [$die yMin] [expr {[$die yMin] + $zone_height}] [expr {[$die yMax] - $zone_height}] [$die yMax]] {
    foreach layer {M5 M6 M7} {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $channel_low $low $channel_high $high]
    }
}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
pdngen -reset

pdngen
check_supplies
write_db $build/4_power.odb
