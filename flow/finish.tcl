source $::env(NRX_ROOT)/flow/setup.tcl
read_db $build/6_5_fix.odb
file delete {*}[glob -nocomplain $build/reports/6_final*]

# FILL
# Plain fillers only: decaps placed after routing can break the spacing to wires.
set fill_masters {}
foreach vt {L SL} {
    foreach kind {FILLER FILLERxp5} {
        lappend fill_masters ${kind}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters

# SUPPLIES
# global_connect passes over cells marked do-not-touch, such as the clock tree's delay buffers,
# so the mark is lifted first.
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
global_connect
check_supplies
check_placement -verbose
write_db $build/6_final.odb

# NETLIST AND LAYOUT EXCHANGE
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
            lappend physical_only $name
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build/6_final.v
write_def $build/6_final.def

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
file delete ${level}.totCap
