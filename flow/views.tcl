source $::env(NRX_ROOT)/flow/setup.tcl
set stage $::env(NRX_VIEW_STAGE)
if {$stage in {place cts grt}} {
    read_db $build/[dict get {place 5_3_detail cts 6_1_cts grt 6_2_grt} $stage].odb
    set_parasitics
} else {
    read_db $build/6_final.odb
    read_spef $build/6_final.spef
}

# TIMING MODEL
# Read without drivers, which the model would otherwise count into every arc. The clock is
# propagated through the routed tree, so every arc carries the partition's own insertion delay.
set ::nrx_timing_view 1
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints $root/constraints/${level}_func.sdc
if {$stage in {place cts grt}} {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$role $build/views/${level}_$role.lib

# LAYOUT ABSTRACT
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# CLOCK LATENCY
# The mean and spread of the clock arrival at the registers and SRAMs, from the clock pin, for
# the top's tree to balance against.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
if {[llength $arrivals] == 0} {
    fail "no register clock arrival found"
}
set sum 0.0
foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
}
set file [open $build/views/${level}_clock_$role.txt w]
puts $file [format "registers %d" [llength $arrivals]]
puts $file [format "mean_ps %.1f" [expr {$sum / [llength $arrivals]}]]
puts $file [format "min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $file [format "max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
close $file
