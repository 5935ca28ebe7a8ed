// Lane partition: 14 x 30 REs of the tile through each residual layer.
module nrx_lane #(
  parameter PW_MACS = 12
) (
  input clk,
  input rst_n,
  input scan_en,
  // Scan chains are stitched by the flow, so scan_in has no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0] scan_out,
  input [1:0] lane_index,
  input seq_layer_start,
  input seq_src_buf,
  input [1:0] seq_dil_t,
  input [1:0] seq_dil_f,
  output seq_done,
  input wt_valid,
  input wt_preload,
  input [3:0] wt_index,
  input [199:0] wt_data,
  input bank_in_valid,
  input bank_in_write,
  input [9:0] bank_in_addr,
  input [127:0] bank_in_wdata,
  output bank_out_valid,
  output [127:0] bank_out_rdata,
  output halo_out_valid,
  output halo_out_east,
  output [9:0] halo_out_addr,
  output [127:0] halo_out_wdata
);

  function integer width_of;
    input integer count;
    integer bits;
    begin
      bits = 1;
      while ((1 << bits) < count)
        bits = bits + 1;
      width_of = bits;
    end
  endfunction

  function integer gcd16;
    input integer value;
    integer g;
    begin
      g = 16;
      while ((value % g) != 0)
        g = g / 2;
      gcd16 = g;
    end
  endfunction

  // Smallest count of word slots that keeps the passes back to back, found
  // by simulating the schedule at every size.
  function integer word_slots;
    input integer macs;
    begin
      if (macs == 16 || macs < 15)
        word_slots = 4;
      else if (macs < 19)
        word_slots = 5;
      else if (macs == 23)
        word_slots = 7;
      else
        word_slots = 6;
    end
  endfunction

  // SIZES
  // A pass keeps reading the ring for RING_DELAY periods after the one it was
  // launched in, so the ring holds every RE that RING_DELAY + 1 passes touch.
  localparam ENGINES = (PW_MACS + 15) / 16;
  localparam WINDOWS = 2 * ENGINES;
  localparam WINDOW_W = width_of(WINDOWS);
  localparam RING_DELAY = (PW_MACS + 14) / 16;
  localparam RING_SLOTS = (16 - gcd16(PW_MACS) + (RING_DELAY + 1) * PW_MACS - 1) / 16 + 1;
  localparam RING_W = width_of(RING_SLOTS);
  localparam RES_SLOTS = word_slots(PW_MACS);
  localparam RES_W = width_of(RES_SLOTS);

  assign scan_out = 4'd0;

  // WEIGHT REGISTER
  reg wt_valid_q;
  reg wt_preload_q;
  reg [3:0] wt_index_q;
  reg [15:0] wt_index_hot;
  reg [199:0] wt_data_q;

  always @(posedge clk) begin
    if (!rst_n)
      wt_valid_q <= 1'b0;
    else
      wt_valid_q <= wt_valid;
  end

  // The gate also opens in reset, so that the one-hot index, which selects hold muxes in the
  // pointwise MACs, leaves reset at zero rather than unknown.
  wire weight_clk;
  nrx_clock_gate u_weight_gate (
    .clk(clk),
    .enable(wt_valid | !rst_n),
    .scan_en(scan_en),
    .clk_gated(weight_clk)
  );

  always @(posedge weight_clk) begin
    wt_preload_q <= wt_preload;
    wt_index_q <= wt_index;
    wt_data_q <= wt_data;
  end

  always @(posedge weight_clk) begin
    if (!rst_n)
      wt_index_hot <= 16'd0;
    else
      wt_index_hot <= 16'd1 << wt_index;
  end

  // CONTROL
  wire start;
  wire busy;
  wire [1:0] lane;
  wire src_buf;
  wire [1:0] dil_t;
  wire [1:0] dil_f;
  wire decide;
  wire [WINDOWS-1:0] window_start;
  wire [WINDOWS-1:0] window_ready;
  wire [ENGINES-1:0] dw_go;
  wire [ENGINES*WINDOW_W-1:0] dw_window;
  wire [ENGINES*RING_W-1:0] dw_ring_slot;
  wire [ENGINES*RES_W-1:0] dw_res_slot;
  wire pw_launch;
  wire [8:0] retired;

  lane_ctrl #(
    .PW_MACS(PW_MACS),
    .ENGINES(ENGINES),
    .WINDOWS(WINDOWS),
    .WINDOW_W(WINDOW_W),
    .RING_SLOTS(RING_SLOTS),
    .RING_W(RING_W),
    .RING_DELAY(RING_DELAY),
    .RES_SLOTS(RES_SLOTS),
    .RES_W(RES_W)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .lane_index(lane_index),
    .seq_layer_start(seq_layer_start),
    .seq_src_buf(seq_src_buf),
    .seq_dil_t(seq_dil_t),
    .seq_dil_f(seq_dil_f),
    .seq_done(seq_done),
    .wt_valid(wt_valid_q),
    .index_fourteen(wt_index_hot[14]),
    .window_ready(window_ready),
    .retired(retired),
    .halo_busy(halo_out_valid),
    .start(start),
    .busy(busy),
    .lane(lane),
    .src_buf(src_buf),
    .dil_t(dil_t),
    .dil_f(dil_f),
    .decide(decide),
    .window_start(window_start),
    .dw_go(dw_go),
    .dw_window(dw_window),
    .dw_ring_slot(dw_ring_slot),
    .dw_res_slot(dw_res_slot),
    .pw_launch(pw_launch)
  );

  // PARAMETERS
  wire [ENGINES*4-1:0] pw_quant_channel;
  wire [ENGINES*12-1:0] pw_quant_select;
  wire [23:0] dw_bias;
  wire [15:0] dw_scale;
  wire [4:0] dw_shift;
  wire [16*24-1:0] pw_bias;
  wire [ENGINES*16-1:0] pw_scale;
  wire [ENGINES*5-1:0] pw_shift;

  lane_params #(
    .LANES(ENGINES)
  ) u_params (
    .clk(clk),
    .scan_en(scan_en),
    .wt_valid(wt_valid_q),
    .wt_preload(wt_preload_q),
    .index_hot(wt_index_hot),
    .dw_preload(wt_data_q[44:0]),
    .pw_preload(wt_data_q[108:64]),
    .dw_bias_channel(wt_index_q - 4'd1),
    .dw_quant_channel(wt_index_q - 4'd3),
    .pw_quant_channel(pw_quant_select),
    .dw_bias(dw_bias),
    .dw_scale(dw_scale),
    .dw_shift(dw_shift),
    .pw_bias(pw_bias),
    .pw_scale(pw_scale),
    .pw_shift(pw_shift)
  );

  // BANK
  wire x_valid;
  wire [1:0] x_sram;
  wire [7:0] x_row;
  wire x_accept;
  wire [127:0] x_data;
  wire y_valid;
  wire [1:0] y_sram;
  wire [7:0] y_row;
  wire y_accept;
  wire [127:0] y_data;
  wire write_valid;
  wire [1:0] write_sram;
  wire [7:0] write_row;
  wire [127:0] write_data;
  wire write_accept;

  lane_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .src_buf(src_buf),
    .bank_in_valid(bank_in_valid),
    .bank_in_write(bank_in_write),
    .bank_in_addr(bank_in_addr),
    .bank_in_wdata(bank_in_wdata),
    .bank_out_valid(bank_out_valid),
    .bank_out_rdata(bank_out_rdata),
    .x_valid(x_valid),
    .x_sram(x_sram),
    .x_row(x_row),
    .x_accept(x_accept),
    .x_data(x_data),
    .y_valid(y_valid),
    .y_sram(y_sram),
    .y_row(y_row),
    .y_accept(y_accept),
    .y_data(y_data),
    .write_valid(write_valid),
    .write_sram(write_sram),
    .write_row(write_row),
    .write_data(write_data),
    .write_accept(write_accept)
  );

  // WINDOW
  wire [ENGINES*72-1:0] act;

  lane_window #(
    .ENGINES(ENGINES),
    .WINDOWS(WINDOWS),
    .WINDOW_W(WINDOW_W)
  ) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .busy(busy),
    .lane(lane),
    .src_buf(src_buf),
    .dil_t(dil_t),
    .dil_f(dil_f),
    .decide(decide),
    .window_start(window_start),
    .dw_go(dw_go),
    .dw_window(dw_window),
    .index_hot(wt_index_hot),
    .x_valid(x_valid),
    .x_sram(x_sram),
    .x_row(x_row),
    .x_accept(x_accept),
    .x_data(x_data),
    .y_valid(y_valid),
    .y_sram(y_sram),
    .y_row(y_row),
    .y_accept(y_accept),
    .y_data(y_data),
    .window_ready(window_ready),
    .act(act)
  );

  // DEPTHWISE
  wire [ENGINES-1:0] act_valid;
  wire [RING_SLOTS*8-1:0] ring_next;

  lane_depthwise #(
    .ENGINES(ENGINES),
    .RING_SLOTS(RING_SLOTS),
    .RING_W(RING_W)
  ) u_depthwise (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .wt_valid(wt_valid_q),
    .taps(wt_data_q[199:128]),
    .dw_go(dw_go),
    .dw_ring_slot(dw_ring_slot),
    .act(act),
    .bias(dw_bias),
    .scale(dw_scale),
    .shift(dw_shift),
    .act_valid(act_valid),
    .ring_next(ring_next)
  );

  // POINTWISE
  wire [ENGINES-1:0] result_valid;
  wire [ENGINES*32-1:0] result_sum;
  wire [ENGINES*RES_W-1:0] result_slot;

  lane_pointwise #(
    .PW_MACS(PW_MACS),
    .LANES(ENGINES),
    .RING_SLOTS(RING_SLOTS),
    .RING_W(RING_W),
    .RES_SLOTS(RES_SLOTS),
    .RES_W(RES_W)
  ) u_pointwise (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .index_hot(wt_index_hot),
    .launch(pw_launch),
    .column(wt_data_q[127:0]),
    .ring_next(ring_next),
    .bias(pw_bias),
    .result_valid(result_valid),
    .result_sum(result_sum),
    .result_channel(pw_quant_channel),
    .result_select(pw_quant_select),
    .result_slot(result_slot)
  );

  // RESIDUAL
  lane_residual #(
    .LANES(ENGINES),
    .RES_SLOTS(RES_SLOTS),
    .RES_W(RES_W)
  ) u_residual (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .lane(lane),
    .src_buf(src_buf),
    .index_hot(wt_index_hot),
    .act_valid(act_valid),
    .act(act),
    .dw_res_slot(dw_res_slot),
    .result_valid(result_valid),
    .result_sum(result_sum),
    .result_channel(pw_quant_channel),
    .result_slot(result_slot),
    .pw_scale(pw_scale),
    .pw_shift(pw_shift),
    .write_valid(write_valid),
    .write_sram(write_sram),
    .write_row(write_row),
    .write_data(write_data),
    .write_accept(write_accept),
    .retired(retired),
    .halo_out_valid(halo_out_valid),
    .halo_out_east(halo_out_east),
    .halo_out_addr(halo_out_addr),
    .halo_out_wdata(halo_out_wdata)
  );

endmodule
