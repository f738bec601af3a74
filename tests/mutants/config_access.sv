// Configuration link with mutant 111

module config_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_fwd_ack,
  input  logic [31:0] cfg_fwd_rdata,
  input  logic [31:0] local_rdata
);

  logic        design_ack;
  logic [31:0] design_rdata;
  logic        design_fwd_req;
  logic        design_fwd_write;
  logic [8:0]  design_fwd_addr;
  logic [31:0] design_fwd_wdata;
  logic        design_local_write;
  logic [7:0]  design_local_addr;
  logic [31:0] design_local_wdata;

  logic        mutant_ack;
  logic [31:0] mutant_rdata;
  logic        mutant_fwd_req;
  logic        mutant_fwd_write;
  logic [8:0]  mutant_fwd_addr;
  logic [31:0] mutant_fwd_wdata;
  logic        mutant_local_write;
  logic [7:0]  mutant_local_addr;
  logic [31:0] mutant_local_wdata;

  fca_part_config u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (design_ack),
    .cfg_rdata     (design_rdata),
    .cfg_fwd_req   (design_fwd_req),
    .cfg_fwd_write (design_fwd_write),
    .cfg_fwd_addr  (design_fwd_addr),
    .cfg_fwd_wdata (design_fwd_wdata),
    .cfg_fwd_ack   (cfg_fwd_ack),
    .cfg_fwd_rdata (cfg_fwd_rdata),
    .local_write   (design_local_write),
    .local_addr    (design_local_addr),
    .local_wdata   (design_local_wdata),
    .local_rdata   (local_rdata)
  );

  fca_part_config_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (mutant_ack),
    .cfg_rdata     (mutant_rdata),
    .cfg_fwd_req   (mutant_fwd_req),
    .cfg_fwd_write (mutant_fwd_write),
    .cfg_fwd_addr  (mutant_fwd_addr),
    .cfg_fwd_wdata (mutant_fwd_wdata),
    .cfg_fwd_ack   (cfg_fwd_ack),
    .cfg_fwd_rdata (cfg_fwd_rdata),
    .local_write   (mutant_local_write),
    .local_addr    (mutant_local_addr),
    .local_wdata   (mutant_local_wdata),
    .local_rdata   (local_rdata)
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

`ifdef HOLD
  // Hold the request level and fields until cfg_ack rises
  always @(posedge clk) begin
    if (past_valid && $past(cfg_req) && !design_ack) begin
      assume (cfg_req);
      assume (cfg_write == $past(cfg_write));
      assume (cfg_addr == $past(cfg_addr));
      assume (cfg_wdata == $past(cfg_wdata));
    end
  end
`endif

  // Compare every output in every cycle
  always @(*) begin
    if (past_valid) begin
      assert (mutant_ack == design_ack);
      assert (mutant_rdata == design_rdata);
      assert (mutant_fwd_req == design_fwd_req);
      assert (mutant_fwd_write == design_fwd_write);
      assert (mutant_fwd_addr == design_fwd_addr);
      assert (mutant_fwd_wdata == design_fwd_wdata);
      assert (mutant_local_write == design_local_write);
      assert (mutant_local_addr == design_local_addr);
      assert (mutant_local_wdata == design_local_wdata);
    end
  end

endmodule
