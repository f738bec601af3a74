// Clock dividers

module fca_top_divider (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       restart,
  input  logic       partitions_running,
  output logic [6:0] fast_count,
  output logic       quarter_enable,
  output logic       next_phase,
  output logic       clk_half,
  output logic       clk_quarter
);

  logic half_enable;
  logic quarter_gate_enable;

  // Count fast cycles in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fast_count <= 7'd0;
      quarter_enable <= 1'b0;
    end else if (restart) begin
      fast_count <= 7'd0;
      quarter_enable <= 1'b0;
    end else begin
      fast_count <= fast_count + 7'd1;
      quarter_enable <= (fast_count[1:0] == 2'd2);
    end
  end

  assign half_enable = fast_count[0];

  // Phase of the coming fast cycle, for memory controls registered a cycle ahead
  assign next_phase = !restart && !fast_count[0];

  // Pass every fast edge to the partitions while they are held in reset
  // Their reset is released one fast cycle before the first quarter edge, so without these edges a
  // partition would never see a clock edge in reset. Every partition register is held then.
  assign quarter_gate_enable = quarter_enable || !partitions_running;

  // Gate the divided clocks
  // The test enable is scan_mode, not scan_en, so that every fast edge passes for the whole of a scan test.
  fca_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  fca_clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (quarter_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_quarter)
  );

  // Divided edge spacing
  half_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(half_enable && $past(half_enable)));

  quarter_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(quarter_enable && ($past(quarter_enable, 1) || $past(quarter_enable, 2) || $past(quarter_enable, 3))));

  quarter_on_half: assert property (@(posedge clk) disable iff (!rst_n)
    !(quarter_enable && !half_enable));

endmodule
