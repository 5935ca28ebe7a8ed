// Output-stationary pointwise MAC array with skewed passes and serial result lanes.
module lane_pointwise #(
  parameter PW_MACS = 16,
  parameter LANES = 1,
  parameter RING_SLOTS = 2,
  parameter RING_W = 1,
  parameter RES_SLOTS = 4,
  parameter RES_W = 2
) (
  input clk,
  input rst_n,
  input scan_en,
  input start,
  input [15:0] index_hot,
  input launch,
  input [127:0] column,
  input [RING_SLOTS*8-1:0] ring_next,
  input [16*24-1:0] bias,
  output [LANES-1:0] result_valid,
  output [LANES*32-1:0] result_sum,
  output [LANES*4-1:0] result_channel,
  output [LANES*12-1:0] result_select,
  output [LANES*RES_W-1:0] result_slot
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

  // REs passed when a MAC moves from channel o to the next pass, given o + PW_MACS
  function [1:0] step_of;
    input integer pairs;
    begin
      step_of = (pairs >= 32) ? 2'd2 : ((pairs >= 16) ? 2'd1 : 2'd0);
    end
  endfunction

  localparam GRAIN = gcd16(PW_MACS);
  localparam PHASES = 16 / GRAIN;
  localparam PHASE_W = width_of(PHASES);
  localparam PHASE_STEP = (PW_MACS % 16) / GRAIN;
  localparam PAIRS = 420 * 16;

  genvar m, e, p;

  // LAUNCH TOKEN CHAIN
  // Token m is high in the cycle before MAC m takes the first column of a pass.
  reg [PW_MACS:1] token;
  wire [PW_MACS:0] token_at = {token, launch};

  always @(posedge clk) begin
    if (!rst_n)
      token <= {PW_MACS{1'b0}};
    else if (start)
      token <= {PW_MACS{1'b0}};
    else
      token <= token_at[PW_MACS-1:0];
  end

  // MAC ARRAY
  wire [PW_MACS*32-1:0] acc_sum_all;
  wire [PW_MACS*32-1:0] acc_carry_all;
  wire [PW_MACS-1:0] active_all;

  generate
    for (m = 0; m < PW_MACS; m = m + 1) begin : g_mac
      wire first = token_at[m+1];
      reg active;
      reg [31:0] acc_sum;
      reg [31:0] acc_carry;
      reg [RING_W-1:0] slot;
      wire [1:0] slot_step;
      wire [7:0] weight;
      wire [23:0] bias_word;

      // state of pass -1, so that every token advances it
      localparam integer BEFORE_PAIR = m - PW_MACS + 32 * RING_SLOTS;
      localparam integer SLOT_BEFORE = (BEFORE_PAIR / 16) % RING_SLOTS;
      localparam [RING_W-1:0] SLOT_INIT = SLOT_BEFORE[RING_W-1:0];
      localparam [RING_W:0] RING_COUNT = RING_SLOTS[RING_W:0];

      if (PHASES > 1) begin : g_phase
        reg [PHASE_W-1:0] phase;
        localparam integer PHASE_BEFORE = ((32 - PW_MACS) % 16) / GRAIN;
        localparam [PHASE_W-1:0] PHASE_INIT = PHASE_BEFORE[PHASE_W-1:0];
        localparam [PHASE_W:0] PHASE_COUNT = PHASES[PHASE_W:0];
        localparam [PHASE_W:0] PHASE_ADVANCE = PHASE_STEP[PHASE_W:0];
        wire [PHASE_W:0] phase_sum = {1'b0, phase} + PHASE_ADVANCE;
        reg [7:0] weight_sel;
        reg [23:0] bias_sel;
        reg [1:0] step_sel;
        wire [PHASES-1:0] phase_hot;
        integer k;

        for (p = 0; p < PHASES; p = p + 1) begin : g_hot
          localparam [PHASE_W-1:0] PHASE = p;
          assign phase_hot[p] = (phase == PHASE);
        end

        always @(*) begin
          weight_sel = 8'd0;
          bias_sel = 24'd0;
          step_sel = 2'd0;
          for (k = 0; k < PHASES; k = k + 1) begin
            if (phase_hot[k]) begin
              weight_sel = column[((m + k * GRAIN) % 16)*8 +: 8];
              bias_sel = bias[((m + k * GRAIN) % 16)*24 +: 24];
              step_sel = step_of(((m + k * GRAIN) % 16) + PW_MACS);
            end
          end
        end

        always @(posedge clk) begin
          if (start)
            phase <= PHASE_INIT;
          else if (token_at[m])
            phase <= (phase_sum >= PHASE_COUNT) ? phase_sum[PHASE_W-1:0] - PHASE_COUNT[PHASE_W-1:0]
                                                : phase_sum[PHASE_W-1:0];
        end

        assign weight = weight_sel;
        assign bias_word = bias_sel;
        assign slot_step = step_sel;
      end else begin : g_fixed
        assign weight = column[(m % 16)*8 +: 8];
        assign bias_word = bias[(m % 16)*24 +: 24];
        assign slot_step = step_of((m % 16) + PW_MACS);
      end

      // ring slot of the pass, one RE further for every 16 pairs passed
      wire [RING_W+1:0] slot_sum = {2'd0, slot} + {{RING_W{1'b0}}, slot_step};
      wire [RING_W+1:0] slot_over = slot_sum - {1'b0, RING_COUNT};
      wire [RING_W-1:0] slot_wrap = slot_over[RING_W+1] ? slot_sum[RING_W-1:0] : slot_over[RING_W-1:0];

      always @(posedge clk) begin
        if (start)
          slot <= SLOT_INIT;
        else if (token_at[m])
          slot <= slot_wrap;
      end

      always @(posedge clk) begin
        if (!rst_n)
          active <= 1'b0;
        else if (start)
          active <= 1'b0;
        else if (index_hot[m % 16])
          active <= first;
      end

      // Activation register, loaded from ring position 1 a cycle ahead, so the
      // slot select stays out of the Booth path.
      wire [RING_W-1:0] slot_ahead = token_at[m] ? slot_wrap : slot;
      reg [7:0] activation;

      // multiply and accumulate in carry-save form
      wire [5*32-1:0] product_rows;
      wire [31:0] base_sum = first ? {{8{bias_word[23]}}, bias_word} : acc_sum;
      wire [31:0] base_carry = first ? 32'd0 : acc_carry;
      wire [31:0] next_sum;
      wire [31:0] next_carry;

      nrx_booth_mul #(.WIDTH(32)) u_mul (
        .weight(weight),
        .activation(activation),
        .rows(product_rows)
      );

      nrx_csa_tree #(.COUNT(7), .WIDTH(32)) u_tree (
        .rows({base_carry, base_sum, product_rows}),
        .sum(next_sum),
        .carry(next_carry)
      );

      wire acc_clk;
      nrx_clock_gate u_gate (
        .clk(clk),
        .enable(token_at[m] | first | active),
        .scan_en(scan_en),
        .clk_gated(acc_clk)
      );

      always @(posedge acc_clk) begin
        activation <= ring_next[slot_ahead*8 +: 8];
        acc_sum <= next_sum;
        acc_carry <= next_carry;
      end

      assign acc_sum_all[m*32 +: 32] = acc_sum;
      assign acc_carry_all[m*32 +: 32] = acc_carry;
      assign active_all[m] = active;
    end
  endgenerate

  // RESULT LANES
  // MAC 16e+j holds a finished pass during the cycle with index j, the cycle in
  // which the first column of its next pass goes in.
  generate
    for (e = 0; e < LANES; e = e + 1) begin : g_lane
      localparam integer FIRST_MAC = 16 * e;
      localparam integer LENGTH = (PW_MACS - FIRST_MAC > 16) ? 16 : (PW_MACS - FIRST_MAC);
      localparam integer LAST = LENGTH - 1;
      localparam integer SLOT_FIRST = e % RES_SLOTS;
      localparam integer JUMP_PAIRS = PW_MACS - LENGTH + 1;
      localparam [12:0] JUMP = JUMP_PAIRS[12:0];
      localparam [12:0] PAIR_START = FIRST_MAC[12:0];
      localparam [RES_W-1:0] SLOT_START = SLOT_FIRST[RES_W-1:0];
      localparam [RES_W:0] SLOT_COUNT = RES_SLOTS[RES_W:0];
      localparam [12:0] PAIR_LIMIT = PAIRS;

      reg [31:0] pick_sum;
      reg [31:0] pick_carry;
      reg pick_active;
      integer j;

      always @(*) begin
        pick_sum = 32'd0;
        pick_carry = 32'd0;
        pick_active = 1'b0;
        for (j = 0; j < LENGTH; j = j + 1) begin
          if (index_hot[j]) begin
            pick_sum = pick_sum | acc_sum_all[(FIRST_MAC+j)*32 +: 32];
            pick_carry = pick_carry | acc_carry_all[(FIRST_MAC+j)*32 +: 32];
            pick_active = pick_active | active_all[FIRST_MAC+j];
          end
        end
      end

      // pair counter of this lane
      reg [12:0] pair;
      reg [RES_W-1:0] re_slot;
      wire last_in_pass = index_hot[LAST];
      wire [12:0] pair_next = pair + (last_in_pass ? JUMP : 13'd1);
      wire [1:0] re_step = pair_next[5:4] - pair[5:4];
      wire [RES_W:0] re_slot_sum = {1'b0, re_slot} + {{(RES_W-1){1'b0}}, re_step};
      wire [RES_W-1:0] re_slot_wrap = (re_slot_sum >= SLOT_COUNT)
          ? re_slot_sum[RES_W-1:0] - SLOT_COUNT[RES_W-1:0]
          : re_slot_sum[RES_W-1:0];
      wire take = pick_active & (pair < PAIR_LIMIT);

      always @(posedge clk) begin
        if (!rst_n) begin
          pair <= 13'd0;
          re_slot <= {RES_W{1'b0}};
        end else if (start) begin
          pair <= PAIR_START;
          re_slot <= SLOT_START;
        end else if (take) begin
          pair <= pair_next;
          re_slot <= re_slot_wrap;
        end
      end

      // carry-propagate add
      reg valid_q;
      reg [31:0] sum_q;
      reg [3:0] channel_q;
      reg [RES_W-1:0] slot_q;
      // Three copies of the channel for the parameter select, one for each slice of the
      // selected scale and shift: one copy drove all 21 bits of the 16-way select, 122 loads
      // behind one BUFx24, and the lane missed setup by 25.6 ps through it once routed (r20,
      // channel_q[0] to the requantizer's sum_q[22]).
      (* keep *) reg [11:0] select_q;

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= take;
      end

      wire sum_clk;
      nrx_clock_gate u_gate (
        .clk(clk),
        .enable(take),
        .scan_en(scan_en),
        .clk_gated(sum_clk)
      );

      wire [31:0] pick_total;
      lane_prefix_adder #(.WIDTH(32)) u_add (
        .a(pick_sum),
        .b(pick_carry),
        .sum(pick_total)
      );

      always @(posedge sum_clk) begin
        sum_q <= pick_total;
        channel_q <= pair[3:0];
        select_q <= {3{pair[3:0]}};
        slot_q <= re_slot;
      end

      assign result_valid[e] = valid_q;
      assign result_sum[e*32 +: 32] = sum_q;
      assign result_channel[e*4 +: 4] = channel_q;
      assign result_select[e*12 +: 12] = select_q;
      assign result_slot[e*RES_W +: RES_W] = slot_q;
    end
  endgenerate

endmodule
