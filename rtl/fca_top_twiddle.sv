// IFFT twiddle multiplier

module fca_top_twiddle #(
  parameter int STAGE = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [5:0]  next_index,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int SPAN = (STAGE == 2) ? 4 : 16;
  localparam int SPAN_BITS = (STAGE == 2) ? 2 : 4;
  localparam int STEP = 16 / SPAN;

  logic        [SPAN_BITS-1:0] remainder;
  logic        [1:0]           digit;
  logic        [1:0]           weight;
  logic        [5:0]           exponent;
  logic signed [15:0]          table_cosine;
  logic signed [15:0]          table_difference;
  logic signed [15:0]          table_sum;
  logic signed [15:0]          cosine;
  logic signed [15:0]          difference;
  logic signed [15:0]          sum;
  logic signed [16:0]          in_sum;
  logic signed [32:0]          product_common;
  logic signed [31:0]          product_i;
  logic signed [31:0]          product_q;

  function automatic logic signed [15:0] scale(input logic signed [33:0] value);
    logic signed [33:0] rounded;
    rounded = (value + 34'sd8192) >>> 14;
    if (rounded > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -34'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Find the exponent of the next sample
  assign remainder = next_index[SPAN_BITS-1:0];
  assign digit = next_index[SPAN_BITS+1:SPAN_BITS];
  assign weight = {digit[0], digit[1]};
  assign exponent = 6'((remainder * weight * STEP) % 64);

  fca_top_twiddle_rom u_rom (
    .exponent   (exponent),
    .cosine     (table_cosine),
    .difference (table_difference),
    .sum        (table_sum)
  );

  // Hold the twiddle for the current sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= 16'sd16384;
      difference <= -16'sd16384;
      sum <= 16'sd16384;
    end else begin
      cosine <= table_cosine;
      difference <= table_difference;
      sum <= table_sum;
    end
  end

  // Form (I + jQ)(C + jS) from three products, C(I + Q), I(S - C) and Q(C + S).
  // The products are exact and rounding follows the full sum, so the result
  // equals the four-product form bit for bit.
  assign in_sum = 17'(in_i) + 17'(in_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_common <= '0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_common <= 33'(in_sum * cosine);
      product_i <= 32'(in_i * difference);
      product_q <= 32'(in_q * sum);
    end
  end

  // Combine and round in the next half cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= scale(34'(product_common) - 34'(product_q));
      out_q <= scale(34'(product_common) + 34'(product_i));
    end
  end

endmodule
