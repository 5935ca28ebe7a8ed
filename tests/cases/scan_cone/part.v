// Toy partition for scripts/scan_shift/scan_cone.py: one scan flop, one pass-through chain,
// two gates, one on the flop's D pin and one on an output that the parent uses as a clock, and
// a feedthrough that an assign joins, whose output port is declared after its input.
module part (a,
    enable_in,
    enable_out,
    clk,
    scan_en,
    y,
    scan_in,
    scan_out);
 input a;
 input enable_in;
 output enable_out;
 input clk;
 input scan_en;
 output y;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n1;
 wire q0;

 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .D(n1),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L i0 (.A(q0),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_L g_d (.A(a),
    .B(q0),
    .Y(n1));
 BUFx2_ASAP7_75t_L b1 (.A(scan_in[1]),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L g_y (.A(a),
    .B(clk),
    .Y(y));

 assign enable_out = enable_in;
endmodule
