// IFFT butterfly stage

module fca_top_ifft_stage #(
  parameter int SPAN = 1,
  parameter bit ROTATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               combine,
  input  logic               rotate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [15:0] line_i [SPAN];
  logic signed [15:0] line_q [SPAN];
  logic signed [16:0] lower_i;
  logic signed [16:0] lower_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;
  logic signed [15:0] push_i;
  logic signed [15:0] push_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;

  function automatic logic signed [15:0] halve(input logic signed [17:0] value);
    logic signed [17:0] rounded;
    rounded = (value + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Rotate the later sample by +j
  always_comb begin
    if (ROTATE && rotate) begin
      lower_i = -17'(in_q);
      lower_q = 17'(in_i);
    end else begin
      lower_i = 17'(in_i);
      lower_q = 17'(in_q);
    end
  end

  // Butterfly
  assign sum_i = 18'(line_i[SPAN-1]) + 18'(lower_i);
  assign sum_q = 18'(line_q[SPAN-1]) + 18'(lower_q);
  assign difference_i = 18'(line_i[SPAN-1]) - 18'(lower_i);
  assign difference_q = 18'(line_q[SPAN-1]) - 18'(lower_q);

  // Select the delay line input and the stage output
  always_comb begin
    if (combine) begin
      push_i = halve(difference_i);
      push_q = halve(difference_q);
      next_i = halve(sum_i);
      next_q = halve(sum_q);
    end else begin
      push_i = in_i;
      push_q = in_q;
      next_i = line_i[SPAN-1];
      next_q = line_q[SPAN-1];
    end
  end

  // Shift the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < SPAN; n++) begin
        line_i[n] <= '0;
        line_q[n] <= '0;
      end
    end else begin
      line_i[0] <= push_i;
      line_q[0] <= push_q;
      for (int n = 1; n < SPAN; n++) begin
        line_i[n] <= line_i[n-1];
        line_q[n] <= line_q[n-1];
      end
    end
  end

  // Register the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= next_i;
      out_q <= next_q;
    end
  end

endmodule
