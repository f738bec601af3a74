// Scan shift through every chain
`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_HALF = 20.0;
  localparam int  PATTERN = 128;
  localparam int  MARKER = 96;
  localparam int  REPORTED = 20;
`ifdef SCAN_TOP
  localparam int  CHAINS = 16;
`else
  localparam int  CHAINS = 2;
`endif

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

`ifdef SCAN_TOP
  logic               clk_reg = 1'b0;
  logic               rst_reg_n = 1'b1;
  logic               scan_mode = 1'b1;
  logic [3:0]         in_ready;
  logic [3:0]         in_phase;
  logic [13:0]        out_i;
  logic [13:0]        out_q;
  logic               out_valid;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  fca_top dut (
    .clk        (clk),
    .clk_reg    (clk_reg),
    .rst_n      (rst_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (4'd0),
    .in_ready   (in_ready),
    .in_sample  (96'd0),
    .in_channel (16'd0),
    .in_phase   (in_phase),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_valid  (out_valid),
    .frame_sync (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The tester drives the register clock with the shift clock
  always #(SHIFT_HALF) clk_reg = ~clk_reg;
`else
  logic        in_ready;
  logic        in_phase;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_fwd_req;
  logic        cfg_fwd_write;
  logic [8:0]  cfg_fwd_addr;
  logic [31:0] cfg_fwd_wdata;

  fca_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_sync        (1'b0),
    .in_valid         (1'b0),
    .in_ready         (in_ready),
    .in_sample        (24'd0),
    .in_channel       (4'd0),
    .in_phase         (in_phase),
    .cascade_in_valid (1'b0),
    .cascade_in_i     (16'd0),
    .cascade_in_q     (16'd0),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_i            (out_i),
    .out_q            (out_q),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (9'd0),
    .cfg_wdata        (32'd0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_fwd_req      (cfg_fwd_req),
    .cfg_fwd_write    (cfg_fwd_write),
    .cfg_fwd_addr     (cfg_fwd_addr),
    .cfg_fwd_wdata    (cfg_fwd_wdata),
    .cfg_fwd_ack      (1'b0),
    .cfg_fwd_rdata    (32'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  always #(SHIFT_HALF) clk = ~clk;

  // Shifted bits: 0011 repeated, then a single one among zeros
  function automatic logic pattern_bit(input int index);
    if (index < MARKER - 32) return (index % 4) >= 2;
    return index == MARKER;
  endfunction

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int marker_shift [CHAINS];
  int errors = 0;

  // Read the chain lengths from the layout flow's chain list
  task automatic read_chain_list(input string path, input int copies, input int stride);
    int    file;
    int    index;
    int    chain_length;
    int    count;
    string line;
    string root;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL (chain list %s is missing)", path);
      $error("chain list missing");
      $finish;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d root %s length %d", index, root, chain_length) == 3) begin
        for (int copy = 0; copy < copies; copy++) begin
          if (index + copy * stride < CHAINS) length[index + copy * stride] = chain_length;
        end
        count++;
      end
    end
    $fclose(file);
    $display("scan: %0d chains in %s", count, path);
  endtask

  initial begin
    string own_list;
    string partition_list;
    int    offset;
    int    longest;
    int    failed;

    foreach (length[chain]) length[chain] = 0;
    if (!$value$plusargs("chains=%s", own_list)) begin
      $display("SCAN FAIL (no +chains= list given)");
      $error("no chain list");
      $finish;
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("partition_chains=%s", partition_list)) begin
      $display("SCAN FAIL (no +partition_chains= list given)");
      $error("no partition chain list");
      $finish;
    end
    read_chain_list(partition_list, 4, 2);
`endif
    read_chain_list(own_list, 1, 0);

    // Apply the offset of the bad-input run
    offset = 0;
    void'($value$plusargs("length_offset=%d", offset));
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL (chain %0d has no length in the chain lists)", chain);
        $error("chain without length");
        $finish;
      end
      length[chain] += offset;
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      marker_shift[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d, %0d shifts", CHAINS, longest, longest + PATTERN);

    // Reset in scan mode, then shift with the reset ports released
    rst_n = 1'b0;
`ifdef SCAN_TOP
    rst_reg_n = 1'b0;
`endif
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
`ifdef SCAN_TOP
    rst_reg_n = 1'b1;
`endif
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(0);

    // Shift n: compare the bit that entered n - length shifts earlier
    for (int shift = 1; shift <= longest + PATTERN; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = shift - length[chain];
        if (entered >= 0 && entered < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern_bit(entered)) begin
            mismatches[chain]++;
            errors++;
            if (errors <= REPORTED) begin
              $display("  chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                       pattern_bit(entered));
            end
          end
        end
        // The marker is the last one to leave a chain, so its shift gives the length
        if (scan_out[chain] === 1'b1) marker_shift[chain] = shift - MARKER;
        scan_in[chain] = pattern_bit(shift);
      end
      if (shift % 200 == 0) $display("scan: %0d shifts, %0d mismatches so far", shift, errors);
    end

    // Report every chain
    failed = 0;
    foreach (length[chain]) begin
      $display("scan: chain %0d length %0d, marker %s, %0d bits compared, %0d mismatches", chain, length[chain],
               marker_shift[chain] < 0 ? "never seen" : $sformatf("after %0d shifts", marker_shift[chain]),
               compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] != PATTERN || marker_shift[chain] != length[chain]) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d of %0d chains, %0d mismatches)", failed, CHAINS, errors);
      $error("scan shift check failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN FAIL (no end after 1 ms)");
    $error("scan shift check did not finish");
    $finish;
  end

endmodule
