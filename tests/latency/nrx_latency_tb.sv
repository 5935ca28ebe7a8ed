`timescale 1ns/1ps

// Latency monitor around the top-level bench for head reads, halo writes and the weight broadcast.
module nrx_latency_tb;

  nrx_tb bench ();

  localparam integer QUEUE = 64;

  // LIMITS
  // A tighter limit can be given on the command line (+read_limit=N, +halo_limit=N).
  integer read_limit = 8;
  integer halo_limit = 5;

  initial begin
    if ($value$plusargs("read_limit=%d", read_limit))
      $display("limit on head reads %0d cycles", read_limit);
    if ($value$plusargs("halo_limit=%d", halo_limit))
      $display("limit on halo writes %0d cycles", halo_limit);
  end

  integer cycle = 0;
  integer failures = 0;

  // Failures are all counted, but only the first ones are shown.
  task automatic complain(input string message);
    failures = failures + 1;
    if (failures <= 40)
      $display("LATENCY FAIL %s", message);
    else if (failures == 41)
      $display("LATENCY FAIL further failures counted but not shown");
  endtask

  // The design's state is known only once the bench has applied a reset.
  reg reset_seen = 1'b0;
  wire measuring = reset_seen & bench.rst_n;

  always @(posedge bench.clk) begin
    if (!bench.rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
  end

`ifdef NRX_NETLIST_PINS
  // progress of the slow gate-level run
  always @(posedge bench.clk) begin
    if (cycle > 0 && cycle % 20000 == 0) begin
      $display("cycle %0d", cycle);
      $fflush;
    end
  end
`endif

  // HEAD READS
  // A request leaves the head's request register in cycle c (edge 0). It must reach the
  // target lane's SRAM pins in c+2 and the head's input pins in c+5, so the head's read-data
  // register takes it at edge 6.
  integer read_issue [0:QUEUE-1];
  integer read_lane [0:QUEUE-1];
  integer read_head = 0;
  integer read_tail = 0;
  integer read_count = 0;
  integer read_worst = 0;
  integer read_worst_far = 0;
  integer latency;

  wire       req_valid = bench.dut.u_head.xbar_req_valid;
  wire       req_write = bench.dut.u_head.xbar_req_write;
  wire [1:0] req_lane = bench.dut.u_head.xbar_req_lane;
  wire       rsp_valid = bench.dut.u_head.xbar_rsp_valid;

  wire [3:0] sram_read [0:3];
  wire [3:0] sram_write [0:3];
  wire [127:0] sram_wdata [0:3][0:3];

  // On a netlist the SRAM instances carry flattened names, so their pins are reached
  // through an include written for that netlist.
`ifdef NRX_NETLIST_PINS
`include "nrx_latency_pins.svh"
`else
  genvar lane_number;
  genvar sram_number;
  generate
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin : g_lane
      for (sram_number = 0; sram_number < 4; sram_number = sram_number + 1) begin : g_sram
        if (lane_number == 0) begin : g_pins
          assign sram_read[0][sram_number] = bench.dut.u_lane0.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & ~bench.dut.u_lane0.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_write[0][sram_number] = bench.dut.u_lane0.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & bench.dut.u_lane0.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_wdata[0][sram_number] = bench.dut.u_lane0.u_bank.g_sram[sram_number].u_sram.u_ram.wd_in;
        end else if (lane_number == 1) begin : g_pins
          assign sram_read[1][sram_number] = bench.dut.u_lane1.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & ~bench.dut.u_lane1.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_write[1][sram_number] = bench.dut.u_lane1.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & bench.dut.u_lane1.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_wdata[1][sram_number] = bench.dut.u_lane1.u_bank.g_sram[sram_number].u_sram.u_ram.wd_in;
        end else if (lane_number == 2) begin : g_pins
          assign sram_read[2][sram_number] = bench.dut.u_lane2.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & ~bench.dut.u_lane2.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_write[2][sram_number] = bench.dut.u_lane2.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & bench.dut.u_lane2.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_wdata[2][sram_number] = bench.dut.u_lane2.u_bank.g_sram[sram_number].u_sram.u_ram.wd_in;
        end else begin : g_pins
          assign sram_read[3][sram_number] = bench.dut.u_lane3.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & ~bench.dut.u_lane3.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_write[3][sram_number] = bench.dut.u_lane3.u_bank.g_sram[sram_number].u_sram.u_ram.ce_in & bench.dut.u_lane3.u_bank.g_sram[sram_number].u_sram.u_ram.we_in;
          assign sram_wdata[3][sram_number] = bench.dut.u_lane3.u_bank.g_sram[sram_number].u_sram.u_ram.wd_in;
        end
      end
    end
  endgenerate
`endif

  // The read must be at the lane's SRAM pins two cycles after it left the head.
  reg [1:0] lane_pipe [0:2];
  reg       read_pipe [0:2];

  always @(posedge bench.clk) begin
    read_pipe[0] <= measuring & req_valid & ~req_write;
    lane_pipe[0] <= req_lane;
    read_pipe[1] <= read_pipe[0];
    lane_pipe[1] <= lane_pipe[0];

    if (measuring && read_pipe[1] && sram_read[lane_pipe[1]] == 4'd0)
      complain($sformatf("read to lane %0d not at its SRAM pins in cycle %0d", lane_pipe[1], cycle));

    if (measuring && req_valid && !req_write) begin
      read_issue[read_tail % QUEUE] = cycle;
      read_lane[read_tail % QUEUE] = req_lane;
      read_tail = read_tail + 1;
    end

    if (measuring && rsp_valid) begin
      if (read_head == read_tail) begin
        complain($sformatf("read data with no request in cycle %0d", cycle));
      end else begin
        latency = cycle - read_issue[read_head % QUEUE] + 1;
        if (latency > read_worst)
          read_worst = latency;
        if (read_lane[read_head % QUEUE] == 3 && latency > read_worst_far)
          read_worst_far = latency;
        if (latency > read_limit)
          complain($sformatf("read from lane %0d took %0d cycles", read_lane[read_head % QUEUE], latency));
        read_head = read_head + 1;
        read_count = read_count + 1;
      end
    end
  end

  // HALO WRITES
  // A halo write leaves lane k's halo register in cycle c (edge 0). It counts as landed in the
  // cycle in which the neighbour's SRAM pins carry a write of the same word, and its latency is
  // that cycle minus c plus one, since the SRAM takes the word at the next edge.
  wire [3:0]   halo_valid;
  wire [3:0]   halo_east;
  wire [127:0] halo_wdata [0:3];

  assign halo_valid = {bench.dut.u_lane3.halo_out_valid, bench.dut.u_lane2.halo_out_valid,
                       bench.dut.u_lane1.halo_out_valid, bench.dut.u_lane0.halo_out_valid};
  assign halo_east = {bench.dut.u_lane3.halo_out_east, bench.dut.u_lane2.halo_out_east,
                      bench.dut.u_lane1.halo_out_east, bench.dut.u_lane0.halo_out_east};
  assign halo_wdata[0] = bench.dut.u_lane0.halo_out_wdata;
  assign halo_wdata[1] = bench.dut.u_lane1.halo_out_wdata;
  assign halo_wdata[2] = bench.dut.u_lane2.halo_out_wdata;
  assign halo_wdata[3] = bench.dut.u_lane3.halo_out_wdata;

  integer     pending_cycle [0:3][0:7];
  integer     pending_target [0:3][0:7];
  reg [127:0] pending_data [0:3][0:7];
  reg         pending_live [0:3][0:7];
  integer     halo_count = 0;
  integer     halo_worst = 0;
  integer     source;
  integer     slot;
  integer     sram;
  integer     target;
  integer     landed;

  initial begin
    for (source = 0; source < 4; source = source + 1)
      for (slot = 0; slot < 8; slot = slot + 1)
        pending_live[source][slot] = 1'b0;
  end

  always @(posedge bench.clk) begin
    for (source = 0; source < 4; source = source + 1) begin
      for (slot = 0; slot < 8; slot = slot + 1) begin
        if (pending_live[source][slot]) begin
          target = pending_target[source][slot];
          landed = 0;
          for (sram = 0; sram < 4; sram = sram + 1)
            if (sram_write[target][sram] && sram_wdata[target][sram] == pending_data[source][slot])
              landed = 1;
          latency = cycle - pending_cycle[source][slot] + 1;
          if (landed != 0) begin
            pending_live[source][slot] = 1'b0;
            halo_count = halo_count + 1;
            if (latency > halo_worst)
              halo_worst = latency;
          end else if (latency >= halo_limit) begin
            complain($sformatf("halo write from lane %0d to lane %0d in cycle %0d not landed within %0d cycles",
                               source, target, pending_cycle[source][slot], halo_limit));
            pending_live[source][slot] = 1'b0;
          end
        end
      end

      if (measuring && halo_valid[source]) begin
        target = halo_east[source] ? source + 1 : source - 1;
        if (target < 0 || target > 3) begin
          complain($sformatf("lane %0d sends a halo word off the tile", source));
        end else begin
          landed = 0;
          for (slot = 0; slot < 8; slot = slot + 1) begin
            if (landed == 0 && !pending_live[source][slot]) begin
              pending_live[source][slot] = 1'b1;
              pending_cycle[source][slot] = cycle;
              pending_target[source][slot] = target;
              pending_data[source][slot] = halo_wdata[source];
              landed = 1;
            end
          end
        end
      end
    end
  end

  // WEIGHT BROADCAST
  // Every lane must see the same broadcast word in the same cycle, one cycle after it
  // leaves the head's broadcast register.
  wire [205:0] head_word = {bench.dut.u_head.wt_valid, bench.dut.u_head.wt_preload,
                            bench.dut.u_head.wt_index, bench.dut.u_head.wt_data};
  wire [205:0] lane_word [0:3];

  assign lane_word[0] = {bench.dut.u_lane0.wt_valid, bench.dut.u_lane0.wt_preload, bench.dut.u_lane0.wt_index, bench.dut.u_lane0.wt_data};
  assign lane_word[1] = {bench.dut.u_lane1.wt_valid, bench.dut.u_lane1.wt_preload, bench.dut.u_lane1.wt_index, bench.dut.u_lane1.wt_data};
  assign lane_word[2] = {bench.dut.u_lane2.wt_valid, bench.dut.u_lane2.wt_preload, bench.dut.u_lane2.wt_index, bench.dut.u_lane2.wt_data};
  assign lane_word[3] = {bench.dut.u_lane3.wt_valid, bench.dut.u_lane3.wt_preload, bench.dut.u_lane3.wt_index, bench.dut.u_lane3.wt_data};

  reg [205:0] head_word_q;
  integer     broadcast_words = 0;
  integer     broadcast_mismatches = 0;

  always @(posedge bench.clk) begin
    head_word_q <= head_word;
    if (measuring && cycle > 40) begin
      if (lane_word[0] != lane_word[1] || lane_word[0] != lane_word[2] || lane_word[0] != lane_word[3]) begin
        broadcast_mismatches = broadcast_mismatches + 1;
        complain($sformatf("lanes see different broadcast words in cycle %0d", cycle));
      end
      if (lane_word[0] != head_word_q)
        complain($sformatf("broadcast word at the lanes is not the head's word of the cycle before (cycle %0d)", cycle));
      if (lane_word[0][205])
        broadcast_words = broadcast_words + 1;
    end
  end

  // SUMMARY
  // The bench ends the simulation; the figures are printed when it does.
  final begin
    if (read_count == 0 || halo_count == 0 || broadcast_words == 0) begin
      $display("LATENCY FAIL nothing measured: %0d reads, %0d halo writes, %0d broadcast words",
               read_count, halo_count, broadcast_words);
      failures = failures + 1;
    end
    $display("FIGURE head_read_cycles %0d", read_worst);
    $display("FIGURE head_read_far_lane_cycles %0d", read_worst_far);
    $display("FIGURE halo_write_cycles %0d", halo_worst);
    $display("FIGURE broadcast_mismatch_cycles %0d", broadcast_mismatches);
    $display("reads %0d, halo writes %0d, broadcast words %0d", read_count, halo_count, broadcast_words);
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL %0d failures", failures);
  end

endmodule
