`timescale 1ns/1ps

module nrx_tb;

  // CONSTANTS
  localparam integer BEATS = 840;          // sample beats in a tile
  localparam integer RES = 1680;           // LLR beats in a tile
  localparam integer SLOT_CYCLES = 562500;
  localparam integer TILE_LIMIT = 93750;
  localparam integer RESET_MIN = 16;       // clk cycles

  localparam [15:0] ADDR_CTRL = 16'h0000;
  localparam [15:0] ADDR_STATUS = 16'h0004;
  localparam [15:0] ADDR_DILATION = 16'h0008;
  localparam [15:0] ADDR_QSHIFT = 16'h000C;
  localparam [15:0] ADDR_WDATA0 = 16'h0010;
  localparam [15:0] ADDR_WADDR = 16'h0020;
  localparam [15:0] ADDR_WCOMMIT = 16'h0024;
  localparam [15:0] ADDR_TILES = 16'h0028;
  localparam [15:0] ADDR_ID = 16'h002C;

  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;

  localparam [31:0] BUSY = 32'h0000_0001;
  localparam [31:0] TLAST_EARLY = 32'h0000_0100;
  localparam [31:0] TLAST_MISSING = 32'h0000_0200;
  localparam [31:0] BANK_CONFLICT = 32'h0000_0400;
  localparam [31:0] TILE_DONE = 32'h0001_0000;

  // DUT
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg [127:0] s_axis_tdata = 128'd0;
  reg [1:0] s_axis_tuser = 2'd0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  reg m_axis_tready = 1'b0;
  reg [15:0] s_axil_awaddr = 16'd0;
  reg s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  reg [31:0] s_axil_wdata = 32'd0;
  reg [3:0] s_axil_wstrb = 4'd0;
  reg s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  reg s_axil_bready = 1'b0;
  reg [15:0] s_axil_araddr = 16'd0;
  reg s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  reg s_axil_rready = 1'b0;
  wire irq;
  wire ctl_phase;
  wire [23:0] scan_out;

  slough_nrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .ctl_phase      (ctl_phase),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // CLOCK
  real period_ns;
  integer high_ps;
  integer low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps / 1000.0) clk = 1'b0;
      #(low_ps / 1000.0) clk = 1'b1;
    end
  end

  // CYCLE AND CLK_CTL EDGE COUNT
  integer cycle = 0;                      // clk rising edges so far
  integer ctl_edges = 0;                  // clk_ctl rising edges so far
  reg phase_seen = 1'b0;
  reg edge_now = 1'b0;                    // the last clk edge was a clk_ctl edge

  always @(negedge clk)
    phase_seen <= ctl_phase;

  integer edge_cycle [0:1023];            // clk cycle of each recent clk_ctl edge

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_now <= phase_seen;
    if (phase_seen) begin
      ctl_edges <= ctl_edges + 1;
      edge_cycle[(ctl_edges + 1) % 1024] <= cycle + 1;
    end
  end

  // First clk_ctl edge at or after the given cycle, once it has passed.
  function automatic integer edge_at_or_after(input integer first);
    for (int n = ctl_edges; n > ctl_edges - 1000 && n > 0; n--)
      if (edge_cycle[n % 1024] >= first && (n == 1 || edge_cycle[(n - 1) % 1024] < first))
        return edge_cycle[n % 1024];
    return -1;
  endfunction

  // FAILURES, RANDOM NUMBERS, WATCHDOG
  integer errors = 0;
  integer watchdog = 200000;
  reg [31:0] rng = 32'h2545_F491;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
    if (errors >= 10)
      $finish;
  endtask

  function automatic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic integer rnd_range(input integer low, input integer high);
    return low + integer'(rnd() % (high - low + 1));
  endfunction

  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog));
      $finish;
    end

  // VECTORS
  reg [139:0] weight_mem [0:599];
  reg [139:0] update_mem [0:63];
  reg [131:0] in_mem [0:5039];
  reg [67:0] out_mem [0:10079];
  reg [31:0] config_mem [0:1];
  reg [31:0] count_mem [0:3];
  reg [31:0] update_count_mem [0:0];
  integer weight_rows;
  integer case_tiles;

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++)
      count_mem[i] = 32'd0;
    $readmemh({folder, "counts.hex"}, count_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "weights.hex"}, weight_mem);
    $readmemh({folder, "in.hex"}, in_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    weight_rows = count_mem[0];
    case_tiles = count_mem[1];
    if (weight_rows == 0 || weight_rows > 600 || case_tiles == 0 || case_tiles > 6
        || count_mem[2] != case_tiles * BEATS || count_mem[3] != case_tiles * RES)
      fail($sformatf("vectors of case %s missing or inconsistent", name));
    for (int t = 0; t < case_tiles; t++)
      if (!in_mem[t * BEATS + BEATS - 1][130] || !out_mem[t * RES + RES - 1][64])
        fail($sformatf("case %s: tlast misplaced in tile %0d of the vectors", name, t));
  endtask

  // RESET
  reg [127:0] staged = 128'd0;            // staging row as last written
  reg [9:0] staged_address = 10'd0;
  reg checks_on = 1'b0;
  integer release_cycle = -100;

  task automatic assert_reset();
    rst_n = 1'b0;
    reset_seen = 1'b1;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    checks_on = 1'b1;
    staged = 128'd0;
    staged_address = 10'd0;
  endtask

  // An access offered in the first cycle after reset is accepted on the second clk_ctl edge of
  // normal operation, which starts at the third clk edge that samples rst_n high.
  task automatic expect_first_access(input integer aw_edge, input integer ar_edge);
    integer expected;
    expected = edge_at_or_after(edge_at_or_after(release_cycle + 3) + 1);
    if (edge_cycle[aw_edge % 1024] != expected || edge_cycle[ar_edge % 1024] != expected)
      fail($sformatf("first access after reset accepted at cycles %0d and %0d, expected %0d",
                     edge_cycle[aw_edge % 1024], edge_cycle[ar_edge % 1024], expected));
  endtask

  // Called at a falling edge: low for the given number of cycles, returns at the release.
  task automatic reset_pulse(input integer low_cycles);
    assert_reset();
    repeat (low_cycles) @(negedge clk);
    release_reset();
  endtask

  // No port may accept a transfer while the logic behind it is in reset. The synchronizer is
  // modelled as the interface specification gives it: the clk logic is reset by every edge from
  // the third that samples rst_n low to the second that samples it high, and the register file
  // by the clk_ctl edges among them.
  reg reset_seen = 1'b0;
  reg sync_first = 1'b1;
  reg sync_second = 1'b1;
  reg clk_held = 1'b0;                    // the last clk edge reset the clk logic
  reg control_held = 1'b0;                // the last clk_ctl edge reset the register file

  always @(posedge clk) begin
    clk_held <= reset_seen && !sync_second;
    if (phase_seen)
      control_held <= reset_seen && !sync_second;
    sync_second <= sync_first;
    sync_first <= rst_n;
  end

  always @(negedge clk) begin
    if (clk_held && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("s_axis_tready or m_axis_tvalid not low while the clk logic is in reset");
    if (control_held
        && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'd0)
      fail("AXI4-Lite ready, valid or irq not low while the register file is in reset");
  end

`ifdef WHITE_BOX
  // LANE REGISTERS
  // These checks read registers inside the lanes and the head. The sign-off bench must stay at the
  // ports, so they are built only with WHITE_BOX defined.
  localparam integer SLOT_BYTES = 64;     // 4 word slots of 16 bytes at PW_MACS = 12

  wire [8*SLOT_BYTES-1:0] slot_bytes [0:3];
  wire [3:0] lane_reset_n = {dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n};
  wire [3:0] lane_weight_valid = {dut.u_lane3.wt_valid, dut.u_lane2.wt_valid, dut.u_lane1.wt_valid,
                                  dut.u_lane0.wt_valid};
  wire [3:0] lane_weight_valid_q = {dut.u_lane3.wt_valid_q, dut.u_lane2.wt_valid_q, dut.u_lane1.wt_valid_q,
                                    dut.u_lane0.wt_valid_q};

  assign slot_bytes[0] = dut.u_lane0.u_residual.words;
  assign slot_bytes[1] = dut.u_lane1.u_residual.words;
  assign slot_bytes[2] = dut.u_lane2.u_residual.words;
  assign slot_bytes[3] = dut.u_lane3.u_residual.words;

  // Residual slot bytes change only at a rising edge. The random start state of a run arrives as a
  // change at time zero, before the first edge, so it is not judged.
  for (genvar lane = 0; lane < 4; lane++) begin : g_slot_check
    reg [8*SLOT_BYTES-1:0] held = '0;

    always @(slot_bytes[lane]) begin
      if (clk === 1'b0 && cycle > 0)
        for (int n = 0; n < SLOT_BYTES; n++)
          if (slot_bytes[lane][8*n +: 8] !== held[8*n +: 8])
            fail($sformatf("lane %0d: byte %0d of residual word slot %0d written while clk was low", lane, n % 16,
                           n / 16));
      held = slot_bytes[lane];
    end
  end

  // wt_valid_q low after every edge in the lane's reset, else wt_valid a cycle late
  reg [3:0] weight_valid_expected = 4'd0;
  reg weight_valid_armed = 1'b0;

  always @(posedge clk) begin
    weight_valid_expected <= lane_reset_n & lane_weight_valid;
    weight_valid_armed <= 1'b1;
  end

  always @(negedge clk)
    if (weight_valid_armed && lane_weight_valid_q !== weight_valid_expected)
      fail($sformatf("wt_valid_q of lanes 3 to 0 is %b, expected %b (lane reset_n %b)", lane_weight_valid_q,
                     weight_valid_expected, lane_reset_n));

  // Weight register: the one-hot index is zero after every edge in the lane's reset, and outside
  // reset the register changes only at an edge that takes a valid word.
  localparam integer WORD_BITS = 221;     // preload flag, index, one-hot index, data

  wire [WORD_BITS-1:0] weight_word [0:3];
  wire [15:0] weight_index_hot [0:3];

  assign weight_word[0] = {dut.u_lane0.wt_preload_q, dut.u_lane0.wt_index_q, dut.u_lane0.wt_index_hot,
                           dut.u_lane0.wt_data_q};
  assign weight_word[1] = {dut.u_lane1.wt_preload_q, dut.u_lane1.wt_index_q, dut.u_lane1.wt_index_hot,
                           dut.u_lane1.wt_data_q};
  assign weight_word[2] = {dut.u_lane2.wt_preload_q, dut.u_lane2.wt_index_q, dut.u_lane2.wt_index_hot,
                           dut.u_lane2.wt_data_q};
  assign weight_word[3] = {dut.u_lane3.wt_preload_q, dut.u_lane3.wt_index_q, dut.u_lane3.wt_index_hot,
                           dut.u_lane3.wt_data_q};
  assign weight_index_hot[0] = dut.u_lane0.wt_index_hot;
  assign weight_index_hot[1] = dut.u_lane1.wt_index_hot;
  assign weight_index_hot[2] = dut.u_lane2.wt_index_hot;
  assign weight_index_hot[3] = dut.u_lane3.wt_index_hot;

  for (genvar lane = 0; lane < 4; lane++) begin : g_weight_check
    reg [WORD_BITS-1:0] held = '0;
    reg in_reset = 1'b0;
    reg word_valid = 1'b0;
    reg armed = 1'b0;

    always @(negedge clk) begin
      if (armed && in_reset && weight_index_hot[lane] !== 16'd0)
        fail($sformatf("lane %0d: one-hot weight index %h after an edge in reset", lane, weight_index_hot[lane]));
      if (armed && !in_reset && !word_valid && weight_word[lane] !== held)
        fail($sformatf("lane %0d: weight register changed at an edge without a valid word", lane));
      held = weight_word[lane];
      in_reset = !lane_reset_n[lane];
      word_valid = lane_weight_valid[lane];
      armed = cycle > 0;
    end
  end

  // Bank SRAMs: each is enabled exactly in the cycles in which the bank serves an access at it: a
  // bank port request, a fetch read or the lane's own write. Word w of buffer b lies in SRAM
  // 2b + w mod 2.
  wire [3:0] bank_enabled [0:3];
  wire [3:0] bank_served [0:3];

  function automatic [3:0] served(input port_valid, input [9:0] port_addr, input x_accept, input [1:0] x_sram,
                                   input y_accept, input [1:0] y_sram, input write_accept,
                                   input [1:0] write_sram);
    served = 4'd0;
    if (port_valid)
      served[{port_addr[9], port_addr[0]}] = 1'b1;
    if (x_accept)
      served[x_sram] = 1'b1;
    if (y_accept)
      served[y_sram] = 1'b1;
    if (write_accept)
      served[write_sram] = 1'b1;
  endfunction

  assign bank_enabled[0] = {dut.u_lane0.u_bank.g_sram[3].u_sram.u_ram.ce_in,
                            dut.u_lane0.u_bank.g_sram[2].u_sram.u_ram.ce_in,
                            dut.u_lane0.u_bank.g_sram[1].u_sram.u_ram.ce_in,
                            dut.u_lane0.u_bank.g_sram[0].u_sram.u_ram.ce_in};
  assign bank_enabled[1] = {dut.u_lane1.u_bank.g_sram[3].u_sram.u_ram.ce_in,
                            dut.u_lane1.u_bank.g_sram[2].u_sram.u_ram.ce_in,
                            dut.u_lane1.u_bank.g_sram[1].u_sram.u_ram.ce_in,
                            dut.u_lane1.u_bank.g_sram[0].u_sram.u_ram.ce_in};
  assign bank_enabled[2] = {dut.u_lane2.u_bank.g_sram[3].u_sram.u_ram.ce_in,
                            dut.u_lane2.u_bank.g_sram[2].u_sram.u_ram.ce_in,
                            dut.u_lane2.u_bank.g_sram[1].u_sram.u_ram.ce_in,
                            dut.u_lane2.u_bank.g_sram[0].u_sram.u_ram.ce_in};
  assign bank_enabled[3] = {dut.u_lane3.u_bank.g_sram[3].u_sram.u_ram.ce_in,
                            dut.u_lane3.u_bank.g_sram[2].u_sram.u_ram.ce_in,
                            dut.u_lane3.u_bank.g_sram[1].u_sram.u_ram.ce_in,
                            dut.u_lane3.u_bank.g_sram[0].u_sram.u_ram.ce_in};

  assign bank_served[0] = served(dut.u_lane0.u_bank.port_valid, dut.u_lane0.u_bank.port_addr,
                                 dut.u_lane0.u_bank.x_accept, dut.u_lane0.u_bank.x_sram,
                                 dut.u_lane0.u_bank.y_accept, dut.u_lane0.u_bank.y_sram,
                                 dut.u_lane0.u_bank.write_accept, dut.u_lane0.u_bank.write_sram);
  assign bank_served[1] = served(dut.u_lane1.u_bank.port_valid, dut.u_lane1.u_bank.port_addr,
                                 dut.u_lane1.u_bank.x_accept, dut.u_lane1.u_bank.x_sram,
                                 dut.u_lane1.u_bank.y_accept, dut.u_lane1.u_bank.y_sram,
                                 dut.u_lane1.u_bank.write_accept, dut.u_lane1.u_bank.write_sram);
  assign bank_served[2] = served(dut.u_lane2.u_bank.port_valid, dut.u_lane2.u_bank.port_addr,
                                 dut.u_lane2.u_bank.x_accept, dut.u_lane2.u_bank.x_sram,
                                 dut.u_lane2.u_bank.y_accept, dut.u_lane2.u_bank.y_sram,
                                 dut.u_lane2.u_bank.write_accept, dut.u_lane2.u_bank.write_sram);
  assign bank_served[3] = served(dut.u_lane3.u_bank.port_valid, dut.u_lane3.u_bank.port_addr,
                                 dut.u_lane3.u_bank.x_accept, dut.u_lane3.u_bank.x_sram,
                                 dut.u_lane3.u_bank.y_accept, dut.u_lane3.u_bank.y_sram,
                                 dut.u_lane3.u_bank.write_accept, dut.u_lane3.u_bank.write_sram);

  always @(negedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (cycle > 0 && bank_enabled[lane] !== bank_served[lane])
        fail($sformatf("lane %0d: bank SRAM enables %b in a cycle that serves accesses at %b", lane,
                       bank_enabled[lane], bank_served[lane]));

  // HEAD WEIGHT REGISTERS
  // The embedding and LLR sets change only at an edge inside a weight copy. The check starts after
  // the first edge in the head's reset, at which a random start state may still load a row.
  wire [2743:0] head_sets = {dut.u_head.u_weights.embed_weights, dut.u_head.u_weights.embed_params,
                             dut.u_head.u_weights.llr_weights, dut.u_head.u_weights.llr_params};
  reg [2743:0] head_sets_held = '0;
  reg copy_running_before = 1'b0;
  reg head_reset_before = 1'b0;
  reg head_sets_armed = 1'b0;

  always @(negedge clk) begin
    if (head_sets_armed && !copy_running_before && head_sets !== head_sets_held)
      fail("head embedding or LLR sets changed outside a weight copy");
    head_sets_held = head_sets;
    copy_running_before = dut.u_head.u_weights.copy_running;
    head_sets_armed = head_sets_armed || head_reset_before;
    head_reset_before = !dut.u_head.rst_n;
  end
`endif

  // CLK_CTL AND AXI4-LITE OUTPUT MONITOR
  reg [41:0] control_outputs;
  reg [41:0] control_outputs_last = 42'd0;
  reg phase_last = 1'b0;
  integer phase_lows = 0;

  always @(negedge clk) begin
    control_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                       s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq};
    if (checks_on) begin
      if (ctl_phase && phase_last)
        fail("ctl_phase high in two cycles in a row");
      phase_lows = ctl_phase ? 0 : phase_lows + 1;
      if (phase_lows > 2)
        fail("clk_ctl period longer than three clk cycles");
      if (rst_n && cycle - release_cycle > 8) begin
        if (phase_lows > 1)
          fail("clk_ctl period lengthened outside reset entry");
        if (!edge_now && control_outputs !== control_outputs_last)
          fail("AXI4-Lite output or irq changed between clk_ctl edges");
      end
    end
    phase_last = ctl_phase;
    control_outputs_last = control_outputs;
  end

  // clk edge after which irq was last seen rising
  integer irq_rise_cycle = 0;
  reg irq_last = 1'b0;

  always @(negedge clk) begin
    if (irq === 1'b1 && !irq_last)
      irq_rise_cycle = cycle;
    irq_last = irq === 1'b1;
  end

  // SAMPLE STREAM SOURCE
  integer src_pos = 0;                    // next beat of in_mem
  integer src_stop = 0;                   // beats before this index are sent
  integer src_gap = 0;                    // chance of a gap before a new beat, per mille
  reg src_hold = 1'b0;
  reg src_fire = 1'b0;
  integer first_beat_cycle [0:7];
  integer beat_cycle = 0;                 // clk edge that took the last beat
  reg ready_last = 1'b0;
  reg ready_before [0:1023];              // s_axis_tready in the cycle that ends at each recent clk edge

  always @(negedge clk) begin
    if (src_fire) begin
      if (src_pos % BEATS == 0 && src_pos < 8 * BEATS)
        first_beat_cycle[src_pos / BEATS] = cycle;
      beat_cycle = cycle;
      src_pos = src_pos + 1;
    end
    if (s_axis_tvalid && !src_fire && src_pos < src_stop)
      s_axis_tvalid = 1'b1;
    else
      s_axis_tvalid = !src_hold && src_pos < src_stop && rnd() % 1000 >= src_gap;
    if (s_axis_tvalid)
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = in_mem[src_pos][130:0];
    if (s_axis_tready === 1'b1 && ready_last)
      fail("s_axis_tready high in two cycles in a row");
    ready_last = s_axis_tready === 1'b1;
    ready_before[(cycle + 1) % 1024] = ready_last;
    src_fire = s_axis_tvalid && s_axis_tready === 1'b1;
  end

  task automatic start_source(input integer first, input integer stop);
    src_pos = first;
    src_stop = stop;
  endtask

  // LLR STREAM SINK
  integer snk_pos = 0;                    // next expected beat of out_mem
  integer snk_stop = 0;
  integer snk_ready = 1000;               // chance of tready, per mille
  reg snk_hold = 1'b0;
  reg snk_fire = 1'b0;
  reg snk_wait = 1'b0;
  reg [64:0] snk_beat = 65'd0;
  integer tiles_taken = 0;
  integer tile_last_cycle [0:7];
  integer tile_end_cycle = 0;             // clk edge that took the last tlast beat

  always @(negedge clk) begin
    if (snk_fire) begin
      if (snk_beat[64]) begin
        if (tiles_taken < 8)
          tile_last_cycle[tiles_taken] = cycle;
        tile_end_cycle = cycle;
        tiles_taken = tiles_taken + 1;
      end
      snk_pos = snk_pos + 1;
    end
    if (snk_wait && rst_n && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== snk_beat))
      fail("LLR beat withdrawn or changed before it was taken");
    m_axis_tready = !snk_hold && rnd() % 1000 < snk_ready;
    snk_fire = 1'b0;
    snk_wait = 1'b0;
    if (checks_on && rst_n && m_axis_tvalid !== 1'b0) begin
      snk_beat = {m_axis_tlast, m_axis_tdata};
      if (snk_pos >= snk_stop)
        fail($sformatf("unexpected LLR beat %h (tlast %b)", m_axis_tdata, m_axis_tlast));
      else if (m_axis_tready) begin
        if (snk_beat !== out_mem[snk_pos][64:0])
          fail($sformatf("LLR beat %0d (RE %0d of tile %0d): got %h tlast %b, expected %h tlast %b",
                         snk_pos, snk_pos % RES, snk_pos / RES, m_axis_tdata, m_axis_tlast,
                         out_mem[snk_pos][63:0], out_mem[snk_pos][64]));
        snk_fire = 1'b1;
      end
      else
        snk_wait = 1'b1;
    end
  end

  task automatic start_sink(input integer first, input integer stop);
    snk_pos = first;
    snk_stop = stop;
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source(input integer position);
    while (src_pos < position)
      @(posedge clk);
  endtask

  task automatic wait_sink(input integer position);
    while (snk_pos < position)
      @(posedge clk);
  endtask

  // AXI4-LITE MASTER
  // Inputs change at the falling edge after a clk_ctl edge, outputs are sampled at the falling edge
  // before one (ctl_phase high).
  reg axi_lost = 1'b0;
  realtime aligned_at = -1.0;

  task automatic to_after_edge();
    if ($realtime != aligned_at) begin
      @(negedge clk);
      while (!edge_now)
        @(negedge clk);
    end
    aligned_at = $realtime;
  endtask

  task automatic idle_edges(input integer count);
    to_after_edge();
    repeat (count) begin
      @(negedge clk);
      while (!edge_now)
        @(negedge clk);
    end
    aligned_at = $realtime;
  endtask

  // One process serves every transfer, so its body is elaborated once.
  reg axi_request = 1'b0;
  bit request_write;
  bit request_read;
  bit request_align;
  reg [15:0] request_waddr;
  reg [15:0] request_raddr;
  reg [31:0] request_wdata;
  reg [3:0] request_wstrb;
  integer request_write_lag;
  integer request_read_lag;
  reg [1:0] answer_bresp;
  reg [1:0] answer_rresp;
  reg [31:0] answer_rdata;
  integer answer_aw_edge;
  integer answer_ar_edge;

  task automatic axi_access(input bit do_write, input [15:0] waddr, input [31:0] wdata, input [3:0] wstrb,
                            input integer write_lag, input bit do_read, input [15:0] raddr,
                            input integer read_lag, input bit align,
                            output [1:0] bresp, output [1:0] rresp, output [31:0] rdata,
                            output integer aw_edge, output integer ar_edge);
    request_write = do_write;
    request_waddr = waddr;
    request_wdata = wdata;
    request_wstrb = wstrb;
    request_write_lag = write_lag;
    request_read = do_read;
    request_raddr = raddr;
    request_read_lag = read_lag;
    request_align = align;
    axi_request = 1'b1;
    wait (!axi_request);
    bresp = answer_bresp;
    rresp = answer_rresp;
    rdata = answer_rdata;
    aw_edge = answer_aw_edge;
    ar_edge = answer_ar_edge;
  endtask

  initial forever begin
    bit do_write;
    bit do_read;
    reg [15:0] waddr;
    reg [15:0] raddr;
    reg [31:0] wdata;
    reg [3:0] wstrb;
    integer write_lag;
    integer read_lag;
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] rdata;
    integer aw_edge;
    integer ar_edge;
    integer edges;
    bit aw_wait;
    bit b_wait;
    bit ar_wait;
    bit r_wait;
    bit fire_aw;
    bit fire_ar;
    bit fire_b;
    bit fire_r;
    reg [1:0] b_resp;
    reg [1:0] r_resp;
    reg [31:0] r_data;
    wait (axi_request);
    do_write = request_write;
    waddr = request_waddr;
    wdata = request_wdata;
    wstrb = request_wstrb;
    write_lag = request_write_lag;
    do_read = request_read;
    raddr = request_raddr;
    read_lag = request_read_lag;
    if (request_align)
      to_after_edge();
    axi_lost = 1'b0;
    aw_wait = do_write;
    b_wait = do_write;
    ar_wait = do_read;
    r_wait = do_read;
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = 32'd0;
    aw_edge = -1;
    ar_edge = -1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    edges = 0;
    if (do_write && write_lag == 0) begin
      s_axil_awaddr = waddr;
      s_axil_wdata = wdata;
      s_axil_wstrb = wstrb;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end
    if (do_read && read_lag == 0) begin
      s_axil_araddr = raddr;
      s_axil_arvalid = 1'b1;
    end
    while (aw_wait || b_wait || ar_wait || r_wait) begin
      while (!ctl_phase && rst_n)
        @(negedge clk);
      if (!rst_n)
        break;
      if (s_axil_awvalid && s_axil_awready !== s_axil_wready)
        fail("s_axil_awready and s_axil_wready differ");
      fire_aw = s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
      fire_ar = s_axil_arvalid && s_axil_arready === 1'b1;
      fire_b = s_axil_bvalid !== 1'b0;
      fire_r = s_axil_rvalid !== 1'b0;
      b_resp = s_axil_bresp;
      r_resp = s_axil_rresp;
      r_data = s_axil_rdata;
      @(negedge clk);
      if (!rst_n)
        break;
      edges = edges + 1;
      if (fire_b) begin
        if (!b_wait || aw_wait)
          fail("write response without a write in flight");
        b_wait = 1'b0;
        bresp = b_resp;
      end
      if (fire_r) begin
        if (!r_wait || ar_wait)
          fail("read data without a read in flight");
        r_wait = 1'b0;
        rresp = r_resp;
        rdata = r_data;
      end
      if (fire_aw) begin
        aw_wait = 1'b0;
        aw_edge = ctl_edges;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (fire_ar) begin
        ar_wait = 1'b0;
        ar_edge = ctl_edges;
        s_axil_arvalid = 1'b0;
      end
      if (do_write && write_lag == edges) begin
        s_axil_awaddr = waddr;
        s_axil_wdata = wdata;
        s_axil_wstrb = wstrb;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (do_read && read_lag == edges) begin
        s_axil_araddr = raddr;
        s_axil_arvalid = 1'b1;
      end
      if (edges > 100) begin
        fail($sformatf("AXI4-Lite transfer timed out (write %h, read %h)", waddr, raddr));
        break;
      end
    end
    if (!rst_n) begin
      axi_lost = 1'b1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
    end
    else
      aligned_at = $realtime;
    if (do_write && !axi_lost && bresp !== OKAY && bresp !== SLVERR)
      fail($sformatf("write response %b to %h is neither OKAY nor SLVERR", bresp, waddr));
    if (do_read && !axi_lost && rresp !== OKAY && rresp !== SLVERR)
      fail($sformatf("read response %b from %h is neither OKAY nor SLVERR", rresp, raddr));
    answer_bresp = bresp;
    answer_rresp = rresp;
    answer_rdata = rdata;
    answer_aw_edge = aw_edge;
    answer_ar_edge = ar_edge;
    axi_request = 1'b0;
  end

  task automatic axi_write(input [15:0] address, input [31:0] data, input [3:0] strobe, output [1:0] resp);
    reg [1:0] rresp;
    reg [31:0] rdata;
    integer aw_edge;
    integer ar_edge;
    axi_access(1'b1, address, data, strobe, 0, 1'b0, 16'd0, 0, 1'b1, resp, rresp, rdata, aw_edge, ar_edge);
  endtask

  task automatic axi_read(input [15:0] address, output [31:0] data, output [1:0] resp);
    reg [1:0] bresp;
    integer aw_edge;
    integer ar_edge;
    axi_access(1'b0, 16'd0, 32'd0, 4'd0, 0, 1'b1, address, 0, 1'b1, bresp, resp, data, aw_edge, ar_edge);
  endtask

  task automatic write_ok(input [15:0] address, input [31:0] data);
    reg [1:0] resp;
    axi_write(address, data, 4'hF, resp);
    if (!axi_lost && resp !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, resp));
  endtask

  task automatic read_reg(input [15:0] address, output [31:0] data);
    reg [1:0] resp;
    axi_read(address, data, resp);
    if (!axi_lost && resp !== OKAY)
      fail($sformatf("read of %h answered %b", address, resp));
  endtask

  task automatic expect_reg(input [15:0] address, input [31:0] expected, input [31:0] mask);
    reg [31:0] data;
    read_reg(address, data);
    if (!axi_lost && (data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // irq is sampled two clk_ctl edges after the last access.
  task automatic expect_irq(input bit expected);
    idle_edges(2);
    @(negedge clk);
    while (!ctl_phase)
      @(negedge clk);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b", irq, expected));
    to_after_edge();
  endtask

  task automatic wait_not_busy();
    reg [31:0] status;
    integer polls;
    polls = 0;
    read_reg(ADDR_STATUS, status);
    while (status[0] && polls < 500) begin
      read_reg(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (status[0])
      fail("STATUS.busy stays high without a tile");
  endtask

  // WEIGHT LOAD
  task automatic stage_row(input [1:0] target, input [7:0] row, input [127:0] data);
    for (int k = 0; k < 4; k++)
      if (staged[32 * k +: 32] !== data[32 * k +: 32]) begin
        write_ok(ADDR_WDATA0 + 16'(4 * k), data[32 * k +: 32]);
        staged[32 * k +: 32] = data[32 * k +: 32];
      end
    if (staged_address !== {target, row}) begin
      write_ok(ADDR_WADDR, {22'd0, target, row});
      staged_address = {target, row};
    end
  endtask

  task automatic commit_row(input [1:0] target, input [7:0] row, input [127:0] data, output [1:0] resp);
    stage_row(target, row, data);
    axi_write(ADDR_WCOMMIT, rnd(), 4'hF, resp);
  endtask

  task automatic commit_ok(input [139:0] line);
    reg [1:0] resp;
    commit_row(line[137:136], line[135:128], line[127:0], resp);
    if (resp !== OKAY)
      fail($sformatf("commit of row %0d of target %0d answered %b", line[135:128], line[137:136], resp));
  endtask

  task automatic load_weights();
    for (int i = 0; i < weight_rows; i++)
      commit_ok(weight_mem[i]);
  endtask

  // Rows that no layer, copy or unload reads.
  task automatic stage_spare_row();
    if (rnd() % 2 != 0)
      stage_row(2'd0, 8'(rnd_range(153, 255)), {rnd(), rnd(), rnd(), rnd()});
    else
      stage_row(2'd2, 8'(rnd_range(128, 255)), {64'd0, rnd(), rnd()});
  endtask

  task automatic commit_spare(output [1:0] resp);
    stage_spare_row();
    axi_write(ADDR_WCOMMIT, rnd(), 4'hF, resp);
  endtask

  task automatic configure(input [31:0] control);
    write_ok(ADDR_DILATION, config_mem[0]);
    write_ok(ADDR_QSHIFT, config_mem[1]);
    write_ok(ADDR_CTRL, control);
  endtask

  task automatic bring_up(input string name, input [31:0] control);
    read_case(name);
    @(negedge clk);
    reset_pulse(20);
    load_weights();
    configure(control);
  endtask

  task automatic expect_reset_values(input bit skip_wdata3);
    expect_reg(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);
    expect_reg(ADDR_DILATION, 32'h5555_5555, 32'hFFFF_FFFF);
    expect_reg(ADDR_QSHIFT, 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++)
      if (k != 3 || !skip_wdata3)
        expect_reg(ADDR_WDATA0 + 16'(4 * k), 32'd0, 32'hFFFF_FFFF);
    expect_reg(ADDR_WADDR, 32'd0, 32'hFFFF_FFFF);
    expect_reg(ADDR_TILES, 32'd0, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, 32'h4E52_5801, 32'hFFFF_FFFF);
  endtask

  // STATUS reads around the last LLR beat of the last tile in flight. A read returns busy as
  // the ports left it four clk cycles before the edge that accepts it.
  task automatic expect_busy_fall(input integer position);
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] data;
    integer aw_edge;
    integer ar_edge;
    integer after;
    integer highs;
    integer lows;
    reg [31:0] seen [0:63];
    integer seen_edge [0:63];
    integer count;
    wait_sink(position - 3);
    count = 0;
    after = 0;
    while (after < 4 && count < 64) begin
      axi_access(1'b0, 16'd0, 32'd0, 4'd0, 0, 1'b1, ADDR_STATUS, 0, 1'b1, bresp, rresp, data, aw_edge, ar_edge);
      seen[count] = data;
      seen_edge[count] = edge_cycle[ar_edge % 1024];
      count = count + 1;
      if (snk_pos >= position)
        after = after + 1;
    end
    highs = 0;
    lows = 0;
    for (int n = 0; n < count; n++) begin
      if (seen[n][0] !== (seen_edge[n] < tile_end_cycle + 4))
        fail($sformatf("STATUS.busy read %b at cycle %0d, the last LLR beat was taken at cycle %0d", seen[n][0],
                       seen_edge[n], tile_end_cycle));
      if (seen[n][0])
        highs = highs + 1;
      else
        lows = lows + 1;
    end
    if (highs == 0 || lows == 0)
      fail("STATUS.busy not seen both high and low around the last LLR beat");
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    reg [31:0] status;
    integer tile_cycles;
    integer workload_cycles;
    watchdog = 700000;
    bring_up("workload", 32'h3);
    expect_irq(1'b0);
    start_sink(0, case_tiles * RES);
    start_source(0, case_tiles * BEATS);
    wait_source(10);
    expect_reg(ADDR_STATUS, BUSY, BUSY);
    for (int t = 0; t < case_tiles; t++) begin
      if (t == case_tiles - 1)
        expect_busy_fall(case_tiles * RES);
      while (tiles_taken <= t)
        @(posedge clk);
      wait_cycles(8);
      expect_reg(ADDR_TILES, t + 1, 32'hFFFF_FFFF);
      expect_reg(ADDR_STATUS, TILE_DONE, TILE_DONE | TLAST_EARLY | TLAST_MISSING | BANK_CONFLICT);
      expect_irq(1'b1);
      write_ok(ADDR_STATUS, TILE_DONE);
      expect_reg(ADDR_STATUS, 32'd0, TILE_DONE);
      expect_irq(1'b0);
    end
    wait_sink(case_tiles * RES);
    expect_reg(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF);
    tile_cycles = tile_last_cycle[0] - first_beat_cycle[0];
    workload_cycles = tile_last_cycle[case_tiles - 1] - first_beat_cycle[0];
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE workload_cycles %0d", workload_cycles);
    if (tile_cycles > TILE_LIMIT)
      fail($sformatf("a tile takes %0d cycles, more than %0d", tile_cycles, TILE_LIMIT));
    if (workload_cycles > SLOT_CYCLES)
      fail($sformatf("six tiles take %0d cycles, more than %0d", workload_cycles, SLOT_CYCLES));
  endtask

  // Releases a long LLR stall with tready held high. The full buffer gives exactly five beats in
  // consecutive cycles, and the next read returns only after a gap.
  task automatic expect_llr_burst();
    integer saved;
    integer last;
    integer burst;
    integer gap;
    saved = snk_ready;
    snk_ready = 1000;
    snk_hold = 1'b0;
    last = snk_pos;
    burst = 0;
    gap = 0;
    for (int n = 0; n < 100 && gap < 2; n++) begin
      @(posedge clk);
      if (snk_pos > last)
        burst = burst + 1;
      else if (burst > 0)
        gap = gap + 1;
      last = snk_pos;
    end
    if (burst != 5 || gap != 2)
      fail($sformatf("%0d LLR beats in a row after a long stall, expected 5", burst));
    snk_ready = saved;
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    watchdog = 600000;
    bring_up("workload", 32'h1);
    src_gap = rnd_range(150, 500);
    snk_ready = rnd_range(500, 900);
    start_sink(0, 2 * RES);
    start_source(0, 2 * BEATS);

    // pause of the samples in the first load
    wait_source(rnd_range(50, 700));
    src_hold = 1'b1;
    wait_cycles(rnd_range(500, 5000));
    src_hold = 1'b0;

    // LLR stall until the next tile's load has finished
    wait_sink(rnd_range(1, 300));
    snk_hold = 1'b1;
    wait_source(2 * BEATS);
    wait_cycles(3000);
    snk_hold = 1'b0;

    // more long stalls in both unloads
    wait_sink(rnd_range(600, 1500));
    snk_hold = 1'b1;
    wait_cycles(rnd_range(2000, 10000));
    expect_llr_burst();
    wait_sink(RES + rnd_range(0, 800));
    snk_hold = 1'b1;
    wait_cycles(rnd_range(5000, 10000));
    snk_hold = 1'b0;
    wait_sink(RES + rnd_range(900, 1600));
    snk_ready = 50;
    wait_cycles(rnd_range(500, 3000));
    snk_ready = 1000;
    wait_sink(2 * RES);
    wait_cycles(8);
    expect_reg(ADDR_TILES, 32'd2, 32'hFFFF_FFFF);
  endtask

  // TEST: COMMIT
  task automatic test_commit();
    reg [1:0] resp;
    reg [1:0] second;
    reg [1:0] rresp;
    reg [31:0] rdata;
    reg [31:0] value;
    integer first_b;
    integer second_aw;
    integer ar_edge;
    watchdog = 300000;
    bring_up("workload", 32'h0);

    // target 3 is always refused
    commit_row(2'd3, 8'(rnd()), {rnd(), rnd(), rnd(), rnd()}, resp);
    if (resp !== SLVERR)
      fail("commit to target 3 not refused");

    // No second commit or other write is accepted before the first commit's response, and a read
    // is served meanwhile.
    for (int kind = 0; kind < 2; kind++) begin
      stage_spare_row();
      value = rnd();
      to_after_edge();
      fork
        begin
          axi_access(1'b1, ADDR_WCOMMIT, 32'd0, 4'hF, 0, kind == 1, ADDR_WADDR, 2, 1'b0, resp, rresp, rdata,
                     first_b, ar_edge);
          first_b = ctl_edges;
        end
        begin
          @(negedge clk);
          while (!edge_now || s_axil_awvalid)
            @(negedge clk);
          s_axil_awaddr = kind == 0 ? ADDR_WCOMMIT : ADDR_WDATA0;
          s_axil_wdata = value;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          second_aw = -1;
          while (second_aw < 0) begin
            @(negedge clk);
            while (!ctl_phase)
              @(negedge clk);
            if (s_axil_awready && s_axil_wready)
              second_aw = ctl_edges + 1;
            @(negedge clk);
          end
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          while (!s_axil_bvalid || !ctl_phase)
            @(negedge clk);
          second = s_axil_bresp;
          @(negedge clk);
        end
      join
      aligned_at = -1.0;
      if (resp !== OKAY || second !== OKAY)
        fail($sformatf("commit and a write behind it answered %b and %b", resp, second));
      if (second_aw <= first_b)
        fail("write accepted before the waiting commit's response");
      if (kind == 1) begin
        staged[31:0] = value;
        if (rresp !== OKAY || rdata !== {22'd0, staged_address} || ar_edge >= first_b)
          fail($sformatf("read during a commit answered %b with %h at edge %0d, the commit at %0d", rresp, rdata,
                         ar_edge, first_b));
        expect_reg(ADDR_WDATA0, value, 32'hFFFF_FFFF);
      end
    end

    // around enable and disable
    for (int d = 0; d < 6; d++) begin
      stage_spare_row();
      write_ok(ADDR_CTRL, 32'h1);
      idle_edges(d);
      axi_write(ADDR_WCOMMIT, 32'd0, 4'hF, resp);
      if (resp !== SLVERR)
        fail($sformatf("commit %0d clk_ctl edges after enable answered %b", d, resp));
      wait_not_busy();
      stage_spare_row();
      write_ok(ADDR_CTRL, 32'h0);
      idle_edges(d);
      axi_write(ADDR_WCOMMIT, 32'd0, 4'hF, resp);
      if (resp !== OKAY)
        fail($sformatf("commit %0d clk_ctl edges after disable answered %b", d, resp));
    end

    // the first beat waits while the engine is disabled
    stage_spare_row();
    to_after_edge();
    fork
      axi_write(ADDR_WCOMMIT, 32'd0, 4'hF, resp);
      start_source(BEATS - 1, BEATS);
    join
    if (resp !== OKAY)
      fail("commit with a first beat waiting and the engine disabled not taken");
    for (int o = 0; o < 6; o++) begin
      repeat (o) @(negedge clk);
      commit_spare(resp);
      if (resp !== OKAY)
        fail("commit with a first beat waiting and the engine disabled not taken");
    end
    wait_cycles(200);
    if (src_pos != BEATS - 1)
      fail("first beat of a tile taken with the engine disabled");
    write_ok(ADDR_CTRL, 32'h1);
    wait_source(BEATS);

    // Commits around single-beat tiles (tlast early) with the engine enabled. The head sees a commit
    // two clk cycles after the clk_ctl edge that takes it and decides it in that cycle, and
    // s_axis_tready for a first beat stays low in the next one. Enable is cleared and set again
    // first, so that tready alternates in the phase that would have it high in that cycle.
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_CTRL, 32'h1);
    for (int o = -6; o <= 6; o++) begin
      stage_spare_row();
      to_after_edge();
      if (o < 0) begin
        start_source(BEATS - 1, BEATS);
        repeat (-o) @(negedge clk);
        axi_access(1'b1, ADDR_WCOMMIT, 32'd0, 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, resp, rresp, rdata, first_b, ar_edge);
      end
      else
        fork
          axi_access(1'b1, ADDR_WCOMMIT, 32'd0, 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, resp, rresp, rdata, first_b, ar_edge);
          begin
            repeat (o) @(negedge clk);
            start_source(BEATS - 1, BEATS);
          end
        join
      if (resp !== SLVERR)
        fail($sformatf("commit at offset %0d from a first beat with the engine enabled answered %b", o, resp));
      if (ready_before[(edge_cycle[first_b % 1024] + 4) % 1024])
        fail($sformatf("s_axis_tready high for a first beat at cycle %0d, a commit was decided in the cycle before",
                       edge_cycle[first_b % 1024] + 4));
      wait_source(BEATS);
    end
    expect_reg(ADDR_STATUS, TLAST_EARLY, ~BUSY);
    write_ok(ADDR_STATUS, TLAST_EARLY);
    expect_reg(ADDR_TILES, 32'd0, 32'hFFFF_FFFF);

    // disable in the middle of a load: the tile completes, commits wait for its end
    start_sink(0, RES);
    start_source(0, BEATS);
    wait_source(rnd_range(100, 600));
    write_ok(ADDR_CTRL, 32'h0);
    commit_spare(resp);
    if (resp !== SLVERR)
      fail("commit taken during a load");
    wait_source(BEATS);
    start_source(BEATS, 2 * BEATS);
    wait_cycles(2000);
    commit_spare(resp);
    if (resp !== SLVERR)
      fail("commit taken during the layers");
    wait_sink(rnd_range(10, 1600));
    commit_spare(resp);
    if (resp !== SLVERR)
      fail("commit taken during an unload");
    wait_sink(RES);
    wait_cycles(20);
    commit_spare(resp);
    if (resp !== OKAY)
      fail("commit refused after the tile completed with the engine disabled");
    if (src_pos != BEATS)
      fail("first beat of the next tile taken with the engine disabled");
    expect_reg(ADDR_TILES, 32'd1, 32'hFFFF_FFFF);

    // the waiting beat is taken once the engine is enabled again
    write_ok(ADDR_CTRL, 32'h1);
    wait_source(BEATS + 1);
  endtask

  // TEST: UPDATE
  task automatic test_update();
    integer rows;
    watchdog = 500000;
    bring_up("update", 32'h1);
    $readmemh("tests/cases/update/weights_b.hex", update_mem);
    $readmemh("tests/cases/update/counts_b.hex", update_count_mem);
    rows = update_count_mem[0];
    if (rows == 0 || rows > 64)
      fail("set B of the update case missing");

    // tile 0 with set A
    start_sink(0, RES);
    start_source(0, BEATS);
    wait_sink(RES);
    write_ok(ADDR_CTRL, 32'h0);

    // set B, with the first beat of tile 1 already offered
    wait_cycles(20);
    start_source(BEATS, 2 * BEATS);
    for (int i = 0; i < rows; i++)
      commit_ok(update_mem[i]);
    if (src_pos != BEATS)
      fail("first beat of tile 1 taken with the engine disabled");

    // tile 1 with set B
    start_sink(RES, 2 * RES);
    write_ok(ADDR_CTRL, 32'h1);
    wait_sink(2 * RES);
    wait_cycles(8);
    expect_reg(ADDR_TILES, 32'd2, 32'hFFFF_FFFF);
  endtask

  // TEST: CONFLICTS
  // Requests that meet on one register or on the weight SRAMs, and control writes in mid-tile.
  task automatic test_conflicts();
    reg [1:0] resp;
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] data;
    reg [31:0] wrong_dilation;
    reg [31:0] wrong_shift;
    integer aw_edge;
    integer ar_edge;
    integer clear_cycle;
    integer event_cycle;
    integer early_clears;
    integer edge_clears;
    integer late_clears;
    integer first_taken;
    integer last_taken;
    integer read_cycle;
    integer before_reads;
    integer during_reads;
    integer after_reads;
    watchdog = 400000;
    read_case("workload");
    @(negedge clk);
    reset_pulse(RESET_MIN);
    load_weights();
    wrong_dilation = ~config_mem[0];
    wrong_shift = (config_mem[1] + 32'h0101) & 32'h0F0F;

    // a commit while the weight copy runs is refused, even with the engine disabled again
    stage_row(weight_mem[0][137:136], weight_mem[0][135:128], ~weight_mem[0][127:0]);
    write_ok(ADDR_CTRL, 32'h1);
    write_ok(ADDR_CTRL, 32'h0);
    axi_write(ADDR_WCOMMIT, 32'd0, 4'hF, resp);
    if (resp !== SLVERR)
      fail($sformatf("commit during the weight copy answered %b", resp));
    wait_not_busy();

    // DILATION is read at each layer start, so a write in the load counts for the whole tile
    write_ok(ADDR_DILATION, wrong_dilation);
    write_ok(ADDR_QSHIFT, config_mem[1]);
    write_ok(ADDR_CTRL, 32'h3);
    src_gap = 200;
    snk_ready = 700;
    start_sink(0, 2 * RES);
    start_source(0, 2 * BEATS);
    wait_source(rnd_range(50, 700));
    write_ok(ADDR_DILATION, config_mem[0]);

    // CTRL writes in the layers: the tile completes whatever enable does
    wait_source(BEATS);
    for (int n = 0; n < 8; n++) begin
      wait_cycles(rnd_range(500, 6000));
      write_ok(ADDR_CTRL, rnd() & 32'h3);
    end
    write_ok(ADDR_CTRL, 32'h3);

    // DILATION written in the unload of tile 0, with the load of tile 1 held back
    wait_sink(rnd_range(1, 100));
    src_hold = 1'b1;
    if (src_pos >= 2 * BEATS - 1)
      fail("load of tile 1 complete before the unload of tile 0, so the case is not reached");
    write_ok(ADDR_DILATION, wrong_dilation);
    for (int n = 0; n < 4; n++) begin
      wait_cycles(rnd_range(200, 1500));
      write_ok(ADDR_CTRL, rnd() & 32'h3);
    end
    write_ok(ADDR_CTRL, 32'h3);
    wait_sink(RES);
    write_ok(ADDR_DILATION, config_mem[0]);
    write_ok(ADDR_STATUS, TILE_DONE);
    src_hold = 1'b0;

    // QSHIFT is taken when a beat is quantized, so a write after the last beat leaves the tile alone
    wait_source(2 * BEATS);
    write_ok(ADDR_QSHIFT, wrong_shift);
    wait_sink(2 * RES);
    write_ok(ADDR_QSHIFT, config_mem[1]);
    wait_cycles(8);

    // tile_done, and irq with it, lands on the first clk_ctl edge three clk cycles after the last beat
    if (irq_rise_cycle != edge_at_or_after(tile_end_cycle + 3))
      fail($sformatf("irq rose after cycle %0d, the last LLR beat was taken at cycle %0d", irq_rise_cycle,
                     tile_end_cycle));
    expect_reg(ADDR_TILES, 32'd2, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, TILE_DONE, 32'hFFFF_FFFF);
    write_ok(ADDR_STATUS, TILE_DONE);

    // A write of 1 and a new event on one edge leave the bit set, and a read on that edge
    // returns it clear. The event lands on the first clk_ctl edge four clk cycles after the beat.
    early_clears = 0;
    edge_clears = 0;
    late_clears = 0;
    for (int d = 0; d < 12; d++) begin
      to_after_edge();
      start_source(BEATS - 1, BEATS);
      repeat (d) @(negedge clk);
      axi_access(1'b1, ADDR_STATUS, TLAST_EARLY, 4'hF, 0, 1'b1, ADDR_STATUS, 0, 1'b0,
                 bresp, rresp, data, aw_edge, ar_edge);
      wait_source(BEATS);
      wait_cycles(12);
      clear_cycle = edge_cycle[aw_edge % 1024];
      event_cycle = edge_at_or_after(beat_cycle + 4);
      if (aw_edge != ar_edge)
        fail("STATUS clear and read not accepted on one edge");
      if (clear_cycle < event_cycle)
        early_clears = early_clears + 1;
      else if (clear_cycle == event_cycle)
        edge_clears = edge_clears + 1;
      else
        late_clears = late_clears + 1;
      if (((data & TLAST_EARLY) != 0) !== (clear_cycle > event_cycle))
        fail($sformatf("STATUS read at cycle %0d returned %h, tlast_early set at cycle %0d", clear_cycle,
                       data, event_cycle));
      expect_reg(ADDR_STATUS, clear_cycle <= event_cycle ? TLAST_EARLY : 32'd0, ~BUSY);
      write_ok(ADDR_STATUS, TLAST_EARLY);
      expect_reg(ADDR_STATUS, 32'd0, ~BUSY);
    end
    if (early_clears == 0 || edge_clears == 0 || late_clears == 0)
      fail($sformatf("STATUS clears before, on and after the event: %0d, %0d, %0d", early_clears, edge_clears,
                     late_clears));

    // STATUS.busy read at every offset from a two-beat tile, whose second beat ends it early
    before_reads = 0;
    during_reads = 0;
    after_reads = 0;
    for (int d = 0; d < 16; d++) begin
      to_after_edge();
      fork
        begin
          start_source(BEATS - 2, BEATS);
          wait_source(BEATS - 1);
          first_taken = beat_cycle;
          wait_source(BEATS);
          last_taken = beat_cycle;
        end
        begin
          repeat (d) @(negedge clk);
          axi_access(1'b0, 16'd0, 32'd0, 4'd0, 0, 1'b1, ADDR_STATUS, 0, 1'b0, bresp, rresp, data, aw_edge, ar_edge);
        end
      join
      read_cycle = edge_cycle[ar_edge % 1024];
      if (read_cycle < first_taken + 4)
        before_reads = before_reads + 1;
      else if (read_cycle < last_taken + 4)
        during_reads = during_reads + 1;
      else
        after_reads = after_reads + 1;
      if (data[0] !== (read_cycle >= first_taken + 4 && read_cycle < last_taken + 4))
        fail($sformatf("STATUS.busy read %b at cycle %0d, the tile's beats taken at cycles %0d and %0d", data[0],
                       read_cycle, first_taken, last_taken));
      wait_cycles(12);
      write_ok(ADDR_STATUS, TLAST_EARLY);
    end
    if (before_reads == 0 || during_reads == 0 || after_reads == 0)
      fail($sformatf("STATUS.busy read before, in and after a tile: %0d, %0d, %0d", before_reads, during_reads,
                     after_reads));
    expect_reg(ADDR_TILES, 32'd2, 32'hFFFF_FFFF);
  endtask

  // TEST: ONE CASE, EVERY LLR CHECKED
  task automatic test_case(input string name);
    watchdog = 300000;
    bring_up(name, 32'h1);
    src_gap = 100;
    snk_ready = 800;
    start_sink(0, case_tiles * RES);
    start_source(0, case_tiles * BEATS);
    wait_sink(case_tiles * RES);
    wait_cycles(8);
    expect_reg(ADDR_TILES, case_tiles, 32'hFFFF_FFFF);
  endtask

  // TEST: RESET
  // Random register state, then a reset at the given offset from an AXI4-Lite transfer. After the
  // release an access and the first beat of a tile are offered at once.
  task automatic reset_during_access(input integer offset, input bit is_read, input bit with_tile);
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] rdata;
    reg [31:0] probe;
    integer aw_edge;
    integer ar_edge;
    reg [15:0] address;

    // random state
    write_ok(ADDR_DILATION, rnd());
    write_ok(ADDR_QSHIFT, rnd());
    stage_spare_row();
    if (rnd() % 2 != 0)
      write_ok(ADDR_WADDR, {22'd0, 2'd3, 8'(rnd())});
    if (with_tile) begin
      src_stop = 1;
      write_ok(ADDR_CTRL, 32'h3);
      wait_source(1);
      start_source(BEATS - 1, BEATS);
      wait_source(BEATS);
      start_source(0, BEATS);
      wait_source(rnd_range(0, 20));
    end
    else begin
      write_ok(ADDR_CTRL, rnd() & 32'h2);
      start_source(0, BEATS);
    end
    address = 16'(4 * rnd_range(0, 11));
    if (address == ADDR_CTRL)
      address = ADDR_WCOMMIT;
    probe = rnd();

    // the interrupted transfer
    to_after_edge();
    fork
      if (is_read)
        axi_access(1'b0, 16'd0, 32'd0, 4'd0, 0, 1'b1, address, 0, 1'b0, bresp, rresp, rdata, aw_edge, ar_edge);
      else
        axi_access(1'b1, address, rnd(), 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, bresp, rresp, rdata, aw_edge, ar_edge);
      begin
        repeat (offset) @(negedge clk);
        assert_reset();
        repeat (RESET_MIN) @(negedge clk);
        start_source(0, BEATS);
        release_reset();
        if (offset % 2 != 0)
          axi_access(1'b0, 16'd0, 32'd0, 4'd0, 0, 1'b1, offset % 4 == 1 ? ADDR_ID : ADDR_STATUS, 0, 1'b0,
                     bresp, rresp, rdata, aw_edge, ar_edge);
        else
          axi_access(1'b1, ADDR_WDATA0 + 16'd12, probe, 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, bresp, rresp, rdata,
                     aw_edge, ar_edge);
      end
    join
    if (offset % 2 != 0 && (rresp !== OKAY || rdata !== (offset % 4 == 1 ? 32'h4E52_5801 : 32'd0)))
      fail($sformatf("first read after reset returned %h (%b)", rdata, rresp));
    if (offset % 2 == 0 && bresp !== OKAY)
      fail($sformatf("first write after reset answered %b", bresp));
    expect_reset_values(offset % 2 == 0);
    if (offset % 2 == 0)
      expect_reg(ADDR_WDATA0 + 16'd12, probe, 32'hFFFF_FFFF);
    if (src_pos != 0)
      fail("first beat taken after reset with the engine disabled");
    expect_irq(1'b0);
  endtask

  task automatic reset_in_tile(input integer position);
    snk_hold = 1'b1;
    @(negedge clk);
    assert_reset();
    repeat (RESET_MIN) @(negedge clk);
    start_source(0, BEATS);
    start_sink(0, 0);
    snk_hold = 1'b0;
    release_reset();
    expect_reset_values(1'b0);
    wait_cycles(200);
    if (src_pos != 0)
      fail("first beat taken after reset with the engine disabled");
  endtask

  // Reset with both streams and an AXI4-Lite transfer in flight. After the release a write and a
  // read, the first beat of a tile and LLR ready are offered at once.
  task automatic reset_in_traffic();
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] rdata;
    reg [31:0] probe;
    integer aw_edge;
    integer ar_edge;
    reg [15:0] address;
    address = 16'(4 * rnd_range(1, 11));
    probe = rnd();
    src_gap = rnd_range(0, 300);
    snk_ready = rnd_range(300, 1000);
    to_after_edge();
    fork
      if (rnd() % 2 != 0)
        axi_access(1'b0, 16'd0, 32'd0, 4'd0, 0, 1'b1, address, 0, 1'b0, bresp, rresp, rdata, aw_edge, ar_edge);
      else
        axi_access(1'b1, address, rnd(), 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, bresp, rresp, rdata, aw_edge, ar_edge);
      begin
        repeat (rnd_range(0, 12)) @(negedge clk);
        assert_reset();
        repeat (RESET_MIN) @(negedge clk);
        start_source(0, BEATS);
        start_sink(0, 0);
        release_reset();
        axi_access(1'b1, ADDR_WDATA0 + 16'd12, probe, 4'hF, 0, 1'b1, ADDR_ID, 0, 1'b0, bresp, rresp, rdata,
                   aw_edge, ar_edge);
      end
    join
    if (bresp !== OKAY || rresp !== OKAY || rdata !== 32'h4E52_5801)
      fail($sformatf("write and read in the first cycle after reset answered %b, %b, %h", bresp, rresp, rdata));
    expect_first_access(aw_edge, ar_edge);
    expect_reset_values(1'b1);
    expect_reg(ADDR_WDATA0 + 16'd12, probe, 32'hFFFF_FFFF);
    wait_cycles(200);
    if (src_pos != 0)
      fail("first beat taken after reset with the engine disabled");
    src_gap = 0;
    snk_ready = 1000;
  endtask

  task automatic test_reset();
    watchdog = 500000;
    bring_up("workload", 32'h0);
    for (int offset = 0; offset < 16; offset++)
      reset_during_access(offset, 1'b0, offset % 4 == 3);
    for (int offset = 0; offset < 16; offset++)
      reset_during_access(offset, 1'b1, offset % 4 == 1);

    // in a load
    configure(32'h1);
    start_source(0, 2 * BEATS);
    wait_source(rnd_range(1, 800));
    reset_in_traffic();

    // in the layers
    configure(32'h1);
    start_sink(0, RES);
    start_source(0, 2 * BEATS);
    wait_source(BEATS);
    wait_cycles(rnd_range(1000, 20000));
    reset_in_traffic();

    // in an unload, with the next load running
    configure(32'h1);
    start_sink(0, RES);
    start_source(0, 2 * BEATS);
    wait_sink(rnd_range(1, 1600));
    reset_in_traffic();

    // the copy after reset: the head holds other weights, the SRAM the right ones
    for (int i = 0; i < weight_rows; i++)
      if (weight_mem[i][137:136] == 2'd0 && weight_mem[i][135:128] >= 8'd128)
        commit_ok({weight_mem[i][139:128], rnd(), rnd(), rnd(), rnd()});
    write_ok(ADDR_CTRL, 32'h1);
    wait_source(rnd_range(1, 400));
    reset_in_tile(0);
    for (int i = 0; i < weight_rows; i++)
      if (weight_mem[i][137:136] == 2'd0 && weight_mem[i][135:128] >= 8'd128)
        commit_ok(weight_mem[i]);
    reset_in_tile(0);

    // a whole tile afterwards
    configure(32'h1);
    start_sink(0, RES);
    wait_sink(RES);
    wait_cycles(8);
    expect_reg(ADDR_TILES, 32'd1, 32'hFFFF_FFFF);

    // alone, in an idle engine with every register away from its reset value and irq high
    write_ok(ADDR_DILATION, rnd() | 32'h1);
    write_ok(ADDR_QSHIFT, rnd() | 32'h1);
    stage_row(2'd2, 8'(rnd_range(128, 255)), {rnd() | 32'h1, rnd() | 32'h1, rnd() | 32'h1, rnd() | 32'h1});
    write_ok(ADDR_CTRL, 32'h3);
    start_source(BEATS - 1, BEATS);
    wait_source(BEATS);
    wait_cycles(20);
    expect_reg(ADDR_STATUS, TILE_DONE | TLAST_EARLY, 32'hFFFF_FFFF);
    expect_irq(1'b1);
    @(negedge clk);
    reset_pulse(RESET_MIN);
    expect_reset_values(1'b0);
    expect_irq(1'b0);
    wait_cycles(100);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail("a stream port is ready or valid after a reset with the engine disabled");
  endtask

  // TEST: POWER-UP AND RESETS ACROSS CLK AND CLK_CTL
  // rst_n is low from time zero. The run's plusargs ask Verilator for a random start state, and
  // every reset here is exactly the minimum length.
  task automatic test_powerup();
    reg [1:0] resp;
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] rdata;
    reg [31:0] probe;
    reg [7:0] row;
    integer aw_edge;
    integer ar_edge;
    watchdog = 300000;
    read_case("workload");

    // power-up, with a write, a read, a first beat and LLR ready offered in the first cycle after it
    probe = rnd();
    start_source(0, BEATS);
    start_sink(0, 0);
    repeat (RESET_MIN) @(negedge clk);
    release_reset();
    axi_access(1'b1, ADDR_WDATA0 + 16'd12, probe, 4'hF, 0, 1'b1, ADDR_ID, 0, 1'b0, bresp, rresp, rdata,
               aw_edge, ar_edge);
    if (bresp !== OKAY || rresp !== OKAY || rdata !== 32'h4E52_5801)
      fail($sformatf("write and read in the first cycle after power-up answered %b, %b, %h", bresp, rresp, rdata));
    expect_first_access(aw_edge, ar_edge);
    expect_reset_values(1'b1);
    expect_reg(ADDR_WDATA0 + 16'd12, probe, 32'hFFFF_FFFF);
    wait_cycles(100);
    if (src_pos != 0)
      fail("first beat taken after power-up with the engine disabled");
    start_source(0, 0);
    load_weights();

    // in each cycle of a weight commit, whose handshake crosses from clk_ctl to clk and back
    for (int offset = 0; offset < 28; offset++) begin
      stage_spare_row();
      row = 8'(160 + offset);
      to_after_edge();
      fork
        axi_access(1'b1, ADDR_WCOMMIT, 32'd0, 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, bresp, rresp, rdata, aw_edge, ar_edge);
        begin
          repeat (offset) @(negedge clk);
          reset_pulse(RESET_MIN);
          axi_access(1'b1, ADDR_WADDR, {22'd0, 2'd2, row}, 4'hF, 0, 1'b1, ADDR_STATUS, 0, 1'b0, bresp, rresp,
                     rdata, aw_edge, ar_edge);
        end
      join
      if (bresp !== OKAY || rresp !== OKAY || rdata !== 32'd0)
        fail($sformatf("access after a reset in a commit answered %b, %b, STATUS %h", bresp, rresp, rdata));
      staged_address = {2'd2, row};
      axi_write(ADDR_WCOMMIT, 32'd0, 4'hF, resp);
      if (resp !== OKAY)
        fail($sformatf("commit after a reset %0d cycles into a commit answered %b", offset, resp));
    end

    // in each cycle between a framing error and its STATUS bit
    for (int offset = 0; offset < 10; offset++) begin
      write_ok(ADDR_CTRL, 32'h3);
      wait_not_busy();
      start_source(BEATS - 1, BEATS);
      wait_source(BEATS);
      repeat (offset) @(negedge clk);
      reset_pulse(RESET_MIN);
      read_reg(ADDR_STATUS, rdata);
      if (rdata !== 32'd0)
        fail($sformatf("STATUS reads %h after a reset %0d cycles after a framing error", rdata, offset));
      expect_irq(1'b0);
    end

    // in each cycle after a write that enables the engine
    start_source(0, BEATS);
    for (int offset = 0; offset < 12; offset++) begin
      to_after_edge();
      fork
        axi_access(1'b1, ADDR_CTRL, 32'h1, 4'hF, 0, 1'b0, 16'd0, 0, 1'b0, bresp, rresp, rdata, aw_edge, ar_edge);
        begin
          repeat (offset) @(negedge clk);
          reset_pulse(RESET_MIN);
        end
      join
      wait_cycles(60);
      expect_reg(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
      if (src_pos != 0)
        fail($sformatf("first beat taken after a reset %0d cycles after an enable", offset));
    end

    // a whole tile from here
    configure(32'h1);
    start_sink(0, RES);
    wait_sink(RES);
    wait_cycles(8);
    expect_reg(ADDR_TILES, 32'd1, 32'hFFFF_FFFF);
  endtask

  // TEST: FRAMING
  task automatic test_framing();
    watchdog = 400000;
    bring_up("workload", 32'h1);
    start_sink(0, 0);

    // a sender that joins in the middle of a tile: tlast early
    start_source(BEATS - 300, BEATS);
    wait_source(BEATS);
    wait_cycles(200);
    expect_reg(ADDR_STATUS, TLAST_EARLY, TLAST_EARLY | TLAST_MISSING | TILE_DONE | BANK_CONFLICT);
    expect_irq(1'b0);
    write_ok(ADDR_CTRL, 32'h3);
    expect_irq(1'b1);
    write_ok(ADDR_STATUS, TLAST_EARLY);
    expect_reg(ADDR_STATUS, 32'd0, TLAST_EARLY | TLAST_MISSING | TILE_DONE);
    expect_irq(1'b0);

    // a tile of one beat
    start_source(BEATS - 1, BEATS);
    wait_source(BEATS);
    wait_cycles(50);
    expect_reg(ADDR_STATUS, TLAST_EARLY, TLAST_EARLY | TLAST_MISSING | TILE_DONE);
    write_ok(ADDR_STATUS, TLAST_EARLY);

    // a sender that restarts a tile: tlast missing, dropped up to its tlast
    start_source(0, rnd_range(100, 700));
    wait_source(src_stop);
    start_source(0, BEATS);
    wait_source(BEATS);
    wait_cycles(200);
    expect_reg(ADDR_STATUS, TLAST_MISSING, TLAST_EARLY | TLAST_MISSING | TILE_DONE | BANK_CONFLICT);
    expect_irq(1'b1);
    write_ok(ADDR_STATUS, TLAST_MISSING);
    expect_irq(1'b0);
    expect_reg(ADDR_TILES, 32'd0, 32'hFFFF_FFFF);

    // the next aligned tile
    start_sink(RES, 2 * RES);
    start_source(BEATS, 2 * BEATS);
    wait_sink(2 * RES);
    wait_cycles(8);
    expect_reg(ADDR_STATUS, TILE_DONE, 32'hFFFF_FFFF);
    expect_reg(ADDR_TILES, 32'd1, 32'hFFFF_FFFF);
    write_ok(ADDR_STATUS, TILE_DONE);

    // A tile ended early after the engine is disabled. The next tile's first beat is offered at
    // once and waits for enable.
    start_source(3 * BEATS - 100, 3 * BEATS + 1);
    wait_source(3 * BEATS - 90);
    write_ok(ADDR_CTRL, 32'h0);
    wait_source(3 * BEATS);
    wait_cycles(200);
    if (src_pos != 3 * BEATS)
      fail("first beat of a tile taken with the engine disabled, after a tile that ended early");
    expect_reg(ADDR_STATUS, TLAST_EARLY, TLAST_EARLY | TLAST_MISSING | TILE_DONE);
    write_ok(ADDR_STATUS, TLAST_EARLY);
  endtask

  // TEST: REGISTERS
  reg [31:0] model [0:11];                // expected register contents, by word address

  task automatic expect_model();
    for (int w = 0; w < 12; w++)
      if (w != 9)
        expect_reg(16'(4 * w), model[w], w == 1 ? ~BUSY : 32'hFFFF_FFFF);
  endtask

  task automatic test_registers();
    reg [1:0] resp;
    reg [1:0] bresp;
    reg [1:0] rresp;
    reg [31:0] data;
    reg [31:0] old;
    reg [31:0] value;
    reg [15:0] address;
    integer aw_edge;
    integer ar_edge;
    integer same;
    reg [31:0] masks [0:11];
    watchdog = 200000;
    read_case("workload");
    @(negedge clk);
    reset_pulse(RESET_MIN);
    masks[0] = 32'h3;
    masks[1] = 32'h0;
    masks[2] = 32'hFFFF_FFFF;
    masks[3] = 32'h0F0F;
    for (int w = 4; w < 8; w++)
      masks[w] = 32'hFFFF_FFFF;
    masks[8] = 32'h3FF;
    masks[9] = 32'h0;
    masks[10] = 32'h0;
    masks[11] = 32'h0;
    for (int w = 0; w < 12; w++)
      model[w] = 32'd0;
    model[2] = 32'h5555_5555;
    model[11] = 32'h4E52_5801;

    // reset values
    expect_model();
    expect_irq(1'b0);

    // read and write of every register
    for (int n = 0; n < 6; n++)
      for (int w = 0; w < 12; w++)
        if (masks[w] != 0) begin
          value = n == 0 ? 32'hFFFF_FFFF : n == 1 ? 32'd0 : rnd();
          if (w == 0)
            value = value & 32'hFFFF_FFFE;
          write_ok(16'(4 * w), value);
          model[w] = value & masks[w];
          expect_reg(16'(4 * w), model[w], 32'hFFFF_FFFF);
        end
    expect_model();

    // read-only registers ignore writes
    axi_write(ADDR_TILES, 32'hFFFF_FFFF, 4'hF, resp);
    axi_write(ADDR_ID, 32'h0, 4'hF, resp);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    expect_model();

    // unmapped addresses
    for (int n = 0; n < 24; n++) begin
      case (n)
        0: address = 16'h0030;
        1: address = 16'h0034;
        2: address = 16'h0038;
        3: address = 16'h003C;
        4: address = 16'h0040;
        5: address = 16'h0080;
        6: address = 16'h0100;
        7: address = 16'h1000;
        8: address = 16'h1008;
        9: address = 16'h8000;
        10: address = 16'h8010;
        11: address = 16'hFFFC;
        12: address = 16'h0200;
        13: address = 16'h4020;
        default: address = 16'(4 * rnd_range(12, 16383));
      endcase
      axi_read(address, data, resp);
      if (resp !== SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped address %h returned %h (%b)", address, data, resp));
      axi_write(address, rnd(), 4'hF, resp);
      if (resp !== SLVERR)
        fail($sformatf("write to unmapped address %h answered %b", address, resp));
    end
    expect_model();

    // partial strobes
    for (int s = 0; s < 15; s++)
      for (int w = 0; w < 9; w++)
        if (masks[w] != 0 && (w != 0 || s % 5 == 0)) begin
          axi_write(16'(4 * w), rnd() & (w == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF), 4'(s), resp);
          if (resp !== SLVERR)
            fail($sformatf("write to %h with strobe %b answered %b", 4 * w, s, resp));
        end
    axi_write(ADDR_WCOMMIT, 32'd0, 4'h7, resp);
    if (resp !== SLVERR)
      fail("commit with a partial strobe answered OKAY");
    expect_model();

    // sticky bits, W1C and irq
    write_ok(ADDR_CTRL, 32'h1);
    model[0] = 32'h1;
    wait_not_busy();
    start_source(BEATS - 1, BEATS);
    wait_source(BEATS);
    wait_cycles(50);
    expect_reg(ADDR_STATUS, TLAST_EARLY, ~BUSY);
    expect_irq(1'b0);
    write_ok(ADDR_STATUS, ~TLAST_EARLY);
    expect_reg(ADDR_STATUS, TLAST_EARLY, ~BUSY);
    write_ok(ADDR_CTRL, 32'h3);
    model[0] = 32'h3;
    expect_irq(1'b1);
    write_ok(ADDR_CTRL, 32'h1);
    expect_irq(1'b0);
    write_ok(ADDR_CTRL, 32'h3);
    expect_irq(1'b1);
    write_ok(ADDR_STATUS, TLAST_EARLY);
    expect_reg(ADDR_STATUS, 32'd0, ~BUSY);
    expect_irq(1'b0);
    expect_reg(ADDR_TILES, 32'd0, 32'hFFFF_FFFF);

    // a read and a write of one register on one edge return the old value
    same = 0;
    for (int lag = -3; lag <= 3; lag++) begin
      old = model[6];
      value = rnd();
      axi_access(1'b1, ADDR_WDATA0 + 16'd8, value, 4'hF, lag < 0 ? -lag : 0, 1'b1, ADDR_WDATA0 + 16'd8,
                 lag > 0 ? lag : 0, 1'b1, bresp, rresp, data, aw_edge, ar_edge);
      model[6] = value;
      if (bresp !== OKAY || rresp !== OKAY)
        fail("simultaneous read and write not answered OKAY");
      if (aw_edge == ar_edge) begin
        same = same + 1;
        if (data !== old)
          fail($sformatf("read on the edge of a write returned %h, expected the old %h", data, old));
      end
      else if (ar_edge > aw_edge && data !== value)
        fail($sformatf("read after a write returned %h, expected %h", data, value));
    end
    for (int lag = -3; lag <= 3; lag++) begin
      start_source(BEATS - 1, BEATS);
      wait_source(BEATS);
      wait_cycles(50);
      axi_access(1'b1, ADDR_STATUS, TLAST_EARLY, 4'hF, lag < 0 ? -lag : 0, 1'b1, ADDR_STATUS,
                 lag > 0 ? lag : 0, 1'b1, bresp, rresp, data, aw_edge, ar_edge);
      if (aw_edge == ar_edge) begin
        same = same + 1;
        if ((data & ~BUSY) !== TLAST_EARLY)
          fail($sformatf("STATUS read on the edge of its clear returned %h", data));
      end
      else if (ar_edge > aw_edge && (data & ~BUSY) !== 32'd0)
        fail($sformatf("STATUS read after its clear returned %h", data));
      expect_reg(ADDR_STATUS, 32'd0, ~BUSY);
    end
    if (same == 0)
      fail("no read and write were ever accepted on one clk_ctl edge");
    expect_model();

    // every register, and an unlisted address, written and read on one edge
    write_ok(ADDR_CTRL, 32'h0);
    model[0] = 32'h0;
    for (int w = 0; w <= 12; w++) begin
      address = w == 12 ? 16'h0040 : 16'(4 * w);
      value = w == 1 ? 32'd0 : rnd() & (w == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      old = w == 12 || w == 9 ? 32'd0 : model[w];
      axi_access(1'b1, address, value, 4'hF, 0, 1'b1, address, 0, 1'b1, bresp, rresp, data, aw_edge, ar_edge);
      if (aw_edge != ar_edge)
        fail($sformatf("write and read of %h not accepted on one edge", address));
      if (w == 12) begin
        if (bresp !== SLVERR || rresp !== SLVERR || data !== 32'd0)
          fail($sformatf("unlisted address written and read on one edge: %b, %b, %h", bresp, rresp, data));
      end
      else begin
        if (bresp !== (w == 9 && model[8][9:8] == 2'd3 ? SLVERR : OKAY) || rresp !== OKAY)
          fail($sformatf("write and read of %h on one edge answered %b and %b", address, bresp, rresp));
        if ((data & (w == 1 ? ~BUSY : 32'hFFFF_FFFF)) !== old)
          fail($sformatf("read of %h on the edge of its write returned %h, expected the old %h", address, data, old));
        model[w] = masks[w] == 0 ? model[w] : value & masks[w];
      end
    end
    expect_model();
  endtask

  // MAIN
  initial begin
    string test;
    integer seed;
    reg [31:0] status;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 32'd0)
      rng = 32'h1;
    for (int t = 0; t < 8; t++) begin
      first_beat_cycle[t] = 0;
      tile_last_cycle[t] = 0;
    end

    // The clock divider needs rst_n seen high before a reset in four-state simulation, so every run
    // but the power-up starts with it high.
    if (test == "powerup")
      assert_reset();
    else
      repeat (4) @(posedge clk);

    if (test == "workload")
      test_workload();
    else if (test == "stalls")
      test_stalls();
    else if (test == "commit")
      test_commit();
    else if (test == "update")
      test_update();
    else if (test == "edges")
      test_case("edges");
    else if (test == "saturate")
      test_case("saturate");
    else if (test == "reset")
      test_reset();
    else if (test == "framing")
      test_framing();
    else if (test == "registers")
      test_registers();
    else if (test == "conflicts")
      test_conflicts();
    else if (test == "powerup")
      test_powerup();
    else
      fail($sformatf("unknown test %s", test));

    // the schedule never lets requests meet at a bank port
    read_reg(ADDR_STATUS, status);
    if ((status & BANK_CONFLICT) != 0)
      fail("STATUS.bank_conflict set");
    wait_cycles(100);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
