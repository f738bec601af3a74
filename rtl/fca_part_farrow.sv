// Cubic Farrow interpolator

module fca_part_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resync,
  input  logic        interp_valid,
  input  logic        interp_first,
  input  logic [95:0] interp_history,
  input  logic [11:0] interp_mu,
  output logic        result_valid,
  output logic        result_first,
  output logic [15:0] result_i,
  output logic [15:0] result_q
);

  logic        first_valid;
  logic        first_first;
  logic [11:0] first_mu;
  logic        second_first;
  logic [11:0] second_mu;

  logic [1:0][15:0] result;

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      first_valid  <= interp_valid && !resync;
      result_valid <= first_valid && !resync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_first <= 1'b0;
      first_mu    <= 12'd0;
    end else if (interp_valid) begin
      first_first <= interp_first;
      first_mu    <= interp_mu;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_first <= 1'b0;
      second_mu    <= 12'd0;
    end else if (first_valid) begin
      second_first <= first_first;
      second_mu    <= first_mu;
    end
  end

  assign result_first = second_first;

  // One datapath for I (part 0) and one for Q (part 1)
  for (genvar part = 0; part < 2; part++) begin : g_part

    localparam int Offset = 12 * (1 - part);

    logic signed [11:0] a;
    logic signed [11:0] b;
    logic signed [11:0] c;
    logic signed [11:0] d;
    logic signed [15:0] t3;
    logic signed [15:0] t2;
    logic signed [15:0] t1;
    logic signed [28:0] t3_product;
    logic signed [15:0] u;

    logic signed [15:0] first_u;
    logic signed [15:0] first_t1;
    logic signed [11:0] first_b;

    logic signed [28:0] u_product;
    logic signed [15:0] v;

    logic signed [15:0] second_v;
    logic signed [11:0] second_b;

    logic signed [28:0] v_product;
    logic signed [15:0] w;
    logic signed [27:0] scaled;
    logic signed [15:0] saturated;

    // Pick the four samples, oldest first
    assign a = interp_history[Offset +: 12];
    assign b = interp_history[24 + Offset +: 12];
    assign c = interp_history[48 + Offset +: 12];
    assign d = interp_history[72 + Offset +: 12];

    // Form the cubic coefficients times six
    assign t3 = (16'(d) - 16'(a)) + 16'sd3 * (16'(b) - 16'(c));
    assign t2 = 16'sd3 * (16'(a) + 16'(c) - 16'sd2 * 16'(b));
    assign t1 = 16'sd6 * 16'(c) - 16'sd2 * 16'(a) - 16'sd3 * 16'(b) - 16'(d);

    // Horner step one
    assign t3_product = t3 * signed'({1'b0, interp_mu});
    assign u          = t2 + t3_product[27:12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_u  <= 16'sd0;
        first_t1 <= 16'sd0;
        first_b  <= 12'sd0;
      end else if (interp_valid) begin
        first_u  <= u;
        first_t1 <= t1;
        first_b  <= b;
      end
    end

    // Horner step two
    assign u_product = first_u * signed'({1'b0, first_mu});
    assign v         = first_t1 + u_product[27:12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_v <= 16'sd0;
        second_b <= 12'sd0;
      end else if (first_valid) begin
        second_v <= v;
        second_b <= first_b;
      end
    end

    // Horner step three, then divide by six and scale by 16
    assign v_product = second_v * signed'({1'b0, second_mu});
    assign w         = 16'sd6 * 16'(second_b) + v_product[27:12];
    assign scaled    = w * 28'sd2731;

    always_comb begin
      if (scaled[27] && !(&scaled[26:25])) begin
        saturated = 16'sh8000;
      end else if (!scaled[27] && (|scaled[26:25])) begin
        saturated = 16'sh7FFF;
      end else begin
        saturated = scaled[25:10];
      end
    end

    assign result[part] = saturated;

  end

  assign result_i = result[0];
  assign result_q = result[1];

endmodule
