// Toy level for scripts/scan_shift/scan_cone.py. The partition's y clocks f_top, so the cone
// must ask the partition for y, which reads a, whose driver g_a in the top must then be kept.
// g_dead only feeds f_top's D pin and must go. f_top's SE comes through the partition's
// feedthrough from g_enable, which must be kept.
module top (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a;
 wire y;
 wire d;
 wire q;
 wire enable;
 wire enable_through;

 AND2x2_ASAP7_75t_L g_a (.A(scan_en),
    .B(clk),
    .Y(a));
 BUFx2_ASAP7_75t_L g_enable (.A(scan_en),
    .Y(enable));
 part u_p (.a(a),
    .enable_in(enable),
    .enable_out(enable_through),
    .clk(clk),
    .scan_en(scan_en),
    .y(y),
    .scan_in({q,
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 SDFHx1_ASAP7_75t_L f_top (.CLK(y),
    .D(d),
    .QN(q),
    .SE(enable_through),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_L g_dead (.A(q),
    .B(scan_in[0]),
    .Y(d));
endmodule
