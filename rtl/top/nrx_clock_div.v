// Divide-by-two gated clock for the register file.
module nrx_clock_div (
    input  clk,
    input  rst_n,
    input  scan_en,
    output clk_ctl,
    output ctl_phase,
    output ctl_enable
);

    reg reset_last;
    reg reset_entry;
    reg toggle;
    reg phase;

    // The divider runs through reset and has no reset of its own. Count clk edges
    // from the first one at which the block's reset synchronizer samples the rst_n
    // port low (edge 1): rst_n here falls at edge 2, reset_entry is high from edge 3
    // to edge 4, and the toggle is cleared at edge 4. The clear changes the cadence
    // only when the toggle was about to rise there, that is, when edge 1 is a
    // clk_ctl edge: then the clk_ctl edge at edge 5 is skipped, and that one clk_ctl
    // period lasts three clk periods. Otherwise the toggle was falling anyway and
    // the cadence is unchanged. Either way the clear gives the toggle a known value
    // in four-state simulation.
    always @(posedge clk) begin
        reset_last <= rst_n;
        reset_entry <= reset_last & ~rst_n;
        toggle <= ~toggle & ~reset_entry;
        phase <= ~toggle & ~reset_entry;
    end

    nrx_clock_gate u_gate (
        .clk       (clk),
        .enable    (toggle),
        .scan_en   (scan_en),
        .clk_gated (clk_ctl)
    );

    assign ctl_phase = phase;
    assign ctl_enable = toggle;

endmodule
