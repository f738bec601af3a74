// Fill control loops

module fca_part_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              commit_slot,
  input  logic [3:0]        visit_channel,
  input  logic [6:0]        visit_fill,
  input  logic [15:0][24:0] rate_nominal,
  input  logic [3:0]        kp,
  input  logic [3:0]        ki,
  input  logic              commit_valid,
  input  logic              commit_started,
  input  logic [3:0]        commit_channel,
  input  logic [6:0]        commit_error,
  output logic [24:0]       visit_rate,
  output logic [6:0]        visit_error,
  output logic [15:0][15:0] integ
);

  logic [3:0]         integ_channel;
  logic signed [15:0] integ_selected;
  logic signed [31:0] proportional;
  logic signed [31:0] integral;
  logic signed [31:0] rate_sum;
  logic signed [16:0] integ_sum;
  logic [15:0]        integ_next;

  // Share one integrator read between the visit (even slots) and the commit (odd slots)
  assign integ_channel  = commit_slot ? commit_channel : visit_channel;
  assign integ_selected = integ[integ_channel];

  // Wraps to the signed error, since the fill stays within 0 to 64
  assign visit_error = visit_fill - 7'd32;

  // Sum nominal, proportional and integral terms
  assign proportional = 32'(signed'(visit_error)) <<< kp;
  assign integral     = 32'(integ_selected) <<< ki;
  assign rate_sum     = signed'({7'd0, rate_nominal[visit_channel]}) + proportional + integral;

  // Clamp below 1.0
  always_comb begin
    if (rate_sum[31]) begin
      visit_rate = 25'd0;
    end else if (|rate_sum[30:25]) begin
      visit_rate = {25{1'b1}};
    end else begin
      visit_rate = rate_sum[24:0];
    end
  end

  // Saturate the integrator
  assign integ_sum = 17'(integ_selected) + 17'(signed'(commit_error));

  always_comb begin
    if (integ_sum[16] != integ_sum[15]) begin
      integ_next = {integ_sum[16], {15{!integ_sum[16]}}};
    end else begin
      integ_next = integ_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 16; channel++) begin
        integ[channel] <= 16'd0;
      end
    end else if (commit_valid && commit_started) begin
      integ[commit_channel] <= integ_next;
    end
  end

  // Check that commits fall in odd slots
  assert property (@(posedge clk) disable iff (!rst_n) !commit_valid || commit_slot);

endmodule
