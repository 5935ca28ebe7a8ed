// Depthwise and pointwise parameter sets of the 16 channels, taken from the preload.
module lane_params #(
  parameter LANES = 1
) (
  input clk,
  input scan_en,
  input wt_valid,
  input wt_preload,
  input [15:0] index_hot,
  input [44:0] dw_preload,
  input [44:0] pw_preload,
  input [3:0] dw_bias_channel,
  input [3:0] dw_quant_channel,
  // Three copies of each engine's channel: the first selects scale[7:0], the second
  // scale[15:8] and the third the shift.
  input [LANES*12-1:0] pw_quant_channel,
  output [23:0] dw_bias,
  output [15:0] dw_scale,
  output [4:0] dw_shift,
  output [16*24-1:0] pw_bias,
  output [LANES*16-1:0] pw_scale,
  output [LANES*5-1:0] pw_shift
);

  wire [16*24-1:0] dw_biases;
  wire [16*21-1:0] dw_quants;
  wire [16*21-1:0] pw_quants;

  // CAPTURE
  genvar c, e;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_channel
      wire capture_clk;
      reg [44:0] dw_set;
      reg [44:0] pw_set;

      nrx_clock_gate u_gate (
        .clk(clk),
        .enable(wt_valid & wt_preload & index_hot[c]),
        .scan_en(scan_en),
        .clk_gated(capture_clk)
      );

      always @(posedge capture_clk) begin
        dw_set <= dw_preload;
        pw_set <= pw_preload;
      end

      assign dw_biases[c*24 +: 24] = dw_set[23:0];
      assign dw_quants[c*21 +: 21] = dw_set[44:24];
      assign pw_bias[c*24 +: 24] = pw_set[23:0];
      assign pw_quants[c*21 +: 21] = pw_set[44:24];
    end
  endgenerate

  // DEPTHWISE SELECT
  wire [20:0] dw_quant = dw_quants[dw_quant_channel*21 +: 21];

  assign dw_bias = dw_biases[dw_bias_channel*24 +: 24];
  assign dw_scale = dw_quant[15:0];
  assign dw_shift = dw_quant[20:16];

  // POINTWISE SELECT
  generate
    for (e = 0; e < LANES; e = e + 1) begin : g_lane
      wire [20:0] pw_quant_low = pw_quants[pw_quant_channel[e*12 +: 4]*21 +: 21];
      wire [20:0] pw_quant_high = pw_quants[pw_quant_channel[e*12+4 +: 4]*21 +: 21];
      wire [20:0] pw_quant_shift = pw_quants[pw_quant_channel[e*12+8 +: 4]*21 +: 21];
      assign pw_scale[e*16 +: 16] = {pw_quant_high[15:8], pw_quant_low[7:0]};
      assign pw_shift[e*5 +: 5] = pw_quant_shift[20:16];
    end
  endgenerate

endmodule
