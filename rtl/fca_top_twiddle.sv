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
  logic signed [15:0]          table_sine;
  logic signed [15:0]          cosine;
  logic signed [15:0]          sine;
  logic signed [31:0]          product_ic;
  logic signed [31:0]          product_qs;
  logic signed [31:0]          product_is;
  logic signed [31:0]          product_qc;

  function automatic logic signed [15:0] scale(input logic signed [32:0] value);
    logic signed [32:0] rounded;
    rounded = (value + 33'sd8192) >>> 14;
    if (rounded > 33'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -33'sd32768) begin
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
    .exponent (exponent),
    .cosine   (table_cosine),
    .sine     (table_sine)
  );

  // Hold the twiddle for the current sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= 16'sd16384;
      sine <= '0;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // Multiply, then combine and round in the next half cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      product_ic <= 32'(in_i * cosine);
      product_qs <= 32'(in_q * sine);
      product_is <= 32'(in_i * sine);
      product_qc <= 32'(in_q * cosine);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= scale(33'(product_ic) - 33'(product_qs));
      out_q <= scale(33'(product_is) + 33'(product_qc));
    end
  end

endmodule
