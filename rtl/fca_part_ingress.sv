// Ingress and write pointers

module fca_part_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_channel,
  input  logic [23:0] in_sample,
  output logic        in_ready,
  input  logic [15:0] full,
  output logic        write_valid,
  output logic        overflow_valid,
  output logic [3:0]  write_channel,
  output logic [9:0]  buffer_write_addr,
  output logic [23:0] buffer_write_data
);

  logic        ingress_valid;
  logic [3:0]  ingress_channel;
  logic [23:0] ingress_sample;
  logic [5:0]  write_pointer [16];
  logic [5:0]  pointer;
  logic        channel_full;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready      <= 1'b0;
      ingress_valid <= 1'b0;
    end else begin
      in_ready      <= 1'b1;
      ingress_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_channel <= 4'd0;
      ingress_sample  <= 24'd0;
    end else if (in_valid && in_ready) begin
      ingress_channel <= in_channel;
      ingress_sample  <= in_sample;
    end
  end

  // Drop a sample for a full channel
  assign channel_full   = full[ingress_channel];
  assign write_valid    = ingress_valid && !channel_full;
  assign overflow_valid = ingress_valid && channel_full;
  assign write_channel  = ingress_channel;

  assign pointer           = write_pointer[ingress_channel];
  assign buffer_write_addr = {ingress_channel, pointer};
  assign buffer_write_data = ingress_sample;

  // Advance the written channel's pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 16; channel++) begin
        write_pointer[channel] <= 6'd0;
      end
    end else if (write_valid) begin
      write_pointer[ingress_channel] <= pointer + 6'd1;
    end
  end

endmodule
