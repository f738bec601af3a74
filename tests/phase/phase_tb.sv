// Divided clock phase against frame sync
`timescale 1ns/1ps

`ifndef PHASE_SHIFT
`define PHASE_SHIFT 0
`endif

module phase_tb;

  localparam real FAST_HALF = 3.7035;
  localparam real REG_HALF = 20.0;
  localparam int  FRAME = 128;
  localparam int  HALF_OFFSET = 3;
  localparam int  QUARTER_OFFSET = 5 + `PHASE_SHIFT;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [3:0]  in_valid = 4'd0;
  logic [3:0]  in_ready;
  logic [95:0] in_sample = '0;
  logic [15:0] in_channel = '0;
  logic [3:0]  in_phase;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic        out_valid;
  logic        frame_sync = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fca_top dut (.*);

  always #(FAST_HALF) clk = ~clk;

  initial begin
    #3.1;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 60) $display("  mismatch at %0t ns: %s", $time, what);
  endtask

  // Modulator bank frame sync, one pulse every 128 fast cycles at edges sync_base + 128 n
  longint edge_index = 0;
  longint sync_base = 0;
  bit     sync_running = 0;

  always @(posedge clk) begin
    edge_index++;
    #1;
    frame_sync = sync_running && ((edge_index + 1 - sync_base) % FRAME == 0);
  end

  // Divider model driven only by the ports: a sync is a frame_sync sampled high after a low sample
  // while the fast logic is out of reset. From edge e0+2 on, half edges fall at e0+3+2j and quarter
  // edges at e0+5+4j. Before the first sync after a reset the phase is free and only spacing is checked.
  longint e0 = -1;
  longint pending [$];
  longint release_edge = -1;
  longint first_sync = -1;
  longint last_half = -100;
  longint last_quarter = -100;
  bit     sync_previous = 0;
  bit     in_ready_seen = 0;
  int     syncs_seen = 0;
  int     quarter_edges_checked = 0;
  int     quarter_offset_min = 1000;
  int     quarter_offset_max = -1000;

  always @(posedge clk) begin
    bit reset_low;
    bit partitions_held;
    bit half_edge;
    bit quarter_edge;
    reset_low = !rst_n;
    partitions_held = scan_mode === 1'b0 && dut.u_partition0.rst_n === 1'b0;
    #0.5;
    reset_low = reset_low && !rst_n;
    half_edge = dut.u_feeder.clk_half;
    quarter_edge = dut.u_partition0.clk;
    if (dut.u_partition1.clk != quarter_edge || dut.u_partition2.clk != quarter_edge
        || dut.u_partition3.clk != quarter_edge) fail("partition clocks differ");

    // sync capture, valid from the third edge after rst_n rises
    if (reset_low || release_edge < 0 || edge_index < release_edge + 3) begin
      sync_previous = 0;
      if (reset_low) begin
        e0 = -1;
        pending.delete();
        first_sync = -1;
        in_ready_seen = 0;
      end
    end else begin
      if (frame_sync && !sync_previous) begin
        pending.push_back(edge_index);
        syncs_seen++;
        if (first_sync < 0) first_sync = edge_index;
      end
      sync_previous = frame_sync;
    end
    // a sync governs the edges from e0+2 until the next sync takes over at its own e0+2
    while (pending.size() > 0 && edge_index >= pending[0] + 2) begin
      e0 = pending.pop_front();
    end

    // no half edge in reset, every fast edge to partitions held in reset, and the minimum spacing
    // once they run
    if (reset_low && half_edge) fail("half edge while rst_n is low");
    if (half_edge) begin
      if (edge_index - last_half < 2) fail("half edges closer than two fast periods");
      last_half = edge_index;
    end
    if (partitions_held) begin
      if (!quarter_edge) fail("fast edge withheld from partitions held in reset");
      last_quarter = -100;
    end else if (quarter_edge) begin
      if (edge_index - last_quarter < 4) fail("quarter edges closer than four fast periods");
      if (!half_edge) fail("quarter edge that is not a half edge");
      last_quarter = edge_index;
    end

    // phase against the last sync
    if (e0 >= 0) begin
      longint d;
      d = edge_index - e0;
      if (half_edge != (d >= HALF_OFFSET && (d - HALF_OFFSET) % 2 == 0))
        fail($sformatf("half edge %0s at e0+%0d", half_edge ? "present" : "missing", d));
      if (!partitions_held && quarter_edge != (d >= QUARTER_OFFSET && (d - QUARTER_OFFSET) % 4 == 0))
        fail($sformatf("quarter edge %0s at e0+%0d", quarter_edge ? "present" : "missing", d));
      if (quarter_edge && !partitions_held) begin
        quarter_edges_checked++;
        if (d < 9) begin
          if (int'(d) < quarter_offset_min) quarter_offset_min = int'(d);
          if (int'(d) > quarter_offset_max) quarter_offset_max = int'(d);
        end
        if (in_phase[0] != ((d - 5) / 4) % 2) fail($sformatf("in_phase %0d after the quarter edge at e0+%0d", in_phase[0], d));
      end

      // partitions leave reset one fast cycle before the first quarter edge after reset
      if (e0 == first_sync) begin
        if (d == 3 && dut.u_partition0.rst_n !== 1'b0) fail("partition reset released before e0+4");
        if (d == 4 && (dut.u_partition0.rst_n !== 1'b1 || dut.u_partition0.slot_sync !== 1'b1))
          fail("partition reset or slot_sync not at e0+4");
        if (d == 4 && in_ready != 4'd0) fail("in_ready high before the first quarter edge");
        if (d == 5 && in_ready != 4'hF) fail("in_ready not high at the first quarter edge");
        if (d == 5) in_ready_seen = 1;
      end
    end else if (in_ready != 4'd0 && !reset_low) begin
      fail("in_ready high before the first sync");
    end
  end

  task automatic fast_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_reset(input int offset, input real fraction);
    #2;
    rst_n = 1'b0;
    release_edge = -1;
    fast_cycles(5);
    // release at a chosen fast cycle of the sync stream and a chosen point inside it
    wait (((edge_index - sync_base) % FRAME) == offset);
    #(fraction);
    rst_n = 1'b1;
    release_edge = edge_index;
    fast_cycles(3 * FRAME + 20);
    if (!in_ready_seen) fail($sformatf("partitions did not leave reset after release offset %0d", offset));
  endtask

  initial begin
    int resets_checked;
    int resyncs_checked;
    resets_checked = 0;
    resyncs_checked = 0;

    $display("phase test: expected half edge at e0+%0d, quarter edge at e0+%0d", HALF_OFFSET, QUARTER_OFFSET);
    fast_cycles(10);
    rst_reg_n = 1'b1;
    sync_base = edge_index + 7;
    sync_running = 1;

    // rst_n released at each of the 128 fast cycles of the frame
    $display("releasing rst_n at each fast-cycle offset");
    for (int offset = 0; offset < FRAME; offset++) begin
      run_reset(offset, 0.2 + 0.9 * (offset % 8));
      resets_checked++;
      if (offset % 32 == 31) $display("  %0d releases done, %0d mismatches so far", offset + 1, errors);
    end

    // resync at each phase: move the sync stream by p fast cycles
    $display("resyncing at each of the 128 phases");
    for (int phase = 1; phase <= FRAME; phase++) begin
      sync_base = sync_base + phase;
      fast_cycles(2 * FRAME + 10);
      resyncs_checked++;
      if (phase % 32 == 0) $display("  %0d resyncs done, %0d mismatches so far", phase, errors);
    end

    $display("resets %0d, resyncs %0d, syncs %0d, quarter edges checked %0d", resets_checked, resyncs_checked,
             syncs_seen, quarter_edges_checked);
    $display("first quarter edge after a sync: e0+%0d to e0+%0d", quarter_offset_min, quarter_offset_max);
    if (quarter_edges_checked < 10000) fail("too few quarter edges checked");
    if (errors == 0) begin
      $display("PHASE PASS");
    end else begin
      $display("PHASE FAIL (%0d mismatches)", errors);
      $error("phase test failed");
    end
    $finish;
  end

  initial begin
    #30ms;
    $display("PHASE FAIL (watchdog)");
    $error("phase test did not finish");
    $finish;
  end

endmodule
