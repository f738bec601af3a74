// Divided clock phase against frame sync
`timescale 1ns/1ps

`ifndef PHASE_SHIFT
`define PHASE_SHIFT 0
`endif

`ifndef PHASE_BREAK
`define PHASE_BREAK 0
`endif

module phase_tb;

  localparam real FAST_HALF = 3.7035;
  localparam real REG_HALF = 20.0;
  localparam real TESTER_HALF = 20.0;
  localparam real RESET_MIN = 7.407;
  localparam real REGISTER_RESET_MIN = 40.0;
  localparam int  FRAME = 128;
  localparam int  HALF_OFFSET = 3;
  localparam int  QUARTER_OFFSET = 5 + `PHASE_SHIFT;

  // Bad references for the newer checks, run by hand: 1 takes rst_reg_n for a fast reset, 2 expects
  // the dividers to keep dividing in scan mode, 3 ignores an rst_n pulse shorter than five fast periods
  localparam int  BREAK = `PHASE_BREAK;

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

  // Fast clock, stopped low between shift and capture and slowed to the tester's rate in scan
  real fast_half_period = FAST_HALF;
  bit  clock_stopped = 0;

  always begin
    #(fast_half_period);
    if (clk || !clock_stopped) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  realtime reg_edge_time = 0;

  always @(posedge clk_reg) reg_edge_time = $realtime;

  int errors = 0;

  initial $timeformat(-9, 1, " ns", 1);

  task automatic fail(input string what);
    errors++;
    if (errors <= 60) $display("  mismatch at %0t: %s", $realtime, what);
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

  function automatic int frame_cycle();
    return int'(((edge_index - sync_base) % FRAME + FRAME) % FRAME);
  endfunction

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
  bit     reset_since_edge = 0;
  int     syncs_seen = 0;
  int     quarter_edges_checked = 0;
  int     quarter_offset_min = 1000;
  int     quarter_offset_max = -1000;
  int     latest_first_quarter = -1;

  // Take every rst_n pulse at the port, since the shortest legal one can miss the sample at an edge
  realtime reset_fall = 0;

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    if (BREAK != 3) begin
      reset_since_edge = 1;
      release_edge = -1;
    end
  end

  always @(posedge rst_n) begin
    if (!(BREAK == 3 && $realtime - reset_fall < 10 * FAST_HALF)) begin
      reset_since_edge = 1;
      release_edge = edge_index;
    end
  end

  always @(negedge rst_reg_n) begin
    if (BREAK == 1) begin
      reset_since_edge = 1;
      release_edge = -1;
    end
  end

  always @(posedge rst_reg_n) begin
    if (BREAK == 1) begin
      reset_since_edge = 1;
      release_edge = edge_index;
    end
  end

  // Edge counts inside a register reset window and in scan
  bit register_window = 0;
  int window_half = 0;
  int window_quarter = 0;
  int scan_edges = 0;

  always @(posedge clk) begin
    bit reset_low;
    bit partitions_held;
    bit half_edge;
    bit quarter_edge;
    bit scan_now;
    reset_low = !rst_n;
    scan_now = scan_mode;
    partitions_held = scan_mode === 1'b0 && dut.u_partition0.rst_n === 1'b0;
    #0.5;
    reset_low = reset_low && !rst_n;
    half_edge = dut.u_feeder.clk_half;
    quarter_edge = dut.u_partition0.clk;
    if (dut.u_partition1.clk != quarter_edge || dut.u_partition2.clk != quarter_edge
        || dut.u_partition3.clk != quarter_edge) fail("partition clocks differ");

    if (scan_now) begin
      // every fast edge passes both gates in scan mode
      scan_edges++;
      if (BREAK == 2) begin
        if (half_edge != (scan_edges % 2 == 0)) fail("half edge in scan where a divider would not give one");
        if (quarter_edge != (scan_edges % 4 == 0)) fail("quarter edge in scan where a divider would not give one");
      end else begin
        if (!half_edge) fail("fast edge withheld from clk_half in scan mode");
        if (!quarter_edge) fail("fast edge withheld from clk_quarter in scan mode");
      end
      e0 = -1;
      pending.delete();
      first_sync = -1;
      in_ready_seen = 0;
      sync_previous = 0;
      last_half = -100;
      last_quarter = -100;
    end else begin

      // sync capture, valid from the third edge after rst_n rises
      if (reset_low || reset_since_edge) begin
        e0 = -1;
        pending.delete();
        first_sync = -1;
        in_ready_seen = 0;
        reset_since_edge = 0;
      end
      if (reset_low || release_edge < 0 || edge_index < release_edge + 3) begin
        sync_previous = 0;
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

      // partitions stay out of reset from their first quarter edge until rst_n falls
      if (in_ready_seen && (partitions_held || in_ready != 4'hF))
        fail("partitions back in reset without rst_n");

      // phase against the last sync
      if (e0 >= 0) begin
        longint d;
        d = edge_index - e0;
        if (half_edge != (d >= HALF_OFFSET && (d - HALF_OFFSET) % 2 == 0))
          fail($sformatf("half edge %0s at e0+%0d", half_edge ? "present" : "missing", d));
        if (!partitions_held && quarter_edge != (d >= QUARTER_OFFSET && (d - QUARTER_OFFSET) % 4 == 0))
          fail($sformatf("quarter edge %0s at e0+%0d", quarter_edge ? "present" : "missing", d));
        if (register_window) begin
          if (half_edge) window_half++;
          if (quarter_edge && !partitions_held) window_quarter++;
        end
        if (quarter_edge && !partitions_held) begin
          quarter_edges_checked++;
          if (d < 9) begin
            latest_first_quarter = int'(d);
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
  end

  // Check the low phase of both divided clocks in scan
  always @(negedge clk) begin
    if (scan_mode) begin
      #0.5;
      if (dut.u_feeder.clk_half !== 1'b0 || dut.u_partition0.clk !== 1'b0)
        fail("divided clock high after a falling fast edge in scan mode");
    end
  end

  task automatic fast_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic stop_clock();
    clock_stopped = 1;
    if (clk) @(negedge clk);
    #5;
  endtask

  task automatic check_release(input string what);
    fast_cycles(3 * FRAME + 20);
    if (!in_ready_seen) fail($sformatf("partitions did not leave reset after %0s", what));
  endtask

  // Release rst_n at a chosen fast cycle of the sync stream and a chosen point inside it
  task automatic finish_reset(input int offset, input real fraction);
    fast_cycles(5);
    wait (frame_cycle() == offset);
    #(fraction);
    rst_n = 1'b1;
    check_release($sformatf("release offset %0d", offset));
  endtask

  task automatic run_reset(input int offset, input real fraction);
    #2;
    rst_n = 1'b0;
    finish_reset(offset, fraction);
  endtask

  // rst_n low for exactly the minimum, released at the chosen fast cycle
  task automatic run_short_reset(input int offset, input real fraction);
    wait (frame_cycle() == (offset + FRAME - 1) % FRAME);
    #(fraction);
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    check_release($sformatf("minimum reset at offset %0d", offset));
  endtask

  task automatic check_register_side_reset();
    #1;
    if (dut.rst_reg_side_n !== 1'b0 || dut.rst_reg_to_half_n !== 1'b0)
      fail("rst_reg_n did not reach the register bridge");
  endtask

  task automatic check_register_side_release();
    repeat (3) @(posedge clk_reg);
    #1;
    if (dut.rst_reg_side_n !== 1'b1 || dut.rst_reg_to_half_n !== 1'b1)
      fail("register bridge still in reset three clk_reg edges after rst_reg_n rose");
  endtask

  // rst_reg_n alone, while the frame runs in phase
  task automatic pulse_register_reset(input int index);
    int      offset;
    int      counter_at_fall;
    int      errors_before;
    real     fraction;
    real     low_time;
    realtime fall_phase;
    realtime release_phase;
    bit      with_resync;
    offset = (37 * index + 5) % FRAME;
    fraction = 0.3 + 0.85 * (index % 8);
    with_resync = index % 8 == 7;
    low_time = with_resync ? 1000.0 : index % 2 ? REGISTER_RESET_MIN + 7.3 * index : REGISTER_RESET_MIN;
    errors_before = errors;
    window_half = 0;
    window_quarter = 0;

    wait (frame_cycle() == offset);
    #(fraction);
    register_window = 1;
    counter_at_fall = dut.u_divider.fast_count;
    fall_phase = $realtime - reg_edge_time;
    rst_reg_n = 1'b0;
    check_register_side_reset();

    // move the sync stream so that a resync lands inside a long pulse
    if (with_resync) sync_base = sync_base + 3 + index;
    #(low_time - 1.0);
    release_phase = $realtime - reg_edge_time;
    rst_reg_n = 1'b1;
    check_register_side_release();
    fast_cycles(FRAME);
    register_window = 0;
    if (window_half == 0 || window_quarter == 0) fail("no divided edge checked around rst_reg_n");
    $display("  rst_reg_n %0d: falls at frame counter %0d +%.1f ns, clk_reg phase %.1f ns; low %.1f ns%s, released at clk_reg phase %.1f ns; %0d half and %0d quarter edges on the sync phase, %0d mismatches",
             index, counter_at_fall, fraction, fall_phase, low_time, with_resync ? " across a resync" : "",
             release_phase, window_half, window_quarter, errors - errors_before);
  endtask

  // rst_n and rst_reg_n together, in four orders and two lengths of each
  task automatic combined_reset(input int index);
    int  offset;
    int  release_cycle;
    int  errors_before;
    real fraction;
    real reset_low_time;
    real register_start;
    real register_low_time;
    string order;
    offset = (53 * index + 11) % FRAME;
    fraction = 0.4 + 0.8 * (index % 8);
    reset_low_time = index % 2 ? 10 * FAST_HALF + 1.3 * index : RESET_MIN;
    register_low_time = (index / 8) % 2 ? 137.0 : REGISTER_RESET_MIN;
    case ((index / 2) % 4)
      0: begin register_start = 0.0; order = "with rst_n"; end
      1: begin register_start = -60.0; order = "60 ns before rst_n"; end
      2: begin register_start = reset_low_time / 2; order = "inside rst_n"; end
      default: begin register_start = reset_low_time + 150.0; order = "150 ns after rst_n rose"; end
    endcase
    errors_before = errors;

    wait (frame_cycle() == offset);
    fork
      begin
        #(80.0 + fraction);
        rst_n = 1'b0;
        #(reset_low_time);
        rst_n = 1'b1;
        release_cycle = frame_cycle();
      end
      begin
        #(80.0 + fraction + register_start);
        rst_reg_n = 1'b0;
        #(register_low_time);
        rst_reg_n = 1'b1;
        check_register_side_release();
      end
    join
    check_release($sformatf("combined reset %0d", index));
    $display("  rst_n low %.3f ns released at frame cycle %0d, rst_reg_n low %.1f ns from %0s: first quarter edge at e0+%0d, %0d mismatches",
             reset_low_time, release_cycle, register_low_time, order, latest_first_quarter, errors - errors_before);
  endtask

  // Scan patterns with the clock stopped between shift and capture, then rst_n to leave scan
  task automatic scan_session(input real half_period, input bit stopped_reset, input int offset);
    int edges_before;
    edges_before = scan_edges;
    sync_running = 0;
    stop_clock();
    scan_mode = 1'b1;
    fast_half_period = half_period;
    for (int pattern = 0; pattern < 8; pattern++) begin
      scan_en = 1'b1;
      #5;
      clock_stopped = 0;
      fast_cycles(24);
      stop_clock();
      scan_en = 1'b0;
      #5;
      clock_stopped = 0;
      fast_cycles(2);
      stop_clock();
    end
    scan_mode = 1'b0;
    #5;
    rst_n = 1'b0;
    fast_half_period = FAST_HALF;
    $display("  %0d edges at %.3f ns in scan mode, %0d mismatches so far", scan_edges - edges_before,
             2 * half_period, errors);
    if (stopped_reset) begin
      // hold rst_n low for the minimum with no clock running
      #(RESET_MIN);
      rst_n = 1'b1;
      #5;
      sync_base = edge_index + 40;
      sync_running = 1;
      clock_stopped = 0;
      check_release("scan with a minimum reset and the clock stopped");
    end else begin
      sync_running = 1;
      clock_stopped = 0;
      finish_reset(offset, 2.9);
    end
    $display("  left scan mode: first quarter edge at e0+%0d, %0d mismatches so far", latest_first_quarter, errors);
  endtask

  initial begin
    int resets_checked;
    int resyncs_checked;
    int short_resets;
    int register_resets;
    int combined_resets;
    resets_checked = 0;
    resyncs_checked = 0;
    short_resets = 0;
    register_resets = 0;
    combined_resets = 0;

    $display("phase test: expected half edge at e0+%0d, quarter edge at e0+%0d", HALF_OFFSET, QUARTER_OFFSET);
    if (BREAK != 0) $display("phase test: bad reference %0d", BREAK);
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

    // rst_n held low for the minimum, released at each fast cycle
    $display("releasing rst_n after the minimum of %.3f ns at each fast-cycle offset", RESET_MIN);
    for (int offset = 0; offset < FRAME; offset++) begin
      run_short_reset(offset, 0.2 + 0.9 * ((3 * offset) % 8));
      short_resets++;
      if (offset % 32 == 31) $display("  %0d releases done, %0d mismatches so far", offset + 1, errors);
    end

    // rst_reg_n alone must leave the divided clocks on their phase
    $display("pulsing rst_reg_n alone");
    for (int index = 0; index < 32; index++) begin
      pulse_register_reset(index);
      register_resets++;
    end

    $display("pulsing rst_reg_n with rst_n");
    for (int index = 0; index < 16; index++) begin
      combined_reset(index);
      combined_resets++;
    end

    // scan at the tester's rate leaving with a stopped clock, then at the fast rate
    $display("scan mode");
    scan_session(TESTER_HALF, 1, 0);
    scan_session(FAST_HALF, 0, 77);

    $display("resets %0d, resyncs %0d, syncs %0d, quarter edges checked %0d", resets_checked, resyncs_checked,
             syncs_seen, quarter_edges_checked);
    $display("minimum resets %0d, rst_reg_n alone %0d, rst_reg_n with rst_n %0d, scan edges checked %0d",
             short_resets, register_resets, combined_resets, scan_edges);
    $display("first quarter edge after a sync: e0+%0d to e0+%0d", quarter_offset_min, quarter_offset_max);
    if (quarter_edges_checked < 10000) fail("too few quarter edges checked");
    if (scan_edges < 400) fail("too few scan edges checked");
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
