// Cascade merge and out register

module fca_part_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        own_slot,
  input  logic        resync,
  input  logic        result_valid,
  input  logic        result_first,
  input  logic [15:0] result_i,
  input  logic [15:0] result_q,
  input  logic        cascade_in_valid,
  input  logic [15:0] cascade_in_i,
  input  logic [15:0] cascade_in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // The cascade input has no pin register, so the west sample takes exactly one register to this port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i     <= 16'd0;
      out_q     <= 16'd0;
    end else if (resync) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i     <= 16'd0;
      out_q     <= 16'd0;
    end else if (own_slot) begin
      out_valid <= result_valid;
      out_first <= result_valid && result_first;
      out_i     <= result_valid ? result_i : 16'd0;
      out_q     <= result_valid ? result_q : 16'd0;
    end else begin
      out_valid <= cascade_in_valid;
      out_first <= 1'b0;
      out_i     <= cascade_in_i;
      out_q     <= cascade_in_q;
    end
  end

endmodule
