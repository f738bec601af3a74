// Top-level testbench of fca_top

`timescale 1ns/1ps

// Select the functional models of the kit's memories, which follow this file
`ifndef FUNCTIONAL
`define FUNCTIONAL
`endif

// Branch filter taps of the design, as the top takes them
`ifndef FCA_TAPS
`define FCA_TAPS 4
`endif

module fca_tb;

  // Ports
  real   period_ns = 7.407;
  string test = "workload";
  logic  clk = 1'b0;
  logic  clk_reg = 1'b0;
  logic  rst_n = 1'b1;
  logic  rst_reg_n = 1'b1;
  logic  frame_sync = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [95:0] in_sample = '0;
  logic [15:0] in_channel = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_mode = 1'b0;
  logic [3:0]  in_ready;
  logic [3:0]  in_phase;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic        out_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  fca_top dut (
    .clk        (clk),
    .clk_reg    (clk_reg),
    .rst_n      (rst_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sample  (in_sample),
    .in_channel (in_channel),
    .in_phase   (in_phase),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_valid  (out_valid),
    .frame_sync (frame_sync),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Clocks, the register clock at its own phase
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 3.1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("bench: fast period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Divider model and output monitor
  logic judging = 1'b0;
  logic forbid_valid = 1'b1;
  logic window = 1'b0;
  int   fast_edge;
  logic phase_known;
  logic quarter_edge;
  int   quarter_index;
  int   sync_edge;
  int   divider_errors;
  int   valid_count;
  int   window_cycles;
  int   window_valid;
  int   compared_blocks;
  int   first_latency;
  int   monitor_errors;

  fca_tb_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .judging       (judging),
    .frame_sync    (frame_sync),
    .in_phase      (in_phase),
    .in_ready      (in_ready),
    .fast_edge     (fast_edge),
    .known         (phase_known),
    .quarter_edge  (quarter_edge),
    .quarter_index (quarter_index),
    .sync_edge     (sync_edge),
    .errors        (divider_errors)
  );

  fca_tb_monitor u_monitor (
    .clk             (clk),
    .judging         (judging),
    .fast_edge       (fast_edge),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .forbid_valid    (forbid_valid),
    .window          (window),
    .valid_count     (valid_count),
    .window_cycles   (window_cycles),
    .window_valid    (window_valid),
    .compared_blocks (compared_blocks),
    .first_latency   (first_latency),
    .errors          (monitor_errors)
  );

  // Errors and verdict
  int errors = 0;
  int rdata_edges = 0;

  task automatic miss(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic finish_run;
    int total;
    total = errors + divider_errors + monitor_errors;
    $display("bench: reg_rdata checked at %0d clk_reg edges", rdata_edges);
    $display("bench: %0d fast cycles, %0d with out_valid; %0d bench, %0d divider and %0d monitor errors", fast_edge,
             valid_count, errors, divider_errors, monitor_errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test, total);
      $error("test %s failed", test);
    end
    $finish;
  endtask

  // Watchdog on every run
  real watchdog_us = 3000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    miss($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    finish_run();
  end

  // Waits, counted in falling edges so that the bench never races a rising one
  task automatic fast_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_fast_edge(input int edge_number);
    while (fast_edge < edge_number)
      @(negedge clk);
  endtask

  task automatic wait_quarter(input int index);
    while (quarter_index < index)
      @(negedge clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge clk_reg);
  endtask

  // Frame sync, sampled high at fast edge sync_at
  task automatic send_sync(input int sync_at);
    wait_fast_edge(sync_at - 1);
    frame_sync = 1'b1;
    @(negedge clk);
    frame_sync = 1'b0;
  endtask

  // Register port, four-phase handshake driven at the falling edge of clk_reg
  localparam int REG_TIMEOUT = 200;
  logic [31:0] read_value = '0;
  int          ack_edges = 0;
  logic        port_busy = 1'b0;

  task automatic reg_start(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic reg_finish(output logic ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    ack_edges = waited;
    if (reg_ack !== 1'b1) begin
      ok = 1'b0;
      reg_req = 1'b0;
      return;
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    @(negedge clk_reg);
    if (reg_ack !== 1'b0 && rst_reg_n && judging)
      miss("reg_ack still high one clk_reg edge after reg_req fell");
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0)
      ok = 1'b0;
  endtask

  // One access at a time, for processes that use the port side by side
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    logic ok;
    while (port_busy)
      @(negedge clk_reg);
    port_busy = 1'b1;
    reg_start(write, address, data);
    reg_finish(ok);
    if (!ok)
      miss($sformatf("register %s of 0x%03h timed out", write ? "write" : "read", address));
    value = read_value;
    port_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] got;
    reg_read_word(address, got);
    if ((got & mask) !== (value & mask))
      miss($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, got,
                     value, mask));
  endtask

  // Time to the acknowledge from an idle bridge, in clk_reg edges after the accepting edge
  task automatic reg_timed(input logic [11:0] address, input int earliest, input int latest, input string what);
    logic [31:0] got;
    reg_cycles(4);
    reg_read_word(address, got);
    if (ack_edges - 1 < earliest || ack_edges - 1 > latest)
      miss($sformatf("%s: reg_ack rose at clk_reg edge %0d after the accepting edge, expected %0d to %0d", what,
                     ack_edges - 1, earliest, latest));
  endtask

  // Check that reg_rdata changes only where reg_ack rises
  // Sample at the falling edges of clk_reg, one rising edge apart, and skip an interval in which
  // rst_reg_n was low, because that reset clears reg_rdata at any time.
  logic [31:0] rdata_before = '0;
  logic        ack_before = 1'b0;
  logic        rdata_reset = 1'b1;

  always @(negedge rst_reg_n)
    rdata_reset = 1'b1;

  always @(negedge clk_reg) begin
    if (!rdata_reset && rst_reg_n === 1'b1) begin
      rdata_edges++;
      if (reg_rdata !== rdata_before && !(reg_ack === 1'b1 && ack_before !== 1'b1))
        miss($sformatf("reg_rdata changed from 0x%08h to 0x%08h at the clk_reg edge at %0.1f ns, reg_ack %b then %b",
                       rdata_before, reg_rdata, $realtime - REG_PERIOD_NS / 2.0, ack_before, reg_ack));
    end
    rdata_before = reg_rdata;
    ack_before = reg_ack;
    rdata_reset = rst_reg_n !== 1'b1;
  end

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [31:0] ID_VALUE = 32'h46434131;
  localparam logic [31:0] RESYNC = 32'h1;
  localparam logic [31:0] FRAME_ERROR = 32'h2;
  localparam logic [31:0] CFG_DROPPED = 32'h4;
  localparam logic [31:0] RUNNING = 32'h100;
  localparam logic [31:0] RATE_RESET = 32'h0100_0000;
  localparam logic [31:0] LOOP_RESET = 32'h0000_000d;

  function automatic logic [11:0] part_address(input int partition, input logic [7:0] local_address);
    return {1'b1, partition[1:0], 1'b0, local_address};
  endfunction

  task automatic expect_status(input logic [31:0] value, input string what);
    reg_expect(STATUS, 32'h107, value, what);
  endtask

  // Case file: header, tables, ingress rows and coefficients, as the case generator writes them
  localparam int CASE_WORDS = 1 << 18;
  localparam int CASE_MAGIC = 32'h46434131;
  localparam int H_TAPS = 1;
  localparam int H_QUARTERS = 2;
  localparam int H_INGRESS = 3;
  localparam int H_COEF = 4;
  localparam int H_BLOCKS_COUNT = 5;
  localparam int H_BLOCKS = 6;
  localparam int H_WRITES_COUNT = 7;
  localparam int H_WRITES = 8;
  localparam int H_SYNCS_COUNT = 9;
  localparam int H_SYNCS = 10;
  localparam int H_FEED_START = 11;
  localparam int H_MIN_BLOCKS = 12;
  localparam int H_STATUS_QUARTER = 13;
  localparam int H_STATUS = 14;
  localparam int H_TIMED_COUNT = 15;
  localparam int H_TIMED = 16;
  localparam int H_EXTRA_COUNT = 17;
  localparam int H_EXTRA = 18;
  localparam int H_COEF_WORDS = 19;
  localparam int H_SAMPLE_COUNT = 20;
  localparam int H_FEED_MODE = 21;

  logic [31:0] case_words [CASE_WORDS];
  string       case_name = "";

  // Release 1.0's 4-tap cases sit in tests/cases, every other tap count's in a folder of its own.
  // +cases=FOLDER/ reads another folder, which shows that a case of another tap count is refused.
  localparam int TAPS = `FCA_TAPS;

  function automatic string case_folder;
    string folder;
    if ($value$plusargs("cases=%s", folder))
      return folder;
    if (TAPS == 4)
      return "tests/cases/";
    return $sformatf("tests/cases/taps%0d/", TAPS);
  endfunction

  function automatic int header(input int position);
    return int'(case_words[position]);
  endfunction

  function automatic int table_word(input int position, input int index);
    return int'(case_words[header(position) + index]);
  endfunction

  task automatic load_case(input string name);
    string file;
    case_name = name;
    file = {case_folder(), name, ".hex"};
    $display("bench: loading %s", file);
    for (int n = 0; n < CASE_WORDS; n++)
      case_words[n] = '0;
    $readmemh(file, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      miss($sformatf("%s has no valid header", file));
      finish_run();
    end
    $display("bench: case %s for %0d taps, %0d quarters of ingress, %0d blocks, %0d writes, %0d syncs", name,
             header(H_TAPS), header(H_QUARTERS), header(H_BLOCKS_COUNT), header(H_WRITES_COUNT),
             header(H_SYNCS_COUNT));
    for (int n = 0; n < header(H_BLOCKS_COUNT); n++)
      u_monitor.set_block(n, table_word(H_BLOCKS, 5 * n), table_word(H_BLOCKS, 5 * n + 1),
                          table_word(H_BLOCKS, 5 * n + 2), table_word(H_BLOCKS, 5 * n + 3),
                          table_word(H_BLOCKS, 5 * n + 4));
    if (header(H_TAPS) != TAPS) begin
      miss($sformatf("%s was written for %0d taps, the design has %0d", file, header(H_TAPS), TAPS));
      finish_run();
    end
    u_monitor.load_samples({case_folder(), name, "_out.hex"}, header(H_SAMPLE_COUNT));
  endtask

  // Ingress: the case's rows, or the generated feed that the case names
  localparam int FORMULA_BURST = 512;
  logic feeding = 1'b0;
  int   since_quarter = 100;
  int   refused = 0;

  // Free feed: every partition is offered a sample at all times, the next channel after each
  // quarter edge, which the bench tells from in_phase. It needs no divider model.
  logic       offering = 1'b0;
  logic [3:0] offered_phase = '0;
  int         offered [4] = '{0, 0, 0, 0};

  task automatic offer_rows;
    for (int p = 0; p < 4; p++) begin
      if (in_phase[p] !== offered_phase[p])
        offered[p]++;
      in_valid[p] = 1'b1;
      in_channel[4 * p +: 4] = 4'(offered[p]);
      in_sample[24 * p +: 24] = {12'(offered[p] * 37 + p * 101 - 900), 12'(offered[p] * 53 - p * 67 + 400)};
    end
    offered_phase = in_phase;
  endtask

  // Generate the case generator's feed: a burst of 32 samples for each channel, then one sample
  // every fourth quarter edge, channels in turn. Channel 15 of the west partitions stays idle.
  // The limits feed sends full-scale values, whose sign changes every 64 quarter edges on channels
  // 0 to 7 and every 1024 on the others, floods channel 3 of partition 1 and starves channel 5 of
  // partition 3 after the burst. Q is the complement of I on channels 0 to 7 and equal to it on
  // the others, so that both parts of channels c and c + 8 reach opposite full scales.
  localparam int IDLE_CHANNEL = 15;

  function automatic logic [31:0] formula_row(input int partition, input int quarter, input int start,
                                              input logic limits);
    int index;
    int channel;
    int value_i;
    int value_q;
    index = quarter - start;
    if (index < 0)
      return '0;
    if (index < FORMULA_BURST)
      channel = index % 16;
    else if ((index - FORMULA_BURST) % 4 == 0)
      channel = (index - FORMULA_BURST) / 4 % 16;
    else if (limits && (index - FORMULA_BURST) % 8 == 2 && partition == 1)
      channel = 3;
    else
      return '0;
    if (partition % 2 == 0 && channel == IDLE_CHANNEL)
      return '0;
    if (limits) begin
      if (index >= FORMULA_BURST && partition == 3 && channel == 5)
        return '0;
      value_i = quarter / (channel < 8 ? 64 : 1024) % 2 == 1 ? 2047 : -2048;
      value_q = channel < 8 ? -1 - value_i : value_i;
    end else begin
      value_i = (quarter * 29 + partition * 71 + channel * 5) % 3001 - 1500;
      value_q = (quarter * 53 + partition * 17 + channel * 11 + 1000) % 3001 - 1500;
    end
    return {3'b000, 1'b1, 4'(channel), 12'(value_i), 12'(value_q)};
  endfunction

  always @(posedge clk)
    since_quarter = quarter_edge ? 0 : since_quarter + 1;

  // Drive one fast cycle after a quarter edge the row that the next quarter edge captures
  always @(negedge clk) begin
    if (since_quarter == 1 && quarter_index >= 0) begin
      for (int p = 0; p < 4; p++) begin
        logic [31:0] row;
        row = '0;
        if (feeding && quarter_index + 1 < header(H_QUARTERS)) begin
          if (header(H_FEED_MODE) == 1)
            row = case_words[header(H_INGRESS) + 4 * (quarter_index + 1) + p];
          else
            row = formula_row(p, quarter_index + 1, header(H_FEED_START), header(H_FEED_MODE) == 3);
        end
        in_valid[p] = row[28];
        in_channel[4 * p +: 4] = row[27:24];
        in_sample[24 * p +: 24] = row[23:0];
        if (row[28] && in_ready[p] !== 1'b1)
          refused++;
      end
    end
    if (!phase_known || !feeding)
      in_valid = '0;
    if (offering)
      offer_rows();
  end

  // Start-up: both resets, then the first sync
  localparam int FIRST_SYNC = 40;
  int first_sync = -1;

  task automatic reset_both;
    #1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fast_cycles(6);
    judging = 1'b1;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic start_up;
    reset_both();
    send_sync(fast_edge + FIRST_SYNC);
    first_sync = sync_edge;
    wait_fast_edge(first_sync + 6);
  endtask

  // Write the coefficient words of the case, branch by branch
  task automatic load_coefficients;
    int per_branch;
    per_branch = header(H_COEF_WORDS) / 64;
    $display("bench: writing %0d coefficient words at fast edge %0d", 64 * per_branch, fast_edge);
    for (int branch = 0; branch < 64; branch++)
      for (int word = 0; word < per_branch; word++)
        reg_write_word(12'h400 + 12'(4 * branch + word), case_words[header(H_COEF) + 4 * branch + word]);
    check_taps();
  endtask

  // A 4-tap build has no coefficient memory 1, whose words read 0: tell a case made for
  // another tap count before its samples fail
  task automatic check_taps;
    logic [31:0] got;
    if (header(H_TAPS) == 4) begin
      reg_write_word(12'h4fe, 32'h0001_0001);
      reg_read_word(12'h4fe, got);
      if (got !== 32'h0)
        miss("the design keeps coefficient word 2, so it is no 4-tap build as the case is: write the cases again");
    end else begin
      reg_read_word(12'h402, got);
      if (got !== case_words[header(H_COEF) + 2])
        miss($sformatf("coefficient word 2 reads 0x%08h, as in a 4-tap build, but the case is for %0d taps",
                       got, header(H_TAPS)));
    end
  endtask

  // Partition writes of the case, all acknowledged before the feed starts
  task automatic case_writes;
    for (int n = 0; n < header(H_WRITES_COUNT); n++)
      reg_write_word(part_address(table_word(H_WRITES, 3 * n), 8'(table_word(H_WRITES, 3 * n + 1))),
                     case_words[header(H_WRITES) + 3 * n + 2]);
    if (quarter_index >= header(H_FEED_START))
      miss($sformatf("partition writes ended at quarter %0d, after the feed start at %0d", quarter_index,
                     header(H_FEED_START)));
    $display("bench: %0d partition writes done at quarter %0d", header(H_WRITES_COUNT), quarter_index);
  endtask

  // Writes that the case places between two visits of their channel
  task automatic case_timed_writes;
    for (int n = 0; n < header(H_TIMED_COUNT); n++) begin
      wait_quarter(table_word(H_TIMED, 5 * n));
      reg_write_word(part_address(table_word(H_TIMED, 5 * n + 2), 8'(table_word(H_TIMED, 5 * n + 3))),
                     case_words[header(H_TIMED) + 5 * n + 4]);
      if (quarter_index >= table_word(H_TIMED, 5 * n + 1))
        miss($sformatf("timed write %0d acknowledged at quarter %0d, after its deadline %0d", n, quarter_index,
                       table_word(H_TIMED, 5 * n + 1)));
    end
  endtask

  // Resyncs of the case, at fast edges counted from the first sync
  task automatic case_syncs;
    for (int n = 1; n < header(H_SYNCS_COUNT); n++) begin
      send_sync(first_sync + table_word(H_SYNCS, n));
      if ((table_word(H_SYNCS, n) - table_word(H_SYNCS, n - 1)) % 128 != 0)
        u_monitor.flush_at(sync_edge + 2);
    end
  endtask

  // Sticky STATUS flags of all 64 channels against the model
  task automatic check_status;
    logic [31:0] got;
    wait_quarter(header(H_STATUS_QUARTER));
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 16; c++) begin
        reg_read_word(part_address(p, 8'(8'h10 + c)), got);
        if ((got & 32'h700) !== case_words[header(H_STATUS) + 16 * p + c])
          miss($sformatf("STATUS of partition %0d channel %0d reads 0x%03h, the model has 0x%03h", p, c,
                         got & 32'h700, case_words[header(H_STATUS) + 16 * p + c]));
      end
    $display("bench: STATUS flags of 64 channels checked from quarter %0d", header(H_STATUS_QUARTER));
  endtask

  // Clear the flags of the channels that the case lists, then read them back cleared
  task automatic clear_flags;
    logic [31:0] got;
    int flagged;
    flagged = table_word(H_EXTRA, 0);
    for (int n = 0; n < flagged; n++) begin
      int p;
      int c;
      p = table_word(H_EXTRA, 1 + n) / 16;
      c = table_word(H_EXTRA, 1 + n) % 16;
      reg_write_word(part_address(p, 8'(8'h10 + c)), 32'h300);
      reg_read_word(part_address(p, 8'(8'h10 + c)), got);
      if (got[9:8] !== 2'b00 || got[10] !== 1'b1)
        miss($sformatf("STATUS of partition %0d channel %0d reads 0x%03h after clearing", p, c, got));
    end
    if (quarter_index >= header(H_QUARTERS))
      miss("the flags were cleared after the ingress had ended");
    $display("bench: cleared the flags of %0d channels at quarter %0d", flagged, quarter_index);
  endtask

  // Integrators that the case lists, against the model
  task automatic integrators;
    for (int n = 0; n < header(H_EXTRA_COUNT) / 2; n++) begin
      int p;
      int c;
      p = table_word(H_EXTRA, 2 * n) / 16;
      c = table_word(H_EXTRA, 2 * n) % 16;
      reg_expect(part_address(p, 8'(8'h30 + c)), 32'hffffffff, case_words[header(H_EXTRA) + 2 * n + 1],
                 $sformatf("INTEG of partition %0d channel %0d", p, c));
    end
    $display("bench: %0d saturated integrators checked at quarter %0d", header(H_EXTRA_COUNT) / 2, quarter_index);
  endtask

  // Run a case: traffic, coefficients, the load bit, then every block against the model
  logic clear_after_status = 1'b0;
  logic check_integrators = 1'b0;

  task automatic run_case(input string name);
    load_case(name);
    run_loaded_case();
  endtask

  task automatic run_loaded_case;
    start_up();
    u_monitor.restart(first_sync);
    forbid_valid = 1'b1;
    feeding = 1'b1;
    case_writes();
    fork
      case_timed_writes();
      case_syncs();
    join_none
    load_coefficients();
    forbid_valid = 1'b0;
    $display("bench: setting coef_loaded at fast edge %0d", fast_edge);
    reg_write_word(CONTROL, 32'h1);
    if (header(H_STATUS_QUARTER) > 0)
      check_status();
    if (clear_after_status)
      clear_flags();
    if (check_integrators)
      integrators();
    while (!u_monitor.finished() && quarter_index < header(H_QUARTERS) + 64)
      @(negedge clk);
    if (compared_blocks < header(H_MIN_BLOCKS))
      miss($sformatf("%0d blocks compared, the case needs %0d", compared_blocks, header(H_MIN_BLOCKS)));
    $display("bench: case %s compared %0d blocks", case_name, compared_blocks);
    reg_expect(STATUS, FRAME_ERROR | CFG_DROPPED | RUNNING, RUNNING, "STATUS at the end of the case");
    if (refused != 0)
      miss($sformatf("%0d ingress samples met in_ready low", refused));
  endtask

  // Sustained workload: throughput, latency, and the output going idle with the load bit
  task automatic test_workload;
    fork
      run_case("workload");
      begin
        wait (compared_blocks == 4);
        window = 1'b1;
        wait (compared_blocks == 36 || u_monitor.finished());
        window = 1'b0;
        $display("FIGURE output_samples_per_cycle %0.4f", real'(window_valid) / real'(window_cycles));
        $display("FIGURE frame_latency_cycles %0d", first_latency);
      end
    join
    if (window_cycles < 32 * 128)
      miss($sformatf("throughput window of %0d fast cycles, under 32 frames", window_cycles));
    if (first_latency > 200)
      miss($sformatf("frame latency %0d fast cycles, over the limit of 200", first_latency));

    // Clear the load bit: the output must go idle within three frames
    u_monitor.stop();
    reg_write_word(CONTROL, 32'h0);
    fast_cycles(3 * 128);
    forbid_valid = 1'b1;
    fast_cycles(2 * 128);
    $display("bench: output idle after coef_loaded was cleared");
    $display("FIGURE cycles %0d", fast_edge);
  endtask

  // Late, idle and rate-stepped channels
  task automatic test_channels;
    run_case("channels");
  endtask

  // Flooded and starved channels, and their flags cleared
  task automatic test_overflow;
    clear_after_status = 1'b1;
    run_case("overflow");
  endtask

  // Full-scale samples, coefficients and rates, and saturated integrators
  task automatic test_limits;
    check_integrators = 1'b1;
    run_case("limits");
  endtask

  // Transition-band bins: a DFT at each bin's output frequency and at its image
  real bin_re [16];
  real bin_im [16];
  int  bin_index [16];
  real cosine [128];
  real sine [128];
  int  bin_count = 0;
  int  dft_start = -1;
  int  dft_length = 0;

  always @(negedge clk) begin
    int n;
    if (dft_start >= 0 && first_sync >= 0) begin
      n = fast_edge - first_sync - dft_start;
      if (n >= 0 && n < dft_length)
        for (int b = 0; b < bin_count; b++) begin
          int k;
          k = (bin_index[b] * n) % 128;
          bin_re[b] += $itor($signed(out_i)) * cosine[k] + $itor($signed(out_q)) * sine[k];
          bin_im[b] += $itor($signed(out_q)) * cosine[k] - $itor($signed(out_i)) * sine[k];
        end
    end
  end

  function automatic real magnitude(input int b);
    return $sqrt(bin_re[b] * bin_re[b] + bin_im[b] * bin_im[b]);
  endfunction

  task automatic test_bins;
    int bin_total;
    real reference;
    for (int k = 0; k < 128; k++) begin
      cosine[k] = $cos(2.0 * 3.14159265358979 * k / 128.0);
      sine[k] = $sin(2.0 * 3.14159265358979 * k / 128.0);
    end
    for (int b = 0; b < 16; b++) begin
      bin_re[b] = 0.0;
      bin_im[b] = 0.0;
    end
    load_case("bins");
    bin_total = table_word(H_EXTRA, 3);
    if (bin_total != 7)
      miss($sformatf("the bins case lists %0d bins, not 7", bin_total));
    bin_index[0] = table_word(H_EXTRA, 2);
    for (int b = 0; b < bin_total; b++) begin
      bin_index[1 + 2 * b] = table_word(H_EXTRA, 5 + 4 * b);
      bin_index[2 + 2 * b] = (table_word(H_EXTRA, 5 + 4 * b) + 64) % 128;
    end
    bin_count = 1 + 2 * bin_total;
    dft_length = table_word(H_EXTRA, 1);
    dft_start = table_word(H_EXTRA, 0);
    run_loaded_case();
    if (fast_edge - first_sync < dft_start + dft_length)
      miss("the bin measurement window was not reached");

    // Gain against the reference bin, image against the bin's own tone, to 0.15 and 0.5 dB
    reference = magnitude(0);
    for (int b = 0; b < bin_total; b++) begin
      real gain;
      real image;
      real gain_spec;
      real image_spec;
      gain = 20.0 * $log10(magnitude(1 + 2 * b) / reference);
      image = 20.0 * $log10(magnitude(2 + 2 * b) / magnitude(1 + 2 * b));
      gain_spec = $itor(table_word(H_EXTRA, 6 + 4 * b)) / 100.0;
      image_spec = $itor(table_word(H_EXTRA, 7 + 4 * b)) / 100.0;
      $display("bins: bin %0d gain %0.2f dB (specified %0.2f), image %0.2f dBc (specified %0.2f)",
               table_word(H_EXTRA, 4 + 4 * b), gain, gain_spec, image, image_spec);
      if (gain > gain_spec + 0.15 || gain < gain_spec - 0.15 || image > image_spec + 0.5 || image < image_spec - 0.5)
        miss($sformatf("bin %0d response differs from the specification", table_word(H_EXTRA, 4 + 4 * b)));
    end
  endtask

  // Resyncs at every frame phase in mid-traffic, with register reads all through them
  logic reading = 1'b0;

  task automatic read_during_traffic;
    int n;
    n = 0;
    while (reading) begin
      reg_expect(part_address(n % 4, 8'(n % 16)), 32'h01ffffff, RATE_RESET, "RATE during resyncs");
      reg_expect(part_address((n + 1) % 4, 8'h20), 32'h000000ff, LOOP_RESET, "LOOP during resyncs");
      reg_expect(ID, 32'hffffffff, ID_VALUE, "ID during resyncs");
      n++;
    end
    $display("bench: %0d rounds of register reads during the resyncs", n);
  endtask

  task automatic test_resync;
    fork
      run_case("resync");
      begin
        wait (forbid_valid == 1'b0);
        reading = 1'b1;
        read_during_traffic();
      end
      begin
        wait (u_monitor.finished() || quarter_index >= header(H_QUARTERS));
        reading = 1'b0;
      end
    join
  endtask

  // Register map: top registers, coefficient words, partition registers through both buses
  localparam logic [11:0] UNMAPPED [8] = '{12'h003, 12'h004, 12'h0ff, 12'h100, 12'h3ff, 12'h500, 12'h6ab, 12'h7ff};
  localparam logic [7:0] PART_UNMAPPED [6] = '{8'h21, 8'h2f, 8'h40, 8'h7f, 8'h80, 8'hff};

  function automatic logic [31:0] coefficient_pattern(input int word);
    return {8'(word), 8'(~word), 8'(word * 7), 8'(word + 8'h33)};
  endfunction

  function automatic logic [31:0] rate_pattern(input int partition, input int channel);
    return {7'h55, 25'(32'h00a5_0000 + 32'(partition) * 32'h0001_1000 + 32'(channel) * 32'h0000_0111)};
  endfunction

  // A sync at many points of a partition access: the access completes and takes effect
  task automatic resync_during_access;
    for (int d = 0; d < 48; d++) begin
      fork
        reg_write_word(part_address(d % 4, 8'(d % 16)), 32'h0080_0000 + d);
        begin
          fast_cycles(d * 3);
          send_sync(fast_edge + 2 + d % 5);
        end
      join
      reg_expect(part_address(d % 4, 8'(d % 16)), 32'h01ffffff, 32'h0080_0000 + d, "RATE written across a sync");
    end
    $display("bench: 48 partition writes with a sync during the access");
  endtask

  task automatic test_regs;
    logic [31:0] pattern;
    logic upper_built;

    // Partition accesses before the first sync are answered with 0 and dropped
    reset_both();
    expect_status(32'h0, "STATUS after reset");
    reg_write_word(part_address(1, 8'h20), 32'h77);
    reg_expect(part_address(0, 8'h20), 32'hffffffff, 32'h0, "partition read before the first sync");
    expect_status(CFG_DROPPED, "STATUS after a dropped partition access");
    reg_write_word(STATUS, CFG_DROPPED);
    expect_status(32'h0, "STATUS after clearing CFG_DROPPED");
    send_sync(fast_edge + 10);
    first_sync = sync_edge;
    wait_fast_edge(first_sync + 6);
    expect_status(RESYNC | RUNNING, "STATUS after the first sync");
    reg_expect(part_address(1, 8'h20), 32'hffffffff, LOOP_RESET, "LOOP after a dropped write");

    // Acknowledge times from an idle bridge
    reg_timed(ID, 5, 6, "ID");
    reg_timed(CONTROL, 5, 6, "CONTROL");
    reg_timed(STATUS, 5, 6, "STATUS");
    reg_timed(12'h123, 5, 6, "unmapped");
    reg_timed(12'h4a7, 6, 7, "COEF");
    for (int p = 0; p < 4; p++)
      reg_timed(part_address(p, 8'h20), 1, 17, "partition");

    // Top registers
    reg_expect(ID, 32'hffffffff, ID_VALUE, "ID");
    reg_write_word(ID, 32'h0);
    reg_expect(ID, 32'hffffffff, ID_VALUE, "ID after a write");
    reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL after reset");
    reg_write_word(STATUS, 32'hffffffff);
    expect_status(RUNNING, "STATUS after clearing every flag");

    // The output stays idle until the load bit is set, runs with it, and goes idle again
    fast_cycles(3 * 128);
    if (valid_count != 0)
      miss("out_valid was high before the coefficients were loaded");
    forbid_valid = 1'b0;
    reg_write_word(CONTROL, 32'hffffffff);
    reg_expect(CONTROL, 32'hffffffff, 32'h1, "CONTROL set");
    fast_cycles(3 * 128);
    if (valid_count < 128)
      miss($sformatf("%0d samples with out_valid in three frames after the load bit was set", valid_count));
    reg_write_word(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL cleared");
    fast_cycles(3 * 128);
    forbid_valid = 1'b1;
    fast_cycles(2 * 128);

    // Unmapped top addresses read 0 and ignore writes
    foreach (UNMAPPED[n]) begin
      reg_write_word(UNMAPPED[n], 32'hffffffff);
      reg_expect(UNMAPPED[n], 32'hffffffff, 32'h0, $sformatf("unmapped 0x%03h", UNMAPPED[n]));
    end

    // Coefficient words, each a pattern of its own address; a 4-tap build has no words 2 and 3
    for (int word = 0; word < 256; word++)
      reg_write_word(12'h400 + 12'(word), coefficient_pattern(word));
    upper_built = TAPS > 4;
    if (upper_built)
      $display("bench: %0d taps, coefficient words 2 and 3 kept", TAPS);
    else
      $display("bench: %0d taps, coefficient words 2 and 3 read zero", TAPS);
    for (int word = 0; word < 256; word++) begin
      pattern = coefficient_pattern(word);
      if (!upper_built && word % 4 >= 2)
        pattern = 32'h0;
      reg_expect(12'h400 + 12'(word), 32'hffffffff, pattern, $sformatf("coefficient word %0d", word));
    end

    // Partition registers, a distinct value in every partition
    for (int p = 0; p < 4; p++) begin
      reg_expect(part_address(p, 8'h20), 32'hffffffff, LOOP_RESET, "LOOP after reset");
      for (int c = 0; c < 16; c++) begin
        reg_expect(part_address(p, 8'(c)), 32'hffffffff, RATE_RESET, "RATE after reset");
        reg_expect(part_address(p, 8'(8'h10 + c)), 32'hffffffff, 32'h0, "STATUS without traffic");
        reg_expect(part_address(p, 8'(8'h30 + c)), 32'hffffffff, 32'h0, "INTEG without traffic");
        reg_write_word(part_address(p, 8'(c)), rate_pattern(p, c));
      end
      reg_write_word(part_address(p, 8'h20), 32'hffffff50 | p);
      foreach (PART_UNMAPPED[n]) begin
        reg_write_word(part_address(p, PART_UNMAPPED[n]), 32'hffffffff);
        reg_expect(part_address(p, PART_UNMAPPED[n]), 32'hffffffff, 32'h0,
                   $sformatf("partition %0d unmapped 0x%02h", p, PART_UNMAPPED[n]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      reg_expect(part_address(p, 8'h20), 32'hffffffff, 32'h00000050 | p, "LOOP written");
      reg_expect(part_address(p, 8'h20) | 12'h100, 32'hffffffff, 32'h00000050 | p, "LOOP with address bit 8 set");
      for (int c = 0; c < 16; c++)
        reg_expect(part_address(p, 8'(c)), 32'hffffffff, rate_pattern(p, c) & 32'h01ffffff, "RATE written");
    end
    resync_during_access();
  endtask

  // Resets: minimum lengths, the restart case, and the words that a reset sweep writes
  localparam real REG_RESET_NS = 40.0;
  localparam int RESTART_BLOCKS = 3;
  localparam int ACK_HOLD = 4;
  localparam int SWEEP = 96;

  // The sweep writes RATE of an idle channel under rst_reg_n alone, which the output does not
  // see. Under rst_n the partitions are in reset, so it writes two coefficient words, with the
  // output compare stopped, and restores them before the next sync.
  localparam logic [11:0] SENTINEL = 12'h400;
  localparam logic [11:0] COEF_SWEEP [2] = '{12'h4fc, 12'h4fd};

  function automatic logic [11:0] sweep_address(input logic fast, input int d);
    if (fast)
      return COEF_SWEEP[d % 2];
    return part_address(2 * (d % 2), 8'(IDLE_CHANNEL));
  endfunction

  function automatic logic [31:0] sweep_value(input logic fast, input int d);
    if (fast)
      return 32'h5a00_0000 | d;
    return 32'h00a0_0000 | d;
  endfunction

  function automatic logic [31:0] case_coefficient(input logic [11:0] address);
    return case_words[header(H_COEF) + int'(address[7:0])];
  endfunction

  // Pulse the resets for their minimum length
  task automatic pulse_resets(input logic fast, input logic register);
    if (fast) begin
      u_monitor.stop();
      rst_n = 1'b0;
    end
    if (register)
      rst_reg_n = 1'b0;
    fork
      if (fast) begin
        #(period_ns);
        rst_n = 1'b1;
      end
      if (register) begin
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic wait_compared(input int count);
    int target;
    target = compared_blocks + count;
    while (compared_blocks < target && quarter_index < header(H_QUARTERS))
      @(negedge clk);
    if (compared_blocks < target)
      miss($sformatf("only %0d of %0d blocks compared", compared_blocks - target + count, count));
  endtask

  // Start the restart case with its resync and compare a few blocks before any reset
  task automatic start_traffic;
    load_case("restart");
    start_up();
    u_monitor.restart(first_sync);
    fork
      case_syncs();
    join_none
    feeding = 1'b1;
    load_coefficients();
    forbid_valid = 1'b0;
    reg_write_word(CONTROL, 32'h1);
    wait_compared(RESTART_BLOCKS);
  endtask

  // After rst_n: sync, then compare the restart case again from its start. Its resync cancels a
  // visit in the first frame while the state memories still hold words from before the reset.
  task automatic sync_and_compare;
    reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL after rst_n");
    send_sync(fast_edge + 20);
    first_sync = sync_edge;
    u_monitor.restart(first_sync);
    fork
      case_syncs();
    join_none
    reg_write_word(CONTROL, 32'h1);
    expect_status(RESYNC | RUNNING, "STATUS after rst_n and a sync");
    wait_compared(RESTART_BLOCKS);
  endtask

  // A register write cut by a reset that starts reset_after fast cycles into it. The requester
  // drops its request when its own reset comes, and otherwise holds it a while after the
  // acknowledge, which must stay until the request falls.
  task automatic cut_access(input logic [11:0] address, input logic [31:0] data, input int reset_after,
                            input logic fast, input logic register, output logic acknowledged);
    int waited;
    while (port_busy)
      @(negedge clk_reg);
    port_busy = 1'b1;
    acknowledged = 1'b0;
    reg_start(1'b1, address, data);
    fork
      begin
        fast_cycles(reset_after);
        if (register)
          reg_req = 1'b0;
        pulse_resets(fast, register);
      end
      begin
        waited = 0;
        while (waited < REG_TIMEOUT && !acknowledged && reg_req) begin
          @(negedge clk_reg);
          waited++;
          if (reg_req && reg_ack === 1'b1)
            acknowledged = 1'b1;
        end
        for (int held = 0; held < ACK_HOLD && acknowledged && reg_req; held++) begin
          @(negedge clk_reg);
          if (reg_req && reg_ack !== 1'b1)
            miss($sformatf("reg_ack fell while reg_req was high, %0d cycles after the acknowledge", held + 1));
        end
        reg_req = 1'b0;
        waited = 0;
        while (acknowledged && reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
          @(negedge clk_reg);
          waited++;
        end
        if (reg_ack !== 1'b0)
          miss($sformatf("reg_ack stuck high after a write to 0x%03h cut by a reset", address));
      end
    join
    reg_cycles(2);
    if (reg_ack !== 1'b0)
      miss($sformatf("reg_ack high with no request after a write to 0x%03h cut by a reset", address));
    port_busy = 1'b0;
  endtask

  // Start the reset in every fast cycle of a transfer. Under rst_n alone the write is issued again
  // and lands; under rst_reg_n it lands whole or not at all.
  task automatic sweep_transfers(input logic fast, input logic register);
    logic acknowledged;
    logic [31:0] got;
    logic [31:0] again;
    logic [31:0] value;
    logic [31:0] known [2];
    string which;
    int landed;
    landed = 0;
    if (fast)
      u_monitor.stop();
    reg_read_word(sweep_address(fast, 0), known[0]);
    reg_read_word(sweep_address(fast, 1), known[1]);
    for (int d = 0; d < SWEEP; d++) begin
      value = sweep_value(fast, d);
      cut_access(sweep_address(fast, d), value, d, fast, register, acknowledged);
      reg_read_word(sweep_address(fast, d), got);

      // Read again: with no write between them, two reads must agree
      reg_read_word(sweep_address(fast, d), again);
      if (again !== got)
        miss($sformatf("after cut write %0d two reads of 0x%03h returned 0x%08h, then 0x%08h", d,
                       sweep_address(fast, d), got, again));
      if (register) begin
        if (got !== value && got !== known[d % 2])
          miss($sformatf("cut write %0d left 0x%08h in its register, neither 0x%08h nor 0x%08h", d, got, value,
                         known[d % 2]));
      end else begin
        if (got !== value)
          miss($sformatf("write %0d under rst_n alone was lost: the register reads 0x%08h", d, got));
        if (!acknowledged)
          miss($sformatf("write %0d under rst_n alone was not acknowledged", d));
      end
      known[d % 2] = again;
      if (again === value)
        landed++;
      reg_expect(SENTINEL, 32'hffffffff, case_coefficient(SENTINEL), "coefficient word 0 during the sweep");
      reg_expect(ID, 32'hffffffff, ID_VALUE, "ID after a cut access");
    end
    which = fast && register ? "both resets" : fast ? "rst_n" : "rst_reg_n";
    $display("bench: %0d transfers cut by %s, %0d writes landed", SWEEP, which, landed);
    if (fast)
      foreach (COEF_SWEEP[n])
        reg_write_word(COEF_SWEEP[n], case_coefficient(COEF_SWEEP[n]));
  endtask

  // Read back every coefficient word of the case
  task automatic check_coefficients(input string when);
    logic [31:0] got;
    int per_branch;
    int wrong;
    per_branch = header(H_COEF_WORDS) / 64;
    wrong = 0;
    for (int branch = 0; branch < 64; branch++)
      for (int word = 0; word < per_branch; word++) begin
        reg_read_word(12'h400 + 12'(4 * branch + word), got);
        if (got !== case_words[header(H_COEF) + 4 * branch + word]) begin
          wrong++;
          if (wrong <= 4)
            miss($sformatf("coefficient word 0x%03h reads 0x%08h %s, written 0x%08h", 12'h400 + 4 * branch + word,
                           got, when, case_words[header(H_COEF) + 4 * branch + word]));
        end
      end
    $display("bench: coefficient words read back %s, %0d wrong", when, wrong);
  endtask

  // An access while rst_n is held long: no acknowledge before the reset ends
  task automatic access_during_fast_reset;
    int released;
    int acknowledged;
    logic [31:0] got;
    u_monitor.stop();
    rst_n = 1'b0;
    released = -1;
    fork
      begin
        reg_read_word(ID, got);
        acknowledged = fast_edge;
      end
      begin
        fast_cycles(200);
        released = fast_edge;
        rst_n = 1'b1;
      end
    join
    if (got !== ID_VALUE)
      miss($sformatf("ID read during rst_n returned 0x%08h", got));
    if (acknowledged <= released)
      miss($sformatf("register read acknowledged at fast edge %0d, while rst_n was low until %0d", acknowledged,
                     released));
    $display("bench: read issued under rst_n acknowledged %0d fast cycles after the release",
             acknowledged - released);
  endtask

  task automatic test_reset(input logic fast, input logic register);
    start_traffic();

    // In mid-traffic, then an access in the first register cycle after the reset
    $display("bench: reset in mid-traffic at fast edge %0d", fast_edge);
    pulse_resets(fast, register);
    reg_expect(ID, 32'hffffffff, ID_VALUE, "ID in the first cycle after the reset");
    reg_expect(SENTINEL, 32'hffffffff, case_coefficient(SENTINEL), "coefficient word 0 after the reset");
    check_coefficients("after the reset");
    if (fast)
      sync_and_compare();
    else
      wait_compared(RESTART_BLOCKS);

    // In every cycle of a transfer
    sweep_transfers(fast, register);
    if (fast) begin
      access_during_fast_reset();
      sync_and_compare();
    end else begin
      wait_compared(RESTART_BLOCKS);
    end
    check_coefficients("at the end");
  endtask

  // Hold frame_sync high over the release of rst_n, so that only the synchronizer's first two edges
  // see it: no sync may be taken
  task automatic sync_in_reset;
    @(negedge clk);
    rst_n = 1'b0;
    frame_sync = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    fast_cycles(2);
    frame_sync = 1'b0;
    fast_cycles(20);
    if (in_ready !== 4'b0000)
      miss("a sync seen while the fast reset was held released the partitions");
  endtask

  // Releases of rst_n at many points of the fast cycle, then syncs at every frame phase
  task automatic test_phase;
    int sync_at;
    start_up();
    sync_in_reset();
    for (int n = 0; n < 16; n++) begin
      @(posedge clk);
      #(0.4 + 0.45 * n);
      pulse_resets(1'b1, 1'b0);
      send_sync(fast_edge + 3 + n);
      wait_fast_edge(sync_edge + 40);
      if (in_ready !== 4'b1111)
        miss($sformatf("partitions not running after reset %0d", n));
      $display("phase: reset %0d released %0.2f ns after a fast edge, sync at fast edge %0d, Q0 at %0d", n,
               0.4 + 0.45 * n, sync_edge, sync_edge + 5);
    end

    // Syncs at every frame phase, one of them in phase
    expect_status(RESYNC | RUNNING, "STATUS after the resets");
    for (int phase = 0; phase < 128; phase++) begin
      sync_at = sync_edge + 2 * 128 + (phase * 37) % 128;
      send_sync(sync_at);
      wait_fast_edge(sync_at + 12);
    end
    $display("phase: 128 syncs, one at every frame phase");

    // An in-phase sync sets no flag, an out-of-phase one does
    reg_write_word(STATUS, 32'h7);
    expect_status(RUNNING, "STATUS cleared");
    send_sync(sync_edge + 4 * 128);
    wait_fast_edge(sync_edge + 12);
    expect_status(RUNNING, "STATUS after an in-phase sync");
    send_sync(sync_edge + 4 * 128 + 1);
    wait_fast_edge(sync_edge + 12);
    expect_status(RESYNC | RUNNING, "STATUS after an out-of-phase sync");

    // Syncs closer than five fast cycles, and a long pulse, which is one sync
    for (int gap = 2; gap <= 4; gap++) begin
      send_sync(sync_edge + 300 + gap);
      send_sync(sync_edge + gap);
      wait_fast_edge(sync_edge + 40);
    end
    wait_fast_edge(sync_edge + 300);
    frame_sync = 1'b1;
    fast_cycles(9);
    frame_sync = 1'b0;
    fast_cycles(60);
    $display("phase: syncs 2 to 4 fast cycles apart and a 9-cycle pulse checked");
  endtask

  // Check scan mode at the ports. Every fast edge passes the dividers, and every reset, the partition
  // reset included, follows rst_n without a synchronizer, so a sync at the first edge after the
  // release is taken.
  task automatic test_scan_mode;
    logic [31:0] got;
    #1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fast_cycles(4);
    judging = 1'b1;
    fast_cycles(2);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    frame_sync = 1'b1;
    @(negedge clk);
    frame_sync = 1'b0;
    fast_cycles(40);
    if (sync_edge != fast_edge - 40)
      miss($sformatf("the divider model took no sync at the first edge after the release (sync at %0d)",
                     sync_edge));
    $display("scan: sync at fast edge %0d, the first after rst_n rose", sync_edge);

    // Registers through the bypassed synchronizers
    reg_expect(ID, 32'hffffffff, ID_VALUE, "ID in scan mode");
    // The assembler samples the partitions' streams on the divider's count, which scan mode
    // does not follow, so FRAME_ERROR has no meaning here
    reg_expect(STATUS, RESYNC | RUNNING, RESYNC | RUNNING, "STATUS after the sync in scan mode");
    reg_write_word(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL in scan mode");

    // rst_n for its minimum length from an arbitrary point of the cycle
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    #0.1;
    if (in_ready !== 4'b0000 || in_phase !== 4'b0000)
      miss($sformatf("in_ready %b, in_phase %b just after rst_n fell in scan mode", in_ready, in_phase));
    #(period_ns);
    rst_n = 1'b1;
    fast_cycles(60);
    reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL after rst_n in scan mode");
    reg_expect(STATUS, RESYNC, 32'h0, "STATUS after rst_n in scan mode");

    // rst_reg_n for its minimum length, then an access
    @(negedge clk_reg);
    #(0.4 * REG_PERIOD_NS);
    rst_reg_n = 1'b0;
    #(REG_PERIOD_NS);
    rst_reg_n = 1'b1;
    reg_read_word(ID, got);
    if (got !== ID_VALUE)
      miss($sformatf("ID read after rst_reg_n in scan mode returned 0x%08h", got));
    fast_cycles(20);
    $display("scan: %0d fast edges in scan mode checked", fast_edge);
  endtask

  // rst_n against a register access in flight. A reset that falls at least one clk_reg period
  // before the edge that raises reg_ack withdraws the request, which is issued again once after
  // the reset, and that execution is the one acknowledged: a CONTROL write of 1 reads back 1 and
  // a read returns the value after the reset. A reset in the last period before that edge may come
  // too late, and the execution before it is acknowledged and cleared, so either outcome passes.
  localparam int CUT_TRIALS = 120;
  localparam real CUT_FIRST_NS = 0.4;
  localparam real CUT_STEP_NS = 2.0;
  localparam real CUT_LOW_NS [5] = '{7.407, 7.9, 8.4, 8.9, 9.4};

  int      ack_rises = 0;
  realtime ack_rise_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
  end

  // One access with rst_n falling offset_ns after its accepting edge A, times returned from A
  task automatic access_under_fast_reset(input logic write, input logic [11:0] address, input real offset_ns,
                                         input real low_ns, output real fell, output real acked,
                                         output logic [31:0] value);
    realtime accepted;
    realtime fall_time;
    int rises;
    logic ok;

    // Start from an idle bridge, so that the first clk_reg edge accepts the request
    rises = ack_rises;
    reg_cycles(4);
    reg_start(write, address, 32'h1);
    @(posedge clk_reg);
    accepted = $realtime;
    fork
      begin
        #(offset_ns);
        fall_time = $realtime;
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
      end
      reg_finish(ok);
    join
    reg_cycles(2);
    fell = fall_time - accepted;
    acked = ack_rise_time - accepted;
    value = read_value;
    if (!ok)
      miss($sformatf("%s of 0x%03h with rst_n at A+%0.1f ns timed out", write ? "write" : "read", address, fell));
    if (ack_rises - rises != 1)
      miss($sformatf("reg_ack rose %0d times for one %s of 0x%03h with rst_n at A+%0.1f ns", ack_rises - rises,
                     write ? "write" : "read", address, fell));
  endtask

  // Read once more, with exactly one rise of reg_ack
  task automatic read_once(input logic [11:0] address, output logic [31:0] value, input real fell);
    int rises;
    rises = ack_rises;
    reg_read_word(address, value);
    reg_cycles(2);
    if (ack_rises - rises != 1)
      miss($sformatf("reg_ack rose %0d times for the read of 0x%03h after rst_n at A+%0.1f ns", ack_rises - rises,
                     address, fell));
  endtask

  // Sweep the fall of rst_n across a CONTROL write or a STATUS read
  task automatic sweep_cut_by_fast_reset(input logic write);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] after_reset;
    logic [31:0] before_reset;
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] outcome;
    real offset;
    real fell;
    real acked;
    string what;
    string verb;
    string late;
    string past;
    int early;
    int last_after;
    int last_before;
    int past_after;
    int past_before;
    int errors_before;
    errors_before = errors;
    early = 0;
    last_after = 0;
    last_before = 0;
    past_after = 0;
    past_before = 0;
    address = write ? CONTROL : STATUS;
    mask = write ? 32'hffffffff : 32'h107;
    after_reset = write ? 32'h1 : 32'h0;
    before_reset = write ? 32'h0 : RESYNC | RUNNING;
    what = "STATUS read";
    verb = "the read returned";
    if (write) begin
      what = "CONTROL write";
      verb = "CONTROL reads";
    end
    for (int n = 0; n < CUT_TRIALS; n++) begin
      offset = CUT_FIRST_NS + CUT_STEP_NS * n;

      // Clear CONTROL, or set RESYNC and RUNNING with a sync
      if (write) begin
        reg_write_word(CONTROL, 32'h0);
        reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL before the cut write");
      end else begin
        send_sync(fast_edge + 10);
        wait_fast_edge(sync_edge + 6);
        expect_status(RESYNC | RUNNING, "STATUS before the cut read");
      end

      access_under_fast_reset(write, address, offset, CUT_LOW_NS[n % 5], fell, acked, data);

      // Read back: CONTROL holds the write that counted, STATUS is cleared until the next sync
      read_once(address, again, fell);
      if (!write && (again & mask) !== 32'h0)
        miss($sformatf("STATUS reads 0x%08h after rst_n at A+%0.1f ns, expected RESYNC and RUNNING clear", again,
                       fell));
      outcome = (write ? again : data) & mask;
      $display("reset_access: %s %0d, rst_n at A+%0.1f ns for %0.3f ns, reg_ack at A+%0.1f ns, %s 0x%08h", what, n,
               fell, CUT_LOW_NS[n % 5], acked, verb, write ? again : data);

      // Judge by where the reset fell against the edge that raised reg_ack
      if (fell <= acked - REG_PERIOD_NS) begin
        early++;
        if (outcome !== after_reset)
          miss($sformatf("%s %0d: rst_n at A+%0.1f ns, %0.1f ns before reg_ack rose at A+%0.1f ns, but %s 0x%08h",
                         what, n, fell, acked - fell, acked, verb, write ? again : data));
      end else if (outcome === after_reset || outcome === before_reset) begin
        if (fell < acked && outcome === after_reset)
          last_after++;
        else if (fell < acked)
          last_before++;
        else if (outcome === after_reset)
          past_after++;
        else
          past_before++;
      end else begin
        miss($sformatf("%s %0d: rst_n at A+%0.1f ns, reg_ack at A+%0.1f ns, %s 0x%08h, neither 0x%08h nor 0x%08h",
                       what, n, fell, acked, verb, write ? again : data, after_reset, before_reset));
      end
    end
    late = $sformatf("%0d in the last period (%0d executed after the reset, %0d before)", last_after + last_before,
                     last_after, last_before);
    past = $sformatf("%0d after reg_ack (%0d after, %0d before)", past_after + past_before, past_after, past_before);
    $display("reset_access: %s, rst_n from A+%0.1f to A+%0.1f ns: %0d at least a period before reg_ack, %s, %s",
             what, CUT_FIRST_NS, CUT_FIRST_NS + CUT_STEP_NS * (CUT_TRIALS - 1), early, late, past);
    $display("reset_access: %s sweep done with %0d errors", what, errors - errors_before);
  endtask

  task automatic test_reset_access;
    // Stop comparing the output, which the resets below cut
    u_monitor.stop();
    reset_both();
    reg_expect(CONTROL, 32'hffffffff, 32'h0, "CONTROL after reset");
    sweep_cut_by_fast_reset(1'b1);

    // Clear CONTROL, so that the syncs of the read sweep start no output
    reg_write_word(CONTROL, 32'h0);
    sweep_cut_by_fast_reset(1'b0);
  endtask

  // First sync after rst_n. Let k be the first fast edge that samples rst_n high. The first edge
  // that can take a sync is k+2, and a frame_sync that is already high there is a sync at k+2. Each
  // trial syncs at k+2 to k+8, or holds frame_sync high over the release, and must set RESYNC,
  // raise in_ready at Q0 (e0+5) and raise out_valid when the first whole frame after the sync
  // leaves the feeder, 162 fast cycles after its last write at e0+165.
  localparam int FIRST_OUTPUT = 327;
  localparam int SYNC_FRAMES = 12;

  logic watching = 1'b0;
  int   ready_edge = -1;
  int   valid_edge = -1;
  int   valid_gaps = 0;
  int   port_faults = 0;

  // Watch the ports directly, because the divider model takes a sync only where frame_sync rises
  always @(negedge clk)
    if (watching) begin
      if (ready_edge < 0 && in_ready === 4'b1111)
        ready_edge = fast_edge;
      else if (ready_edge < 0 ? in_ready !== 4'b0000 : in_ready !== 4'b1111)
        port_faults++;
      if (valid_edge < 0 && out_valid === 1'b1)
        valid_edge = fast_edge;
      else if (valid_edge >= 0 && out_valid !== 1'b1)
        valid_gaps++;
      if ((out_valid !== 1'b0 && out_valid !== 1'b1) || (out_valid !== 1'b1 && {out_i, out_q} !== 28'd0))
        port_faults++;
    end

  task automatic sync_every_frame(input int first);
    for (int n = 1; n <= SYNC_FRAMES; n++)
      send_sync(first + 128 * n);
  endtask

  task automatic first_sync_trial(input int sync_after, input logic held, inout int first_offset);
    int release_edge;
    int e0;
    string how;
    how = held ? "k+2, held over the release" : $sformatf("k+%0d", sync_after);

    // Pulse rst_n, with a CONTROL write raised while it is low
    @(negedge clk);
    rst_n = 1'b0;
    watching = 1'b0;
    fork
      reg_write_word(CONTROL, 32'h1);
    join_none
    fast_cycles(6);
    if (held)
      frame_sync = 1'b1;
    fast_cycles(2);
    if (reg_req !== 1'b1)
      miss($sformatf("sync at %s: the CONTROL write was not raised while rst_n was low", how));
    rst_n = 1'b1;
    release_edge = fast_edge + 1;
    ready_edge = -1;
    valid_edge = -1;
    valid_gaps = 0;
    port_faults = 0;
    watching = 1'b1;

    // Sync, then once a frame in phase
    if (held) begin
      wait_fast_edge(release_edge + 2);
      frame_sync = 1'b0;
      e0 = release_edge + 2;
    end else begin
      e0 = release_edge + sync_after;
      send_sync(e0);
    end
    fork
      sync_every_frame(e0);
    join_none

    // Check the registers early and after the frames
    wait_fast_edge(e0 + 6);
    reg_expect(CONTROL, 32'hffffffff, 32'h1, $sformatf("CONTROL written across rst_n, sync at %s", how));
    expect_status(RESYNC | RUNNING, $sformatf("STATUS after the first sync at %s", how));
    wait_fast_edge(e0 + (SYNC_FRAMES + 1) * 128);
    expect_status(RESYNC | RUNNING, $sformatf("STATUS %0d frames after the first sync at %s", SYNC_FRAMES, how));
    watching = 1'b0;

    // Check the port edges against e0
    if (ready_edge != e0 + 5)
      miss($sformatf("sync at %s (fast edge %0d): in_ready rose at %s, expected e0+5", how, e0,
                     ready_edge < 0 ? "no edge" : $sformatf("e0+%0d", ready_edge - e0)));
    if (valid_edge != e0 + FIRST_OUTPUT)
      miss($sformatf("sync at %s (fast edge %0d): out_valid rose at %s, expected e0+%0d", how, e0,
                     valid_edge < 0 ? "no edge" : $sformatf("e0+%0d", valid_edge - e0), FIRST_OUTPUT));
    if (valid_gaps != 0)
      miss($sformatf("sync at %s: out_valid low in %0d fast cycles after it rose", how, valid_gaps));
    if (port_faults != 0)
      miss($sformatf("sync at %s: %0d fast cycles with in_ready split or out_valid unknown or data while invalid",
                     how, port_faults));
    if (valid_edge >= 0 && first_offset < 0)
      first_offset = valid_edge - e0;
    else if (valid_edge >= 0 && valid_edge - e0 != first_offset)
      miss($sformatf("sync at %s: out_valid rose at e0+%0d, after e0+%0d in an earlier trial", how, valid_edge - e0,
                     first_offset));
    $display("first_sync: sync at %s, fast edge %0d: in_ready at %s, out_valid at %s", how, e0,
             ready_edge < 0 ? "no edge" : $sformatf("e0+%0d", ready_edge - e0),
             valid_edge < 0 ? "no edge" : $sformatf("e0+%0d", valid_edge - e0));
  endtask

  task automatic test_first_sync;
    int first_offset;
    first_offset = -1;
    load_case("workload");
    start_up();
    load_coefficients();
    judging = 1'b0;
    offering = 1'b1;
    for (int after = 2; after <= 8; after++)
      first_sync_trial(after, 1'b0, first_offset);
    first_sync_trial(2, 1'b1, first_offset);
    $display("first_sync: 8 trials, out_valid first at e0+%0d, %0d errors", first_offset, errors);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("bench: test=%s", test);
    if (test == "scan_mode")
      scan_mode = 1'b1;
    case (test)
      "workload":    test_workload();
      "channels":    test_channels();
      "overflow":    test_overflow();
      "bins":        test_bins();
      "limits":      test_limits();
      "resync": begin
        test_resync();
        test_first_sync();
      end
      "phase":       test_phase();
      "reset_fast": begin
        test_reset(1'b1, 1'b0);
        test_reset_access();
      end
      "reset_reg":   test_reset(1'b0, 1'b1);
      "resets_both": test_reset(1'b1, 1'b1);
      "regs":        test_regs();
      "scan_mode":   test_scan_mode();
      "reset_access": test_reset_access();
      "first_sync":  test_first_sync();
      default:       miss($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
