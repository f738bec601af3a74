// Frame buffer reader

module fca_top_frame_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        frame_ready,
  input  logic [1:0]  ready_frame,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        fft_in_valid,
  output logic        fft_in_first,
  output logic [15:0] fft_in_i,
  output logic [15:0] fft_in_q
);

  logic       active;
  logic [5:0] count;
  logic [1:0] frame;
  logic       read_first;
  logic       data_valid;
  logic       data_first;
  logic [5:0] reversed;

  // Reverse the sample index
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reversed[bit_index] = count[5 - bit_index];
    end
  end

  // Issue one read each half cycle in bit-reversed order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 6'd0;
      frame <= 2'd0;
      read_enable <= 1'b0;
      read_addr <= 8'd0;
      read_first <= 1'b0;
    end else if (stop) begin
      active <= 1'b0;
      read_enable <= 1'b0;
      read_first <= 1'b0;
    end else if (frame_ready) begin
      active <= 1'b1;
      count <= 6'd1;
      frame <= ready_frame;
      read_enable <= 1'b1;
      read_addr <= {ready_frame, 6'd0};
      read_first <= 1'b1;
    end else if (active) begin
      active <= (count != 6'd63);
      count <= count + 6'd1;
      read_enable <= 1'b1;
      read_addr <= {frame, reversed};
      read_first <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
    end
  end

  // Register the read data for the transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      fft_in_valid <= 1'b0;
      fft_in_first <= 1'b0;
      fft_in_i <= 16'd0;
      fft_in_q <= 16'd0;
    end else if (stop) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      fft_in_valid <= 1'b0;
      fft_in_first <= 1'b0;
    end else begin
      data_valid <= read_enable;
      data_first <= read_first;
      fft_in_valid <= data_valid;
      fft_in_first <= data_first;
      if (data_valid) begin
        fft_in_i <= read_data[31:16];
        fft_in_q <= read_data[15:0];
      end
    end
  end

  // Frame order
  first_starts_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !(fft_in_first && !fft_in_valid));

endmodule
