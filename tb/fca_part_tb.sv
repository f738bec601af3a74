// Partition testbench
`timescale 1ns/1ps

module fca_part_tb;

  localparam int Depth     = 65536;
  localparam int MaxErrors = 10;

  localparam logic [3:0] Step  = 4'd0;
  localparam logic [3:0] Reset = 4'd1;
  localparam logic [3:0] Last  = 4'd2;

  typedef struct packed {
    logic [31:0] fwd_rdata;
    logic [3:0]  fwd_ack;
    logic [31:0] cfg_wdata;
    logic [11:0] cfg_addr;
    logic [3:0]  cfg_write;
    logic [3:0]  cfg_req;
    logic [15:0] cascade_q;
    logic [15:0] cascade_i;
    logic [3:0]  cascade_valid;
    logic [3:0]  slot_sync;
    logic [23:0] in_sample;
    logic [3:0]  in_channel;
    logic [3:0]  in_valid;
    logic [7:0]  reset_edges;
    logic [3:0]  reset_phase;
    logic [3:0]  phase;
    logic [3:0]  op;
  } stimulus_t;

  typedef struct packed {
    logic [31:0] cfg_fwd_wdata;
    logic [11:0] cfg_fwd_addr;
    logic [3:0]  cfg_fwd_write;
    logic [3:0]  cfg_fwd_req;
    logic [31:0] cfg_rdata;
    logic [3:0]  cfg_ack;
    logic [15:0] out_q;
    logic [15:0] out_i;
    logic [3:0]  out_first;
    logic [3:0]  out_valid;
    logic [3:0]  in_phase;
    logic [3:0]  in_ready;
  } outputs_t;

  stimulus_t stimulus [Depth];
  outputs_t  expected [Depth];

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        slot_sync = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [23:0] in_sample = '0;
  logic [3:0]  in_channel = '0;
  logic        in_phase;
  logic        cascade_in_valid = 1'b0;
  logic [15:0] cascade_in_i = '0;
  logic [15:0] cascade_in_q = '0;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_fwd_req;
  logic        cfg_fwd_write;
  logic [8:0]  cfg_fwd_addr;
  logic [31:0] cfg_fwd_wdata;
  logic        cfg_fwd_ack = 1'b0;
  logic [31:0] cfg_fwd_rdata = '0;
  logic [1:0]  scan_out;

  fca_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_sample        (in_sample),
    .in_channel       (in_channel),
    .in_phase         (in_phase),
    .cascade_in_valid (cascade_in_valid),
    .cascade_in_i     (cascade_in_i),
    .cascade_in_q     (cascade_in_q),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_i            (out_i),
    .out_q            (out_q),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_fwd_req      (cfg_fwd_req),
    .cfg_fwd_write    (cfg_fwd_write),
    .cfg_fwd_addr     (cfg_fwd_addr),
    .cfg_fwd_wdata    (cfg_fwd_wdata),
    .cfg_fwd_ack      (cfg_fwd_ack),
    .cfg_fwd_rdata    (cfg_fwd_rdata),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  string     test;
  real       period;
  real       fast;
  realtime   last_edge;
  realtime   next_edge;
  bit        after_reset;
  bit        judging;
  int        records;
  int        cycle;
  int        checks;
  int        errors;
  outputs_t  want;
  stimulus_t record;

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  function automatic outputs_t sample_pins();
    outputs_t pins;
    pins = '0;
    pins.in_ready      = {3'd0, in_ready};
    pins.in_phase      = {3'd0, in_phase};
    pins.out_valid     = {3'd0, out_valid};
    pins.out_first     = {3'd0, out_first};
    pins.out_i         = out_i;
    pins.out_q         = out_q;
    pins.cfg_ack       = {3'd0, cfg_ack};
    pins.cfg_rdata     = cfg_rdata;
    pins.cfg_fwd_req   = {3'd0, cfg_fwd_req};
    pins.cfg_fwd_write = {3'd0, cfg_fwd_write};
    pins.cfg_fwd_addr  = {3'd0, cfg_fwd_addr};
    pins.cfg_fwd_wdata = cfg_fwd_wdata;
    return pins;
  endfunction

  task automatic finish_run();
    $display("compared %0d quarter cycles in %0d checks, %0d mismatches", cycle, checks, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Compare every output pin with the model
  task automatic check(string where);
    outputs_t pins;
    if (!judging) begin
      return;
    end
    pins = sample_pins();
    checks++;
    if (pins !== want) begin
      errors++;
      $display("ERROR %s, record %0d, %.3f ns", where, cycle, $realtime);
      $display("  in_ready %h/%h in_phase %h/%h out_valid %h/%h out_first %h/%h out_i %h/%h out_q %h/%h",
               pins.in_ready[0], want.in_ready[0], pins.in_phase[0], want.in_phase[0],
               pins.out_valid[0], want.out_valid[0], pins.out_first[0], want.out_first[0],
               pins.out_i, want.out_i, pins.out_q, want.out_q);
      $display("  cfg_ack %h/%h cfg_rdata %h/%h fwd_req %h/%h fwd_write %h/%h fwd_addr %h/%h fwd_wdata %h/%h",
               pins.cfg_ack[0], want.cfg_ack[0], pins.cfg_rdata, want.cfg_rdata,
               pins.cfg_fwd_req[0], want.cfg_fwd_req[0], pins.cfg_fwd_write[0], want.cfg_fwd_write[0],
               pins.cfg_fwd_addr[8:0], want.cfg_fwd_addr[8:0], pins.cfg_fwd_wdata, want.cfg_fwd_wdata);
      if (errors >= MaxErrors) begin
        finish_run();
      end
    end
  endtask

  task automatic apply(stimulus_t value);
    in_valid         = value.in_valid[0];
    in_channel       = value.in_channel;
    in_sample        = value.in_sample;
    slot_sync        = value.slot_sync[0];
    cascade_in_valid = value.cascade_valid[0];
    cascade_in_i     = value.cascade_i;
    cascade_in_q     = value.cascade_q;
    cfg_req          = value.cfg_req[0];
    cfg_write        = value.cfg_write[0];
    cfg_addr         = value.cfg_addr[8:0];
    cfg_wdata        = value.cfg_wdata;
    cfg_fwd_ack      = value.fwd_ack[0];
    cfg_fwd_rdata    = value.fwd_rdata;
  endtask

  // Pulse the clock for one fast high phase, as the top's gate does
  task automatic pulse(realtime moment);
    wait_until(moment);
    clk = 1'b1;
    #(fast / 8.0);
    check("after an edge");
    #(fast / 2.0 - fast / 8.0);
    clk = 1'b0;
  endtask

  // Check at the middle of every fast phase before a moment
  task automatic check_until(realtime moment);
    realtime middle;
    for (int phase = 0; phase < 4; phase++) begin
      middle = last_edge + real'(phase) * fast + fast / 2.0;
      if (middle > $realtime && middle < moment) begin
        wait_until(middle);
        check("between edges");
      end
    end
  endtask

  // One quarter cycle: inputs at the record's fast phase, then the edge
  task automatic quarter_cycle(stimulus_t value, outputs_t after);
    realtime moment;
    int      phase;
    phase = int'(value.phase);
    if (after_reset) begin
      last_edge = next_edge - 4.0 * fast;
      moment = $realtime + fast / 8.0;
    end else begin
      next_edge = last_edge + 4.0 * fast;
      moment = last_edge + real'(phase) * fast + fast / 8.0;
    end
    after_reset = 1'b0;
    check_until(moment);
    wait_until(moment);
    apply(value);
    #(fast / 16.0);
    check("after the inputs");
    check_until(next_edge);
    want = after;
    pulse(next_edge);
    last_edge = next_edge;
  endtask

  // A reset as the top gives it: asserted at any time, the clock passing every fast edge while it
  // holds, released one fast period before the next quarter edge
  task automatic reset_cycle(stimulus_t value, outputs_t during);
    realtime fall;
    realtime release_grid;
    int      edges;
    int      phase;
    int      reset_phase;
    phase = int'(value.phase);
    reset_phase = int'(value.reset_phase);
    if (after_reset) begin
      last_edge = $realtime;
    end
    after_reset = 1'b0;
    edges = int'(value.reset_edges);
    fall = last_edge + real'(reset_phase) * fast + 3.0 * fast / 8.0;
    if (phase <= reset_phase) begin
      check_until(last_edge + real'(phase) * fast + fast / 8.0);
      wait_until(last_edge + real'(phase) * fast + fast / 8.0);
      apply(value);
    end
    check_until(fall);
    wait_until(fall);
    rst_n = 1'b0;
    judging = 1'b1;
    want = during;
    #(fast / 16.0);
    check("in reset");
    if (phase > reset_phase) begin
      apply(value);
      #(fast / 16.0);
      check("in reset");
    end
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      pulse(last_edge + real'(reset_phase + edge_number) * fast);
    end
    release_grid = last_edge + real'(reset_phase + (edges < 2 ? 2 : edges)) * fast;
    wait_until(release_grid - fast / 4.0);
    check("in reset");
    wait_until(release_grid + fast / 8.0);
    rst_n = 1'b1;
    #(fast / 16.0);
    check("after the release");
    next_edge = release_grid + fast;
    after_reset = 1'b1;
  endtask

  // Watchdog, a record takes at most 70 quarter periods
  initial begin
    realtime limit;
    wait (records > 0);
    limit = (records + 2) * 70.0 * period;
    #(limit);
    $display("ERROR watchdog after %.0f ns at record %0d of %0d", limit, cycle, records);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 29.628;
    end
    fast = period / 4.0;

    // Load the cases written by the reference model
    for (int index = 0; index < Depth; index++) begin
      stimulus[index] = '0;
      stimulus[index].op = Last;
    end
    $readmemh({"tests/partition/cases/", test, "_stimulus.hex"}, stimulus);
    $readmemh({"tests/partition/cases/", test, "_expected.hex"}, expected);
    records = 0;
    while (records < Depth && stimulus[records].op != Last) begin
      records++;
    end
    $display("test %s: %0d records, quarter period %.3f ns", test, records, period);
    if (records == 0 || stimulus[0].op != Reset) begin
      $display("ERROR no cases for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end

    errors      = 0;
    checks      = 0;
    judging     = 1'b0;
    after_reset = 1'b0;
    last_edge   = 0.0;
    for (cycle = 0; cycle < records; cycle++) begin
      record = stimulus[cycle];
      if (record.op == Reset) begin
        reset_cycle(record, expected[cycle]);
      end else begin
        quarter_cycle(record, expected[cycle]);
      end
      if (cycle % 2000 == 1999) begin
        $display("quarter cycle %0d of %0d, %0d mismatches", cycle + 1, records, errors);
      end
    end
    #(fast);
    check("at the end");
    finish_run();
  end

endmodule
