// 64-point IFFT, radix-2^2 single-path delay feedback

module fca_top_ifft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               restart,
  output logic               out_valid,
  output logic        [5:0]  out_index,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic               phase_known;
  logic               first;
  logic               misaligned;
  logic        [5:0]  index;
  logic        [5:0]  next_index;
  logic               frame_ok;
  logic               next_frame_ok;
  logic               frame_done;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] stage_i [9];
  logic signed [15:0] stage_q [9];
  logic        [5:0]  stage_index [6];

  // Align the sample index to the frame start
  assign first = in_valid && in_first;
  assign next_index = index + 6'd1;
  assign misaligned = first && phase_known && (next_index != 6'd0);
  assign restart = flush || misaligned;
  assign next_frame_ok = !flush && (first || (frame_ok && in_valid && !in_first && (next_index != 6'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      phase_known <= 1'b0;
      frame_ok <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      index <= first ? 6'd0 : next_index;
      phase_known <= !flush && (phase_known || first);
      frame_ok <= next_frame_ok;
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // Count the output index, nine behind the input, in a register of its own
  // The filter's memory address registers take it bit for bit, with no carry after a register that a
  // reset clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 6'd55;
    end else begin
      out_index <= first ? 6'd55 : out_index + 6'd1;
    end
  end

  // Track complete frames to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      frame_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (index == 6'd63) begin
        frame_done <= frame_ok;
      end
      if (next_index == 6'd9) begin
        out_valid <= frame_done;
      end
    end
  end

  // Index of the sample at each stage input
  assign stage_index[0] = index;
  assign stage_index[1] = index - 6'd2;
  assign stage_index[2] = index - 6'd7;
  assign stage_index[3] = index - 6'd12;
  assign stage_index[4] = index - 6'd23;
  assign stage_index[5] = index - 6'd40;

  assign stage_i[0] = sample_i;
  assign stage_q[0] = sample_q;

  fca_top_ifft_stage #(.SPAN(1), .ROTATE(1'b0)) u_stage0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage_index[0][0]),
    .rotate  (1'b0),
    .in_i    (stage_i[0]),
    .in_q    (stage_q[0]),
    .out_i   (stage_i[1]),
    .out_q   (stage_q[1])
  );

  fca_top_ifft_stage #(.SPAN(2), .ROTATE(1'b1)) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage_index[1][1]),
    .rotate  (stage_index[1][0]),
    .in_i    (stage_i[1]),
    .in_q    (stage_q[1]),
    .out_i   (stage_i[2]),
    .out_q   (stage_q[2])
  );

  fca_top_twiddle #(.STAGE(2)) u_twiddle2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .next_index (index - 6'd4),
    .in_i       (stage_i[2]),
    .in_q       (stage_q[2]),
    .out_i      (stage_i[3]),
    .out_q      (stage_q[3])
  );

  fca_top_ifft_stage #(.SPAN(4), .ROTATE(1'b0)) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage_index[2][2]),
    .rotate  (1'b0),
    .in_i    (stage_i[3]),
    .in_q    (stage_q[3]),
    .out_i   (stage_i[4]),
    .out_q   (stage_q[4])
  );

  fca_top_ifft_stage #(.SPAN(8), .ROTATE(1'b1)) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage_index[3][3]),
    .rotate  (stage_index[3][2]),
    .in_i    (stage_i[4]),
    .in_q    (stage_q[4]),
    .out_i   (stage_i[5]),
    .out_q   (stage_q[5])
  );

  fca_top_twiddle #(.STAGE(4)) u_twiddle4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .next_index (index - 6'd20),
    .in_i       (stage_i[5]),
    .in_q       (stage_q[5]),
    .out_i      (stage_i[6]),
    .out_q      (stage_q[6])
  );

  fca_top_ifft_stage #(.SPAN(16), .ROTATE(1'b0)) u_stage4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage_index[4][4]),
    .rotate  (1'b0),
    .in_i    (stage_i[6]),
    .in_q    (stage_q[6]),
    .out_i   (stage_i[7]),
    .out_q   (stage_q[7])
  );

  fca_top_ifft_stage #(.SPAN(32), .ROTATE(1'b1)) u_stage5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage_index[5][5]),
    .rotate  (stage_index[5][4]),
    .in_i    (stage_i[7]),
    .in_q    (stage_q[7]),
    .out_i   (stage_i[8]),
    .out_q   (stage_q[8])
  );

  assign out_i = stage_i[8];
  assign out_q = stage_q[8];

endmodule
