// Divided clock phase against frame sync
`timescale 1ns/1ps

`ifndef PHASE_SHIFT
`define PHASE_SHIFT 0
`endif

`ifndef PHASE_BREAK
`define PHASE_BREAK 0
`endif

// Times after a port edge, in ns. A netlist run with delays moves them past the clock insertion.
`ifndef PHASE_SAMPLE
`define PHASE_SAMPLE 0.5
`endif

`ifndef PHASE_INPUT_DELAY
`define PHASE_INPUT_DELAY 1.0
`endif

`ifndef PHASE_SETTLE
`define PHASE_SETTLE 1.0
`endif

`ifndef PHASE_ASSERT_MARGIN
`define PHASE_ASSERT_MARGIN 0.0
`endif

`ifndef PHASE_OUTPUT_SETTLE
`define PHASE_OUTPUT_SETTLE 0.0
`endif

`ifndef PHASE_RESET_SKEW
`define PHASE_RESET_SKEW 0.0
`endif

// Half period of the fast clock in the second scan session
`ifndef PHASE_SCAN_HALF
`define PHASE_SCAN_HALF 3.7035
`endif

// Probes inside the top. The netlist is flat below fca_top, so it is probed at the clock pin of a
// feeder register on clk_half and at the nets that the synchronizer registers drive.
`ifdef PHASE_GATES
`define HALF_CLOCK dut.\u_feeder.u_filter.held_index[0]$_DFF_PP0_ .CLK
`define FAST_RELEASE dut.\u_reset_control.u_fast_sync.stage1 
`define REG_SIDE_RESET dut.\u_reset_control.u_reg_sync.stage2 
`define REG_TO_HALF_RESET dut.\u_reset_control.u_reg_to_half_sync.stage2 
`define FAST_COUNT {dut.\u_divider.fast_count[6] , dut.\u_divider.fast_count[5] , dut.\u_divider.fast_count[4] , \
  dut.\u_divider.fast_count[3] , dut.\u_divider.fast_count[2] , dut.\u_divider.fast_count[1] , dut.\u_divider.fast_count[0] }
`else
`define HALF_CLOCK dut.u_feeder.clk_half
`define FAST_RELEASE dut.u_reset_control.u_fast_sync.stage1
`define REG_SIDE_RESET dut.rst_reg_side_n
`define REG_TO_HALF_RESET dut.rst_reg_to_half_n
`define FAST_COUNT dut.u_divider.fast_count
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
  localparam real SAMPLE = `PHASE_SAMPLE;
  localparam real INPUT_DELAY = `PHASE_INPUT_DELAY;
  localparam real SETTLE = `PHASE_SETTLE;
  localparam real ASSERT_MARGIN = `PHASE_ASSERT_MARGIN;
  localparam real OUTPUT_SETTLE = `PHASE_OUTPUT_SETTLE;
  localparam real RESET_SKEW = `PHASE_RESET_SKEW;
  localparam real REGISTER_INPUT_DELAY = 10.0;
  localparam logic [31:0] ID_VALUE = 32'h46434131;

  // Bad references for the newer checks, run by hand: 1 takes rst_reg_n for a fast reset, 2 expects
  // the dividers to keep dividing in scan mode, 3 ignores an rst_n pulse shorter than five fast
  // periods, 4 counts a read's clk_reg edges from its request rather than from the release of
  // rst_reg_n, 5 expects rst_n in scan mode to hold the partitions until a sync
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

  // clk_reg stops with clk while the scan controls switch, as the tester stops both
  initial begin
    #3.1;
    forever begin
      #(REG_HALF);
      if (clk_reg || !clock_stopped) clk_reg = ~clk_reg;
    end
  end

  realtime reg_edge_time = 0;

  always @(posedge clk_reg) reg_edge_time = $realtime;

  int errors = 0;

  initial $timeformat(-9, 1, " ns", 1);

  // Nothing is judged before the first reset has acted
  bit judging = 0;

  task automatic fail(input string what);
    if (!judging) return;
    errors++;
    if (errors <= 60) $display("  mismatch at %0t: %s", $realtime, what);
  endtask

  // Modulator bank frame sync, one pulse every 128 fast cycles at edges sync_base + 128 n
  longint edge_index = 0;
  longint sync_base = 0;
  bit     sync_running = 0;
  bit     scan_sync = 0;

  always @(posedge clk) begin
    edge_index++;
    #(INPUT_DELAY);
    frame_sync = scan_sync || sync_running && ((edge_index + 1 - sync_base) % FRAME == 0);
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

  // List every reset assertion, inside which a netlist can see timing-check violations on the
  // registers that the reset is clearing
  always @(negedge rst_n) if (judging) $display("phase test: rst_n asserted at %t", $realtime);
  always @(negedge rst_reg_n) if (judging) $display("phase test: rst_reg_n asserted at %t", $realtime);

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    if (BREAK != 3) begin
      reset_since_edge = 1;
      release_edge = -1;
    end
  end

  // The release counts from the edge before the one at which the first stage of the fast reset
  // synchronizer takes it. Port time can't tell that edge when the release falls inside the clock's
  // insertion delay.
  bit short_pulse_ignored = 0;

  always @(posedge rst_n) begin
    short_pulse_ignored = BREAK == 3 && $realtime - reset_fall < 10 * FAST_HALF;
    if (!short_pulse_ignored) reset_since_edge = 1;
  end

  always @(posedge `FAST_RELEASE) begin
    if (!short_pulse_ignored) release_edge = edge_index - 1;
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

  // Rising edges of the divided clocks since the last sample
  bit half_seen = 0;
  bit [3:0] quarter_seen = '0;

  always @(posedge `HALF_CLOCK) half_seen = 1;
  always @(posedge dut.u_partition0.clk) quarter_seen[0] = 1;
  always @(posedge dut.u_partition1.clk) quarter_seen[1] = 1;
  always @(posedge dut.u_partition2.clk) quarter_seen[2] = 1;
  always @(posedge dut.u_partition3.clk) quarter_seen[3] = 1;

  // A reset asserted less than ASSERT_MARGIN before a fast edge can still miss that edge at the gates
  realtime partition_reset_fall = 0;

  always @(negedge dut.u_partition0.rst_n) partition_reset_fall = $realtime;

  // The four partition resets may change up to RESET_SKEW apart at the gates
  realtime partition_reset_change = 0;

  always @(dut.u_partition0.rst_n or dut.u_partition1.rst_n or dut.u_partition2.rst_n or dut.u_partition3.rst_n)
    partition_reset_change = $realtime;

  // Registered outputs are read at the port edge, where they still hold what the edge before launched
  bit  phase_check_due = 0;
  bit  phase_expected = 0;
  longint phase_edge = 0;
  realtime phase_time = 0;

  always @(posedge clk) begin
    bit reset_low;
    bit partitions_held;
    bit half_edge;
    bit quarter_edge;
    bit scan_now;
    bit sync_now;
    logic       partition_reset_before;
    logic       slot_sync_before;
    logic [3:0] in_ready_before;
    logic [3:0] in_phase_before;
    logic [3:0] partition_resets;
    realtime edge_time;
    edge_time = $realtime;
    scan_now = scan_mode;
    sync_now = frame_sync;
    partition_reset_before = dut.u_partition0.rst_n;
    slot_sync_before = dut.u_partition0.slot_sync;
    partition_resets = {dut.u_partition3.rst_n, dut.u_partition2.rst_n, dut.u_partition1.rst_n, dut.u_partition0.rst_n};
    in_ready_before = in_ready;
    in_phase_before = in_phase;
    partitions_held = scan_mode === 1'b0 && partition_reset_before === 1'b0;

    // in_phase as the last quarter edge left it
    if (phase_check_due && !scan_now && rst_n && reset_fall < phase_time - SETTLE && in_phase_before[0] !== phase_expected)
      fail($sformatf("in_phase %b after the quarter edge at e0+%0d", in_phase_before[0], phase_edge));
    phase_check_due = 0;
    if (!scan_now && partition_resets !== {4{partition_reset_before}} && partition_reset_change <= edge_time - RESET_SKEW)
      fail($sformatf("partition resets differ (%b)", partition_resets));

    #(SAMPLE);
    reset_low = !rst_n && reset_fall <= edge_time - ASSERT_MARGIN;
    half_edge = half_seen;
    quarter_edge = quarter_seen[0];
    if (quarter_seen != {4{quarter_edge}}) fail($sformatf("partition clock edges differ (%b)", quarter_seen));
    half_seen = 0;
    quarter_seen = '0;
    if ($isunknown({`HALF_CLOCK, dut.u_partition0.clk, dut.u_partition1.clk, dut.u_partition2.clk, dut.u_partition3.clk}))
      fail("divided clock unknown");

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

      // sync capture, valid from the third edge after the release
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
        if (sync_now && !sync_previous) begin
          pending.push_back(edge_index);
          syncs_seen++;
          if (first_sync < 0) first_sync = edge_index;
        end
        sync_previous = sync_now;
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
        if (!quarter_edge && partition_reset_fall <= edge_time - ASSERT_MARGIN)
          fail("fast edge withheld from partitions held in reset");
        last_quarter = -100;
      end else if (quarter_edge && rst_n) begin
        if (edge_index - last_quarter < 4) fail("quarter edges closer than four fast periods");
        if (!half_edge) fail("quarter edge that is not a half edge");
        last_quarter = edge_index;
      end else if (quarter_edge) begin
        // From rst_n on the quarter gate passes every fast edge, and the partitions' reset pins can
        // fall after the gate has seen rst_n
        last_quarter = -100;
      end

      // partitions stay out of reset from their first quarter edge until rst_n falls
      if (in_ready_seen && (partitions_held || in_ready_before !== 4'hF))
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
          phase_check_due = 1;
          phase_expected = ((d - 5) / 4) % 2;
          phase_edge = d;
          phase_time = edge_time;
        end

        // partitions leave reset one fast cycle before the first quarter edge after reset, and
        // in_ready rises at that quarter edge
        if (e0 == first_sync) begin
          if (d == 4 && partition_reset_before !== 1'b0) fail("partition reset released before e0+4");
          if (d == 5 && (partition_reset_before !== 1'b1 || slot_sync_before !== 1'b1))
            fail("partition reset or slot_sync not at e0+4");
          if (d == 5 && in_ready_before !== 4'd0) fail("in_ready high before the first quarter edge");
          if (d == 6 && in_ready_before !== 4'hF) fail("in_ready not high at the first quarter edge");
          if (d == 6) in_ready_seen = 1;
        end
      end else if (release_edge >= 0 && edge_index > release_edge && reset_fall <= edge_time - OUTPUT_SETTLE
                   && in_ready_before !== 4'd0) begin
        fail("in_ready high before the first sync");
      end
    end
  end

  // Check the low phase of both divided clocks in scan
  always @(negedge clk) begin
    if (scan_mode) begin
      #(SAMPLE);
      if (`HALF_CLOCK !== 1'b0 || dut.u_partition0.clk !== 1'b0)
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
    #(SETTLE);
    if (`REG_SIDE_RESET !== 1'b0 || `REG_TO_HALF_RESET !== 1'b0)
      fail("rst_reg_n did not reach the register bridge");
  endtask

  task automatic check_register_side_release();
    repeat (3) @(posedge clk_reg);
    #(SETTLE);
    if (`REG_SIDE_RESET !== 1'b1 || `REG_TO_HALF_RESET !== 1'b1)
      fail("register bridge still in reset three clk_reg edges after rst_reg_n rose");
  endtask

  // A read of ID raised while rst_reg_n is low waits on the port and completes after the release. It
  // is accepted at the fifth clk_reg edge after the release and acknowledged four or five edges
  // later. In a netlist the release can also be taken one edge early, inside the clock's insertion
  // delay, or one edge late where a synchronizer resolves late.
`ifdef PHASE_GATES
  localparam int ACK_FIRST = 8;
  localparam int ACK_LAST = 11;
`else
  localparam int ACK_FIRST = 9;
  localparam int ACK_LAST = 10;
`endif
  int register_reads = 0;
  int ack_edge_min = 1000;
  int ack_edge_max = -1;

  task automatic read_across_register_reset(input int index);
    int edges_after;
    int ack_edge;
    @(posedge clk_reg);
    #(REGISTER_INPUT_DELAY);
    if (rst_reg_n) fail($sformatf("read %0d raised after rst_reg_n rose", index));
    reg_write = 1'b0;
    reg_addr = 12'h000;
    reg_req = 1'b1;

    // reg_ack as the edge before launched it
    edges_after = 0;
    ack_edge = -1;
    while (ack_edge < 0 && edges_after <= ACK_LAST + 2) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        ack_edge = edges_after;
        if (!rst_reg_n || ack_edge < ACK_FIRST || ack_edge > ACK_LAST)
          fail($sformatf("read %0d acknowledged at clk_reg edge %0d after the release", index, ack_edge));
        if (reg_rdata !== ID_VALUE) fail($sformatf("read %0d returned %h, not ID", index, reg_rdata));
      end else if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack unknown during read %0d", index));
      end
      if (rst_reg_n || BREAK == 4) edges_after++;
    end
    if (ack_edge < 0) fail($sformatf("read %0d not acknowledged after the release", index));

    // four-phase end
    #(REGISTER_INPUT_DELAY);
    reg_req = 1'b0;
    repeat (2) @(posedge clk_reg);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high after read %0d ended", index));
    register_reads++;
    if (ack_edge >= 0 && ack_edge < ack_edge_min) ack_edge_min = ack_edge;
    if (ack_edge > ack_edge_max) ack_edge_max = ack_edge;
    $display("  read of ID across rst_reg_n %0d: acknowledged at clk_reg edge %0d after the release", index, ack_edge);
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
    counter_at_fall = `FAST_COUNT;
    fall_phase = $realtime - reg_edge_time;
    rst_reg_n = 1'b0;
    if (low_time > 90.0) begin
      fork
        read_across_register_reset(index);
      join_none
    end
    check_register_side_reset();

    // move the sync stream so that a resync lands inside a long pulse
    if (with_resync) sync_base = sync_base + 3 + index;
    #(low_time - SETTLE);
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

  // rst_n in scan mode passes straight to the partitions, with no synchronizer and no sync. A pulse
  // with the clock running starts and ends inside the low phase of the tester's clock.
  int scan_resets = 0;
  int scan_syncs = 0;

  task automatic scan_reset(input bit clock_running);
    logic [3:0] partition_resets;
    if (clock_running) begin
      @(negedge clk);
      #5;
    end
    rst_n = 1'b0;
    #(SETTLE);
    if ({dut.u_partition3.rst_n, dut.u_partition2.rst_n, dut.u_partition1.rst_n, dut.u_partition0.rst_n} !== 4'd0)
      fail("rst_n in scan mode did not reach the partitions");
    #(RESET_MIN - SETTLE);
    rst_n = 1'b1;
    #(SETTLE);
    partition_resets = {dut.u_partition3.rst_n, dut.u_partition2.rst_n, dut.u_partition1.rst_n, dut.u_partition0.rst_n};
    if (partition_resets !== (BREAK == 5 ? 4'h0 : 4'hF))
      fail($sformatf("partition resets %b after rst_n rose in scan mode", partition_resets));
    scan_resets++;
  endtask

  task automatic scan_sync_pulse(input int delay);
    fast_cycles(delay);
    scan_sync = 1;
    fast_cycles(1);
    scan_sync = 0;
    scan_syncs++;
  endtask

  // Scan patterns with the clock stopped between shift and capture, then rst_n to leave scan.
  // frame_sync comes in shift and in capture, and the tester's session also takes rst_n pulses.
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
      if (pattern % 2 == 1) begin
        fork
          scan_sync_pulse(3 * pattern);
        join_none
      end
      if (stopped_reset && pattern == 4) begin
        fast_cycles(10);
        scan_reset(1);
        fast_cycles(14);
      end else begin
        fast_cycles(24);
      end
      stop_clock();
      scan_en = 1'b0;
      if (stopped_reset && pattern == 2) scan_reset(0);
      if (pattern == 6) begin
        scan_sync = 1;
        frame_sync = 1'b1;
        scan_syncs++;
      end
      #5;
      clock_stopped = 0;
      fast_cycles(2);
      stop_clock();
      scan_sync = 0;
      frame_sync = 1'b0;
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
    judging = 1;
    $display("phase test: judging from %t", $realtime);
    sync_base = edge_index + 7;
    sync_running = 1;

    // rst_n released at each of the 128 fast cycles of the frame
    $display("releasing rst_n at each fast-cycle offset at %t", $realtime);
    for (int offset = 0; offset < FRAME; offset++) begin
      run_reset(offset, 0.2 + 0.9 * (offset % 8));
      resets_checked++;
      if (offset % 32 == 31) $display("  %0d releases done, %0d mismatches so far", offset + 1, errors);
    end

    // resync at each phase: move the sync stream by p fast cycles
    $display("resyncing at each of the 128 phases at %t", $realtime);
    for (int phase = 1; phase <= FRAME; phase++) begin
      sync_base = sync_base + phase;
      fast_cycles(2 * FRAME + 10);
      resyncs_checked++;
      if (phase % 32 == 0) $display("  %0d resyncs done, %0d mismatches so far", phase, errors);
    end

    // rst_n held low for the minimum, released at each fast cycle
    $display("releasing rst_n after the minimum of %.3f ns at each fast-cycle offset at %t", RESET_MIN, $realtime);
    for (int offset = 0; offset < FRAME; offset++) begin
      run_short_reset(offset, 0.2 + 0.9 * ((3 * offset) % 8));
      short_resets++;
      if (offset % 32 == 31) $display("  %0d releases done, %0d mismatches so far", offset + 1, errors);
    end

    // rst_reg_n alone must leave the divided clocks on their phase
    $display("pulsing rst_reg_n alone at %t", $realtime);
    for (int index = 0; index < 32; index++) begin
      pulse_register_reset(index);
      register_resets++;
    end

    $display("pulsing rst_reg_n with rst_n at %t", $realtime);
    for (int index = 0; index < 16; index++) begin
      combined_reset(index);
      combined_resets++;
    end

    // scan at the tester's rate leaving with a stopped clock, then at the fast rate
    $display("scan mode at %t", $realtime);
    scan_session(TESTER_HALF, 1, 0);
    scan_session(`PHASE_SCAN_HALF, 0, 77);

    $display("resets %0d, resyncs %0d, syncs %0d, quarter edges checked %0d", resets_checked, resyncs_checked,
             syncs_seen, quarter_edges_checked);
    $display("minimum resets %0d, rst_reg_n alone %0d, rst_reg_n with rst_n %0d, scan edges checked %0d",
             short_resets, register_resets, combined_resets, scan_edges);
    $display("reads across rst_reg_n %0d, acknowledged at clk_reg edges %0d to %0d after the release",
             register_reads, ack_edge_min, ack_edge_max);
    $display("in scan mode: frame syncs %0d, rst_n pulses %0d", scan_syncs, scan_resets);
    $display("first quarter edge after a sync: e0+%0d to e0+%0d", quarter_offset_min, quarter_offset_max);
    if (quarter_edges_checked < 10000) fail("too few quarter edges checked");
    if (scan_edges < 400) fail("too few scan edges checked");
    if (register_reads < 12) fail("too few reads across rst_reg_n");
    if (scan_resets < 2 || scan_syncs < 9) fail("too few syncs and resets in scan mode");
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
