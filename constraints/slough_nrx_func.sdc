# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
# The divider's clock gate passes every second clk pulse: clk_ctl rises with clk edge 1, falls
# with edge 2 and rises again with edge 5. It is defined on the gate's output, not on the
# toggle register, so that the tree builder sees an ordinary gated branch.
create_generated_clock -name clk_ctl -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clock_div/u_gate/u_icg/GCLK]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, which also keeps every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ctl [at_mean_arrival clk_ctl]

# Sample stream
set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$on_clk -max 400 $sample_inputs
set_input_delay {*}$on_clk -min 0 $sample_inputs
set_output_delay {*}$on_clk -max 400 [get_ports s_axis_tready]
set_output_delay {*}$on_clk -min 0 [get_ports s_axis_tready]

# LLR stream
set llr_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$on_clk -max 355 $llr_outputs
set_output_delay {*}$on_clk -min 0 $llr_outputs
set_input_delay {*}$on_clk -max 355 [get_ports m_axis_tready]
set_input_delay {*}$on_clk -min 0 [get_ports m_axis_tready]

# AXI4-Lite and interrupt
set control_inputs [get_ports s_axil_* -filter "direction == input"]
set control_outputs [concat [get_ports s_axil_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$on_ctl -max 890 $control_inputs
set_input_delay {*}$on_ctl -min 0 $control_inputs
set_output_delay {*}$on_ctl -max 890 $control_outputs
set_output_delay {*}$on_ctl -min 0 $control_outputs

# Phase, reset and scan
set_output_delay {*}$on_clk -max 400 [get_ports ctl_phase]
set_output_delay {*}$on_clk -min 0 [get_ports ctl_phase]
set misc_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$on_clk -max 400 $misc_inputs
set_input_delay {*}$on_clk -min 0 $misc_inputs
# rst_n is asynchronous, so its outside delay counts from the clock edge at the pin and not from
# the registers' mean arrival, which the bound below would otherwise count twice.
set_input_delay -clock clk -max 400 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_output_delay {*}$on_clk -max 400 [get_ports scan_out*]
set_output_delay {*}$on_clk -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESET
# rst_n enters a two-stage synchronizer, so its arrival is bounded to one period and its hold is not checked.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous: the synchronizer, not a hold check, keeps its first stage safe.
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# scan_en is held low in this mode and drives every scan flop's SE, in the partitions too (the
# floorplan check proves each test enable comes from scan_en), so every flop takes its D input:
# scan_in reaches no register, and scan_out carries nothing that is read. Their setup is timed
# in the shift mode at 5 ns; their hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
