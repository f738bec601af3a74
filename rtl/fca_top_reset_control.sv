// Reset control

module fca_top_reset_control (
  input  logic clk,
  input  logic clk_half,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic scan_mode,
  output logic rst_fast_n,
  output logic rst_half_n,
  output logic rst_reg_side_n,
  output logic rst_half_to_reg_n,
  output logic rst_reg_to_half_n
);

  // Release the fast logic and dividers
  fca_reset_sync u_fast_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fast_n)
  );

  // Release the half logic on half edges
  // The dividers stay stopped until rst_fast_n rises, so this releases on the second half edge after it.
  // It clears from the port, not from rst_fast_n: the half clock stops in reset, and a synchronizer
  // cleared by a derived reset that powers up low would never see the clearing edge in simulation.
  fca_reset_sync u_half_sync (
    .clk       (clk_half),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_half_n)
  );

  // Release the register side
  fca_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_side_n)
  );

  // Cross each side's reset into the other
  fca_reset_sync u_half_to_reg_sync (
    .clk       (clk_reg),
    .rst_n     (rst_half_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_half_to_reg_n)
  );

  fca_reset_sync u_reg_to_half_sync (
    .clk       (clk_half),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_to_half_n)
  );

endmodule
