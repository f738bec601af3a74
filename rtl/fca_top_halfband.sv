// 2x halfband interpolator

module fca_top_halfband (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in_sample,
  output logic               out_valid,
  output logic signed [13:0] even_i,
  output logic signed [13:0] even_q,
  output logic signed [13:0] center_i,
  output logic signed [13:0] center_q
);

  logic signed [15:0] history [1:54];
  logic [31:0]        history_valid;
  logic signed [15:0] tap [28];
  logic signed [16:0] pair [14];
  logic signed [16:0] pair_low [14];
  logic signed [16:0] pair_high [14];
  logic signed [36:0] sum_low;
  logic signed [36:0] sum_high;
  logic signed [32:0] partial_low;
  logic signed [32:0] partial_high;
  logic signed [13:0] even_result;
  logic signed [13:0] even_last;
  logic signed [13:0] even_before;
  logic signed [13:0] center_result;
  logic signed [13:0] center_last;

  function automatic logic signed [13:0] scale_even(input logic signed [33:0] value);
    logic signed [33:0] rounded;
    rounded = (value + 34'sd65536) >>> 17;
    if (rounded > 34'sd8191) begin
      return 14'sh1fff;
    end
    if (rounded < -34'sd8192) begin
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

  // Keep the last 54 filter outputs, I and Q in turn.
  // Tap n of either part is then 2n places back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n < 55; n++) begin
        history[n] <= '0;
      end
    end else begin
      history[1] <= in_sample;
      for (int n = 2; n < 55; n++) begin
        history[n] <= history[n-1];
      end
    end
  end

  // Clear only the flags on a restart.  The filter output is zero while
  // invalid, so the data history is all zeros before the next valid frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid[0] <= in_valid && !clear;
      for (int n = 1; n < 32; n++) begin
        history_valid[n] <= history_valid[n-1] && !clear;
      end
    end
  end

  // Add the symmetric pairs; tap 0 is the filter output register
  always_comb begin
    tap[0] = in_sample;
    for (int n = 1; n < 28; n++) begin
      tap[n] = history[2*n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 14; n++) begin
        pair[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 14; n++) begin
        pair[n] <= 17'(tap[n]) + 17'(tap[27-n]);
      end
    end
  end

  // Split the constant products into two sums of seven to fit the fast cycle
  always_comb begin
    for (int n = 0; n < 14; n++) begin
      pair_low[n] = (n < 7) ? pair[n] : 17'sd0;
      pair_high[n] = (n < 7) ? 17'sd0 : pair[n];
    end
  end

  fca_top_halfband_coef u_coef_low (
    .pair_sum (pair_low),
    .even_sum (sum_low)
  );

  fca_top_halfband_coef u_coef_high (
    .pair_sum (pair_high),
    .even_sum (sum_high)
  );

  // Keep 33 bits of each partial sum.  The magnitudes of the coefficients
  // add up to 40716, so no sum of pairs reaches 2^32.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= sum_low[32:0];
      partial_high <= sum_high[32:0];
    end
  end

  // Round both phases to the output width.  I leads Q by one cycle, so the
  // last two results and the last two center samples form the output pairs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_result <= '0;
      even_last <= '0;
      even_before <= '0;
      center_result <= '0;
      center_last <= '0;
    end else begin
      even_result <= scale_even(34'(partial_low) + 34'(partial_high));
      even_last <= even_result;
      even_before <= even_last;
      center_result <= scale_center(history[30]);
      center_last <= center_result;
    end
  end

  assign out_valid = history_valid[31];
  assign even_i = even_before;
  assign even_q = even_last;
  assign center_i = center_last;
  assign center_q = center_result;

endmodule
