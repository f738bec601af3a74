// Four-state reset check of fca_top
`timescale 1ns/1ps

module xprop_tb;

  localparam real FAST_HALF = 3.7035;
  localparam real REG_HALF = 20.0;
  localparam int  FRAME = 128;
  localparam int  QUARTER_OFFSET = 5;
  localparam int  IDLE_CYCLES = 200;
  localparam int  TRAFFIC_CYCLES = 400;
  localparam int  ACK_TIMEOUT = 40;
  localparam int  REPORTED = 20;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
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

  // Run state
  string stage = "power-up";
  bit    checking = 0;
  bit    check_scan_out = 1;
  bit    read_pending = 0;
  int    errors = 0;
  int    fast_samples = 0;
  int    reg_samples = 0;
  int    offered = 0;
  int    misses_by_signal [string];

  task automatic miss(input string signal, input string what);
    errors++;
    if (misses_by_signal.exists(signal)) begin
      misses_by_signal[signal]++;
    end else begin
      misses_by_signal[signal] = 1;
    end
    if (errors <= REPORTED) begin
      $display("  miss at %0.1f ns (%s): %s %s", $realtime, stage, signal, what);
    end
  endtask

  // Sample the fast-side outputs in mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      fast_samples++;
      if ($isunknown(in_ready)) miss("in_ready", $sformatf("is %b", in_ready));
      if ($isunknown(in_phase)) miss("in_phase", $sformatf("is %b", in_phase));
      if ($isunknown(out_valid)) miss("out_valid", $sformatf("is %b", out_valid));
      if ($isunknown(out_i)) miss("out_i", $sformatf("is %b", out_i));
      if ($isunknown(out_q)) miss("out_q", $sformatf("is %b", out_q));
      if (out_valid === 1'b0 && (out_i !== '0 || out_q !== '0)) begin
        miss("out_i/out_q", $sformatf("are %h/%h while out_valid is low", out_i, out_q));
      end
      if (check_scan_out && $isunknown(scan_out)) miss("scan_out", $sformatf("is %b", scan_out));
    end
  end

  // Sample the register port in mid-cycle. Read data must be known while a read is acknowledged.
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) miss("reg_ack", $sformatf("is %b", reg_ack));
      if (read_pending && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        miss("reg_rdata", $sformatf("is %h while a read is acknowledged", reg_rdata));
      end
    end
  end

  // Fast edge count, and frame sync every FRAME fast cycles once started
  longint edge_index = 0;
  longint sync_edge = -1;
  bit     sync_running = 0;

  always @(posedge clk) begin
    edge_index++;
    #1;
    frame_sync = sync_running && ((edge_index + 1 - sync_edge) % FRAME == 0);
  end

  task automatic fast_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Register access on the four-phase port
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
    int waited;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    read_pending = !write;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      miss("reg_ack", $sformatf("not raised within %0d register cycles for address %h", ACK_TIMEOUT, address));
    end else if (!write && reg_rdata !== expected) begin
      miss("reg_rdata", $sformatf("reads %h at address %h, expected %h", reg_rdata, address, expected));
    end
    $display("  %s %h: %s%s", write ? "write" : "read", address, reg_ack === 1'b1 ? "acknowledged" : "no acknowledge",
             write ? "" : $sformatf(", data %h", reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    read_pending = 0;
  endtask

  // Light ingress traffic: each partition offers a sample in one quarter cycle of four
  task automatic ingress_traffic(input int cycles);
    do begin
      @(posedge clk);
      #1;
    end while ((edge_index - sync_edge - QUARTER_OFFSET) % 4 != 0);
    for (int quarter = 0; quarter < cycles / 4; quarter++) begin
      for (int p = 0; p < 4; p++) begin
        in_valid[p] = ((quarter + p) % 4 == 0);
        offered += in_valid[p];
        in_channel[4*p +: 4] = 4'((quarter / 4 + 5 * p) % 16);
        in_sample[24*p +: 24] = 24'($urandom);
      end
      repeat (4) @(posedge clk);
      #1;
    end
    in_valid = 4'd0;
  endtask

  initial begin
    if ($test$plusargs("unstitched")) begin
      check_scan_out = 0;
      $display("xprop: scan_out not checked, the netlist leaves it to the layout flow");
    end

    // Assert both resets with every other input known
    #2;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    stage = "reset";
    checking = 1;
    $display("xprop: both resets asserted at %0.1f ns", $realtime);
    @(negedge clk_reg);
    @(negedge clk_reg);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    stage = "released";
    $display("xprop: resets released at %0.1f ns", $realtime);

    // Partitions stay in reset until the first sync
    fast_cycles(20);
    #0.5;
    if (in_ready !== 4'd0) miss("in_ready", $sformatf("is %b before the first sync", in_ready));
    if (in_phase !== 4'd0) miss("in_phase", $sformatf("is %b before the first sync", in_phase));
    sync_edge = edge_index + 1;
    sync_running = 1;
    stage = "idle";
    fast_cycles(QUARTER_OFFSET + 4);
    if (in_ready !== 4'hF) miss("in_ready", $sformatf("is %b after the first sync", in_ready));
    $display("xprop: frame sync at fast edge %0d, in_ready %b", sync_edge, in_ready);

    // Idle frames
    fast_cycles(IDLE_CYCLES);
    $display("xprop: %0d idle fast cycles, %0d misses so far", IDLE_CYCLES, errors);

    // Light traffic with register accesses alongside
    stage = "traffic";
    fork
      ingress_traffic(TRAFFIC_CYCLES);
      begin
        register_access(0, 12'h000, 32'd0, 32'h46434131);
        register_access(1, 12'h001, 32'd0, 32'd0);
        register_access(0, 12'h001, 32'd0, 32'd0);
        register_access(0, 12'hA00, 32'd0, 32'h01000000);
        register_access(0, 12'h800, 32'd0, 32'h01000000);
      end
    join
    fast_cycles(FRAME);
    $display("xprop: %0d traffic fast cycles, %0d ingress samples offered, %0d misses so far", TRAFFIC_CYCLES,
             offered, errors);

    checking = 0;
    $display("xprop: %0d fast and %0d register samples", fast_samples, reg_samples);
    foreach (misses_by_signal[signal]) begin
      $display("  %s: %0d misses", signal, misses_by_signal[signal]);
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d misses)", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("XPROP FAIL (no end after 100 us)");
    $error("four-state reset check did not finish");
    $finish;
  end

endmodule
