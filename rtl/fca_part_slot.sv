// Partition slot counter

module fca_part_slot (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_sync,
  output logic [4:0] slot,
  output logic       resync,
  output logic       in_phase
);

  logic [4:0] slot_next;

  // A sync that lands where the count wraps anyway is in phase and changes nothing.
  assign resync = slot_sync && (slot != 5'd31);

  assign slot_next = slot_sync ? 5'd0 : slot + 5'd1;

  // Reset to 31, so the first active edge starts slot 0 with or without a sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot     <= 5'd31;
      in_phase <= 1'b0;
    end else begin
      slot     <= slot_next;
      in_phase <= slot_next[0];
    end
  end

endmodule
