// 2x halfband interpolator

module fca_top_halfband (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               even_valid,
  output logic signed [13:0] even_i,
  output logic signed [13:0] even_q,
  output logic               center_valid,
  output logic signed [13:0] center_i,
  output logic signed [13:0] center_q
);

  logic signed [15:0] history_i [1:27];
  logic signed [15:0] history_q [1:27];
  logic               history_valid [1:15];
  logic signed [15:0] tap_i [28];
  logic signed [15:0] tap_q [28];
  logic signed [16:0] pair_i [14];
  logic signed [16:0] pair_q [14];
  logic signed [36:0] even_sum_i;
  logic signed [36:0] even_sum_q;
  logic signed [36:0] accumulator_i;
  logic signed [36:0] accumulator_q;

  function automatic logic signed [13:0] scale_even(input logic signed [36:0] value);
    logic signed [36:0] rounded;
    rounded = (value + 37'sd65536) >>> 17;
    if (rounded > 37'sd8191) begin
      return 14'sh1fff;
    end
    if (rounded < -37'sd8192) begin
      return 14'sh2000;
    end
    return rounded[13:0];
  endfunction

  function automatic logic signed [13:0] scale_center(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd2) >>> 2;
    if (rounded > 17'sd8191) begin
      return 14'sh1fff;
    end
    return rounded[13:0];
  endfunction

  // Keep the last 27 filter outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n < 28; n++) begin
        history_i[n] <= '0;
        history_q[n] <= '0;
      end
    end else begin
      history_i[1] <= in_i;
      history_q[1] <= in_q;
      for (int n = 2; n < 28; n++) begin
        history_i[n] <= history_i[n-1];
        history_q[n] <= history_q[n-1];
      end
    end
  end

  // Clear only the flags on a restart.  The filter output is zero while
  // invalid, so the data history is all zeros before the next valid frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n < 16; n++) begin
        history_valid[n] <= 1'b0;
      end
    end else begin
      history_valid[1] <= in_valid && !clear;
      for (int n = 2; n < 16; n++) begin
        history_valid[n] <= history_valid[n-1] && !clear;
      end
    end
  end

  // Add the symmetric pairs; tap 0 is the input register
  always_comb begin
    tap_i[0] = in_i;
    tap_q[0] = in_q;
    for (int n = 1; n < 28; n++) begin
      tap_i[n] = history_i[n];
      tap_q[n] = history_q[n];
    end
    for (int n = 0; n < 14; n++) begin
      pair_i[n] = 17'(tap_i[n]) + 17'(tap_i[27-n]);
      pair_q[n] = 17'(tap_q[n]) + 17'(tap_q[27-n]);
    end
  end

  fca_top_halfband_coef u_coef_i (
    .pair_sum (pair_i),
    .even_sum (even_sum_i)
  );

  fca_top_halfband_coef u_coef_q (
    .pair_sum (pair_q),
    .even_sum (even_sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= even_sum_i;
      accumulator_q <= even_sum_q;
    end
  end

  // Round both phases to the output width
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      even_i <= '0;
      even_q <= '0;
      center_valid <= 1'b0;
      center_i <= '0;
      center_q <= '0;
    end else begin
      even_valid <= history_valid[15] && !clear;
      even_i <= scale_even(accumulator_i);
      even_q <= scale_even(accumulator_q);
      center_valid <= history_valid[14] && !clear;
      center_i <= scale_center(history_i[14]);
      center_q <= scale_center(history_q[14]);
    end
  end

endmodule
