// Partition pair testbench
`timescale 1ns/1ps

module tb_partition_pair;

  localparam int Inputs  = 12;
  localparam int Outputs = 12;
  localparam int Fields  = Inputs + 2 * Outputs;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             slot_sync;
  logic [1:0]       in_valid;
  logic [1:0][3:0]  in_channel;
  logic [1:0][23:0] in_sample;
  logic             cfg_req;
  logic             cfg_write;
  logic [8:0]       cfg_addr;
  logic [31:0]      cfg_wdata;

  logic [1:0]       in_ready;
  logic [1:0]       in_phase;
  logic [1:0]       out_valid;
  logic [1:0]       out_first;
  logic [1:0][15:0] out_i;
  logic [1:0][15:0] out_q;
  logic [1:0]       ack;
  logic [1:0][31:0] rdata;
  logic [1:0]       fwd_req;
  logic [1:0]       fwd_write;
  logic [1:0][8:0]  fwd_addr;
  logic [1:0][31:0] fwd_wdata;
  logic [1:0][1:0]  scan_out;

  // Quarter clock
  always #14.814 clk = !clk;

  // Outer partition, cascade and forward inputs tied
  fca_partition u_west (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid[0]),
    .in_ready         (in_ready[0]),
    .in_sample        (in_sample[0]),
    .in_channel       (in_channel[0]),
    .in_phase         (in_phase[0]),
    .cascade_in_valid (1'b0),
    .cascade_in_i     (16'd0),
    .cascade_in_q     (16'd0),
    .out_valid        (out_valid[0]),
    .out_first        (out_first[0]),
    .out_i            (out_i[0]),
    .out_q            (out_q[0]),
    .cfg_req          (fwd_req[1]),
    .cfg_write        (fwd_write[1]),
    .cfg_addr         (fwd_addr[1]),
    .cfg_wdata        (fwd_wdata[1]),
    .cfg_ack          (ack[0]),
    .cfg_rdata        (rdata[0]),
    .cfg_fwd_req      (fwd_req[0]),
    .cfg_fwd_write    (fwd_write[0]),
    .cfg_fwd_addr     (fwd_addr[0]),
    .cfg_fwd_wdata    (fwd_wdata[0]),
    .cfg_fwd_ack      (1'b0),
    .cfg_fwd_rdata    (32'd0),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out[0])
  );

  // Inner partition, fed by the outer one
  fca_partition u_east (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid[1]),
    .in_ready         (in_ready[1]),
    .in_sample        (in_sample[1]),
    .in_channel       (in_channel[1]),
    .in_phase         (in_phase[1]),
    .cascade_in_valid (out_valid[0]),
    .cascade_in_i     (out_i[0]),
    .cascade_in_q     (out_q[0]),
    .out_valid        (out_valid[1]),
    .out_first        (out_first[1]),
    .out_i            (out_i[1]),
    .out_q            (out_q[1]),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (ack[1]),
    .cfg_rdata        (rdata[1]),
    .cfg_fwd_req      (fwd_req[1]),
    .cfg_fwd_write    (fwd_write[1]),
    .cfg_fwd_addr     (fwd_addr[1]),
    .cfg_fwd_wdata    (fwd_wdata[1]),
    .cfg_fwd_ack      (ack[0]),
    .cfg_fwd_rdata    (rdata[0]),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out[1])
  );

  int          file;
  int          count;
  int          cycle;
  int          errors;
  logic [31:0] field [Fields];
  logic [31:0] actual [2 * Outputs];
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/partition/vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst_n      = 1'b0;
    slot_sync  = 1'b0;
    in_valid   = '0;
    in_channel = '0;
    in_sample  = '0;
    cfg_req    = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    errors     = 0;
    cycle      = 0;

    while (!$feof(file)) begin
      // Apply one line of inputs between edges
      @(negedge clk);
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
                      field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16], field[17],
                      field[18], field[19], field[20], field[21], field[22], field[23], field[24], field[25], field[26],
                      field[27], field[28], field[29], field[30], field[31], field[32], field[33], field[34], field[35]);
      if (count != Fields) begin
        break;
      end
      rst_n         = field[0][0];
      slot_sync     = field[1][0];
      in_valid[0]   = field[2][0];
      in_channel[0] = field[3][3:0];
      in_sample[0]  = field[4][23:0];
      in_valid[1]   = field[5][0];
      in_channel[1] = field[6][3:0];
      in_sample[1]  = field[7][23:0];
      cfg_req       = field[8][0];
      cfg_write     = field[9][0];
      cfg_addr      = field[10][8:0];
      cfg_wdata     = field[11];

      // Compare the registers after the edge
      @(posedge clk);
      #1;
      for (int part = 0; part < 2; part++) begin
        actual[Outputs * part + 0]  = {31'd0, out_valid[part]};
        actual[Outputs * part + 1]  = {31'd0, out_first[part]};
        actual[Outputs * part + 2]  = {16'd0, out_i[part]};
        actual[Outputs * part + 3]  = {16'd0, out_q[part]};
        actual[Outputs * part + 4]  = {31'd0, in_ready[part]};
        actual[Outputs * part + 5]  = {31'd0, in_phase[part]};
        actual[Outputs * part + 6]  = {31'd0, ack[part]};
        actual[Outputs * part + 7]  = rdata[part];
        actual[Outputs * part + 8]  = {31'd0, fwd_req[part]};
        actual[Outputs * part + 9]  = {31'd0, fwd_write[part]};
        actual[Outputs * part + 10] = {23'd0, fwd_addr[part]};
        actual[Outputs * part + 11] = fwd_wdata[part];
      end
      for (int index = 0; index < 2 * Outputs; index++) begin
        if (actual[index] !== field[Inputs + index]) begin
          errors++;
          if (errors <= 20) begin
            $display("cycle %0d partition %0d output %0d: rtl %h model %h",
                     cycle, index / Outputs, index % Outputs, actual[index], field[Inputs + index]);
          end
        end
      end
      cycle++;
      if (cycle % 10000 == 0) begin
        $display("compared %0d cycles", cycle);
      end
    end
    $finish;
  end

  // Report once the vectors are used up
  final begin
    $display("compared %0d cycles, %0d mismatches", cycle, errors);
    if (errors == 0 && cycle > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
