# CLOCK LATENCY BUDGET
# At SS in the functional mode, in ps from the top's clk port, as the plan derives it. Inside a
# partition the window is the span of its sinks behind its pin: the latest late arrival less the
# pin's late arrival, less the earliest early arrival less the pin's early one, with the 5%
# derates on both sides. The plan's first window, 270 to 320 ps, set where the sinks land as
# well; the top's tree balances against whatever mean the partitions' views record, so only the
# width bears on skew (see the implementation plan, clock latency budget).
set clock_budget [dict create \
    partition_pin_max 250.0 \
    inside_span_max 60.0 \
    top_balance 50.0 \
    clk_insertion_max 595.0 \
    clk_ctl_insertion_max 714.0 \
    skew_max 100.0]

# PORT GROUPS
# Partition ports by interface, matched on the bus name; the first pattern that matches wins,
# and each group is split again by direction.
set port_groups {
    clk          {clock}
    rst_n        {reset}
    scan_en      {scan enable}
    scan_in      {scan chains}
    scan_out     {scan chains}
    lane_index   {lane position}
    s_axis_*     {sample stream}
    m_axis_*     {LLR stream}
    seq_*        {sequencer}
    wload_*      {weight load}
    wt_*         {weight broadcast}
    xbar_req_*   {crossbar request}
    xbar_rsp_*   {crossbar response}
    bank_in_*    {bank port request}
    bank_out_*   {bank port response}
    halo_out_*   {halo send}
}

proc port_group {name} {
    regsub {\[\d+\]$} $name {} base
    foreach {pattern label} $::port_groups {
        if {[string match $pattern $base]} {
            return $pattern
        }
    }
    return ""
}
