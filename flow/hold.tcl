# HOLD REPAIR IN BOTH MODES
# Sign-off holds the scan enable low in the functional mode and high in the shift mode, so it
# never times the scan enable itself. Hold is repaired once with the session's functional
# constraints and once more with the scan enable held high, which times the shift paths into the
# scan inputs as the shift mode does; the clock gates pass in both. Hold repair moves only the
# violating loads behind its buffer, so a scan input's buffer leaves its flop's functional
# loads on the flop. The top's shift mode clocks clk_ctl otherwise, so the top repairs its shift
# paths in the ECO stage, with its own shift constraints.
proc repair_hold_both_modes {margin} {
    global level
    repair_timing -hold -hold_margin $margin
    if {$level ne "slough_nrx"} {
        set_case_analysis 1 [get_ports scan_en]
        repair_timing -hold -hold_margin $margin
        set_case_analysis 0 [get_ports scan_en]
    }
}
