source $::env(NRX_ROOT)/flow/setup.tcl
read_db $build/6_1_cts.odb
file delete {*}[glob -nocomplain $build/reports/6_2_*]
set_parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ*}

# SCAN ENABLE
# Under the functional mode's case analysis the scan enable is a constant, which repair leaves
# alone, so it still drives every scan flop and clock gate from the port. It is buffered here
# with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# PARTITION KEEP-OUT
# At the top, signals cross the partitions on M7 only. M1 to M6 over each partition are blocked
# whatever the partition's abstract says, so that an abstract written before the partition was
# routed serves as well as the final one. The block stops 2 um inside the edge, where the pins are.
if {$level eq "slough_nrx"} {
    set tech [[ord::get_db] getTech]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $partition_masters} continue
        set box [$inst getBBox]
        set edge [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        foreach layer {M1 M2 M3 M4 M5 M6} {
            odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
                [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
                [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]
        }
    }
}

# GLOBAL ROUTE
# The partitions keep 80% of each layer for global routing, not 75%: at 75% both overflowed along
# their pin edges (the head by 31 gcell edges, the lane by 419).
set_global_routing_layer_adjustment M2-$top_routing_layer [expr {$level eq "slough_nrx" ? 0.25 : 0.20}]
pin_access
# The top is routed through with any congestion reported rather than left unrouted, so that its
# map shows where the crossbar band runs short.
if {$level eq "slough_nrx"} {
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $build/reports/6_2_congestion.rpt -verbose
} else {
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/6_2_congestion.rpt -verbose
}
estimate_parasitics -global_routing
write_db $build/6_2_grt_raw.odb

# REPAIR ON GLOBAL ROUTES
# Setup lost about 50 ps from global routes to the extracted wires in r11, part of it to clock
# skew, so repair keeps 15 ps and slew a margin of 20%. Hold is repaired as after the tree.
# Legalizing the repaired cells and routing their nets again took back what repair had won: in
# the r15 lane setup repair ended at +15.0 ps, and the stage's report read -24.6 ps after hold
# repair, legalization (cells moved up to 19 um) and incremental routing. So repair runs again
# on the new routes, up to three rounds, until setup holds a third of its margin.
for {set round 0} {$round < 3} {incr round} {
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 15 -skip_gate_cloning
    repair_timing -hold -hold_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_2_congestion_repair.rpt
    estimate_parasitics -global_routing
    utl::info FLW 44 [format "global-route repair round %d: setup %.1f ps, hold %.1f ps after legalizing and routing again" \
        $round [worst_slack -max] [worst_slack -min]]
    if {[worst_slack -max] >= 5.0} break
}

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
write_db $build/6_2_grt.odb
report_stage 6_2_grt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pin fanout slew cap} \
    -digits 1 > $build/reports/6_2_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/reports/6_2_grt_paths.txt
