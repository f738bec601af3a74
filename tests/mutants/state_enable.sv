// State pipeline with mutant 24

module state_enable (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_sync,
  input  logic [24:0] visit_rate,
  input  logic [6:0]  visit_error,
  input  logic [6:0]  visit_fill,
  input  logic        visit_started,
  input  logic [31:0] buffer_read_data
);

  logic [4:0] slot;
  logic       resync;
  logic       in_phase;

  logic        design_buffer_read;
  logic [9:0]  design_buffer_read_addr;
  logic        design_commit_valid;
  logic [3:0]  design_commit_channel;
  logic        design_commit_consume;
  logic        design_commit_underflow;
  logic        design_commit_started;
  logic [6:0]  design_commit_error;
  logic        design_interp_valid;
  logic        design_interp_first;
  logic [95:0] design_interp_history;
  logic [11:0] design_interp_mu;

  logic        mutant_buffer_read;
  logic [9:0]  mutant_buffer_read_addr;
  logic        mutant_commit_valid;
  logic [3:0]  mutant_commit_channel;
  logic        mutant_commit_consume;
  logic        mutant_commit_underflow;
  logic        mutant_commit_started;
  logic [6:0]  mutant_commit_error;
  logic        mutant_interp_valid;
  logic        mutant_interp_first;
  logic [95:0] mutant_interp_history;
  logic [11:0] mutant_interp_mu;

  // Count slots as the partition does
  fca_part_slot u_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .slot_sync (slot_sync),
    .slot      (slot),
    .resync    (resync),
    .in_phase  (in_phase)
  );

  fca_part_state u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .resync           (resync),
    .visit_rate       (visit_rate),
    .visit_error      (visit_error),
    .visit_fill       (visit_fill),
    .visit_started    (visit_started),
    .buffer_read      (design_buffer_read),
    .buffer_read_addr (design_buffer_read_addr),
    .buffer_read_data (buffer_read_data),
    .commit_valid     (design_commit_valid),
    .commit_channel   (design_commit_channel),
    .commit_consume   (design_commit_consume),
    .commit_underflow (design_commit_underflow),
    .commit_started   (design_commit_started),
    .commit_error     (design_commit_error),
    .interp_valid     (design_interp_valid),
    .interp_first     (design_interp_first),
    .interp_history   (design_interp_history),
    .interp_mu        (design_interp_mu)
  );

  fca_part_state_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .resync           (resync),
    .visit_rate       (visit_rate),
    .visit_error      (visit_error),
    .visit_fill       (visit_fill),
    .visit_started    (visit_started),
    .buffer_read      (mutant_buffer_read),
    .buffer_read_addr (mutant_buffer_read_addr),
    .buffer_read_data (buffer_read_data),
    .commit_valid     (mutant_commit_valid),
    .commit_channel   (mutant_commit_channel),
    .commit_consume   (mutant_commit_consume),
    .commit_underflow (mutant_commit_underflow),
    .commit_started   (mutant_commit_started),
    .commit_error     (mutant_commit_error),
    .interp_valid     (mutant_interp_valid),
    .interp_first     (mutant_interp_first),
    .interp_history   (mutant_interp_history),
    .interp_mu        (mutant_interp_mu)
  );

  // Start in reset
  logic past_valid = 1'b0;

  always @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always @(*) begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // Compare every output in every cycle
  always @(*) begin
    if (past_valid) begin
      assert (mutant_buffer_read == design_buffer_read);
      assert (mutant_buffer_read_addr == design_buffer_read_addr);
      assert (mutant_commit_valid == design_commit_valid);
      assert (mutant_commit_channel == design_commit_channel);
      assert (mutant_commit_consume == design_commit_consume);
      assert (mutant_commit_underflow == design_commit_underflow);
      assert (mutant_commit_started == design_commit_started);
      assert (mutant_commit_error == design_commit_error);
      assert (mutant_interp_valid == design_interp_valid);
      assert (mutant_interp_first == design_interp_first);
      assert (mutant_interp_history == design_interp_history);
      assert (mutant_interp_mu == design_interp_mu);
    end
  end

endmodule
