// Feeder output register

module fca_top_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fast_phase,
  input  logic               flush_fast,
  input  logic               flush_half,
  input  logic               in_valid,
  input  logic signed [13:0] even_i,
  input  logic signed [13:0] even_q,
  input  logic signed [13:0] center_i,
  input  logic signed [13:0] center_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  logic               blocked;
  logic               next_valid;
  logic signed [13:0] next_i;
  logic signed [13:0] next_q;

  // Block the output from a flush until the half side has cleared.
  // The flush stretches a half cycle, which would repeat a sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else if (flush_fast) begin
      blocked <= 1'b1;
    end else if (flush_half && fast_phase) begin
      blocked <= 1'b0;
    end
  end

  // Interleave the two halfband phases
  always_comb begin
    if (fast_phase) begin
      next_i = center_i;
      next_q = center_q;
    end else begin
      next_i = even_i;
      next_q = even_q;
    end
    next_valid = in_valid && !blocked && !flush_fast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= next_valid;
      out_i <= next_valid ? next_i : 14'sd0;
      out_q <= next_valid ? next_q : 14'sd0;
    end
  end

endmodule
