// Register path with mutant 19

module config_path #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         frame_sync,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         frame_error,
  input  logic [31:0]  coef_rdata,
  input  logic [127:0] local_rdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         coef_loaded,
  output logic         coef_access,
  output logic         access_write,
  output logic [11:0]  access_addr,
  output logic [31:0]  access_wdata,
  output logic [3:0]   local_write,
  output logic [31:0]  local_addr,
  output logic [127:0] local_wdata,
  output logic         access_seen
);

  logic        rst_fast_n;
  logic        rst_half_n;
  logic        rst_reg_side_n;
  logic        rst_half_to_reg_n;
  logic        rst_reg_to_half_n;
  logic [6:0]  fast_count;
  logic        quarter_enable;
  logic        clk_half;
  logic        clk_quarter;
  logic        restart;
  logic        flush_fast;
  logic        flush_half;
  logic        flush_window;
  logic        slot_sync;
  logic        running;
  logic        partition_rst_n;
  logic        access;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        north_start;
  logic        south_start;
  logic        north_strobe;
  logic        south_strobe;
  logic        north_done;
  logic        south_done;
  logic        north_dropped;
  logic        south_dropped;
  logic [8:0]  partition_addr;
  logic [3:0]  cfg_req;
  logic [3:0]  cfg_write;
  logic [8:0]  cfg_addr [4];
  logic [31:0] cfg_wdata [4];
  logic [3:0]  cfg_ack;
  logic [31:0] cfg_rdata [4];

  // Resets, dividers and frame sync as the top has them, out of scan
  fca_top_reset_control u_reset_control (
    .clk               (clk),
    .clk_half          (clk_half),
    .clk_reg           (clk_reg),
    .rst_n             (rst_n),
    .rst_reg_n         (rst_reg_n),
    .scan_mode         (1'b0),
    .rst_fast_n        (rst_fast_n),
    .rst_half_n        (rst_half_n),
    .rst_reg_side_n    (rst_reg_side_n),
    .rst_half_to_reg_n (rst_half_to_reg_n),
    .rst_reg_to_half_n (rst_reg_to_half_n)
  );

  fca_top_divider u_divider (
    .clk                (clk),
    .rst_n              (rst_fast_n),
    .scan_mode          (1'b0),
    .restart            (restart),
    .partitions_running (running),
    .fast_count         (fast_count),
    .quarter_enable     (quarter_enable),
    .next_phase         (),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter)
  );

  fca_top_sync_control u_sync_control (
    .clk             (clk),
    .rst_n           (rst_fast_n),
    .clk_half        (clk_half),
    .scan_mode       (1'b0),
    .reset_port_n    (rst_n),
    .frame_sync      (frame_sync),
    .fast_count      (fast_count),
    .quarter_enable  (quarter_enable),
    .restart         (restart),
    .flush_fast      (flush_fast),
    .flush_half      (flush_half),
    .flush_window    (flush_window),
    .slot_sync       (slot_sync),
    .running         (running),
    .partition_rst_n (partition_rst_n)
  );

  // Register port and register file
  fca_top_reg_bridge u_reg_bridge (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_side_n),
    .rst_half_to_reg_n (rst_half_to_reg_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_half          (clk_half),
    .rst_half_n        (rst_half_n),
    .rst_reg_to_half_n (rst_reg_to_half_n),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .scan_en           (1'b0)
  );

  fca_top_regs u_regs (
    .clk           (clk_half),
    .rst_n         (rst_half_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .resync        (flush_half),
    .frame_error   (frame_error),
    .running       (running),
    .coef_loaded   (coef_loaded),
    .coef_access   (coef_access),
    .coef_start    (),
    .coef_rdata    (coef_rdata),
    .north_start   (north_start),
    .south_start   (south_start),
    .north_strobe  (north_strobe),
    .south_strobe  (south_strobe),
    .north_done    (north_done),
    .south_done    (south_done),
    .north_dropped (north_dropped),
    .south_dropped (south_dropped),
    .north_rdata   (cfg_rdata[1]),
    .south_rdata   (cfg_rdata[3]),
    .scan_en       (1'b0)
  );

  // Configuration masters, the north one mutated in the mutant's copy
  assign partition_addr = {!access_addr[9], access_addr[7:0]};

  if (MUTANT) begin : g_north
    fca_top_cfg_master_mutant u_north_master (
      .clk         (clk_half),
      .rst_n       (rst_half_n),
      .start       (north_start),
      .running     (running),
      .write       (access_write),
      .address     (partition_addr),
      .wdata       (access_wdata),
      .data_strobe (north_strobe),
      .done        (north_done),
      .dropped     (north_dropped),
      .cfg_req     (cfg_req[1]),
      .cfg_write   (cfg_write[1]),
      .cfg_addr    (cfg_addr[1]),
      .cfg_wdata   (cfg_wdata[1]),
      .cfg_ack     (cfg_ack[1])
    );
  end else begin : g_north
    fca_top_cfg_master u_north_master (
      .clk         (clk_half),
      .rst_n       (rst_half_n),
      .start       (north_start),
      .running     (running),
      .write       (access_write),
      .address     (partition_addr),
      .wdata       (access_wdata),
      .data_strobe (north_strobe),
      .done        (north_done),
      .dropped     (north_dropped),
      .cfg_req     (cfg_req[1]),
      .cfg_write   (cfg_write[1]),
      .cfg_addr    (cfg_addr[1]),
      .cfg_wdata   (cfg_wdata[1]),
      .cfg_ack     (cfg_ack[1])
    );
  end

  fca_top_cfg_master u_south_master (
    .clk         (clk_half),
    .rst_n       (rst_half_n),
    .start       (south_start),
    .running     (running),
    .write       (access_write),
    .address     (partition_addr),
    .wdata       (access_wdata),
    .data_strobe (south_strobe),
    .done        (south_done),
    .dropped     (south_dropped),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_ack     (cfg_ack[3])
  );

  // Configuration links of the partitions, the inner ones forwarding west
  for (genvar row = 0; row < 2; row++) begin : g_row
    fca_part_config u_outer (
      .clk           (clk_quarter),
      .rst_n         (partition_rst_n),
      .cfg_req       (cfg_req[2 * row]),
      .cfg_write     (cfg_write[2 * row]),
      .cfg_addr      (cfg_addr[2 * row]),
      .cfg_wdata     (cfg_wdata[2 * row]),
      .cfg_ack       (cfg_ack[2 * row]),
      .cfg_rdata     (cfg_rdata[2 * row]),
      .cfg_fwd_req   (),
      .cfg_fwd_write (),
      .cfg_fwd_addr  (),
      .cfg_fwd_wdata (),
      .cfg_fwd_ack   (1'b0),
      .cfg_fwd_rdata (32'd0),
      .local_write   (local_write[2 * row]),
      .local_addr    (local_addr[16 * row +: 8]),
      .local_wdata   (local_wdata[64 * row +: 32]),
      .local_rdata   (local_rdata[64 * row +: 32])
    );

    fca_part_config u_inner (
      .clk           (clk_quarter),
      .rst_n         (partition_rst_n),
      .cfg_req       (cfg_req[2 * row + 1]),
      .cfg_write     (cfg_write[2 * row + 1]),
      .cfg_addr      (cfg_addr[2 * row + 1]),
      .cfg_wdata     (cfg_wdata[2 * row + 1]),
      .cfg_ack       (cfg_ack[2 * row + 1]),
      .cfg_rdata     (cfg_rdata[2 * row + 1]),
      .cfg_fwd_req   (cfg_req[2 * row]),
      .cfg_fwd_write (cfg_write[2 * row]),
      .cfg_fwd_addr  (cfg_addr[2 * row]),
      .cfg_fwd_wdata (cfg_wdata[2 * row]),
      .cfg_fwd_ack   (cfg_ack[2 * row]),
      .cfg_fwd_rdata (cfg_rdata[2 * row]),
      .local_write   (local_write[2 * row + 1]),
      .local_addr    (local_addr[16 * row + 8 +: 8]),
      .local_wdata   (local_wdata[64 * row + 32 +: 32]),
      .local_rdata   (local_rdata[64 * row + 32 +: 32])
    );
  end

  // Mark the first access, before which the copy of the held request has no value yet
  initial access_seen = 1'b0;

  always_ff @(posedge clk_half) begin
    if (access) begin
      access_seen <= 1'b1;
    end
  end

endmodule

module config_strobe (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         frame_sync,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         frame_error,
  input  logic [31:0]  coef_rdata,
  input  logic [127:0] local_rdata
);

  logic         design_reg_ack;
  logic [31:0]  design_reg_rdata;
  logic         design_coef_loaded;
  logic         design_coef_access;
  logic         design_access_write;
  logic [11:0]  design_access_addr;
  logic [31:0]  design_access_wdata;
  logic [3:0]   design_local_write;
  logic [31:0]  design_local_addr;
  logic [127:0] design_local_wdata;
  logic         design_access_seen;

  logic         mutant_reg_ack;
  logic [31:0]  mutant_reg_rdata;
  logic         mutant_coef_loaded;
  logic         mutant_coef_access;
  logic         mutant_access_write;
  logic [11:0]  mutant_access_addr;
  logic [31:0]  mutant_access_wdata;
  logic [3:0]   mutant_local_write;
  logic [31:0]  mutant_local_addr;
  logic [127:0] mutant_local_wdata;
  logic         mutant_access_seen;

  config_path #(.MUTANT(1'b0)) u_design (
    .clk          (clk),
    .clk_reg      (clk_reg),
    .rst_n        (rst_n),
    .rst_reg_n    (rst_reg_n),
    .frame_sync   (frame_sync),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .frame_error  (frame_error),
    .coef_rdata   (coef_rdata),
    .local_rdata  (local_rdata),
    .reg_ack      (design_reg_ack),
    .reg_rdata    (design_reg_rdata),
    .coef_loaded  (design_coef_loaded),
    .coef_access  (design_coef_access),
    .access_write (design_access_write),
    .access_addr  (design_access_addr),
    .access_wdata (design_access_wdata),
    .local_write  (design_local_write),
    .local_addr   (design_local_addr),
    .local_wdata  (design_local_wdata),
    .access_seen  (design_access_seen)
  );

  config_path #(.MUTANT(1'b1)) u_mutant (
    .clk          (clk),
    .clk_reg      (clk_reg),
    .rst_n        (rst_n),
    .rst_reg_n    (rst_reg_n),
    .frame_sync   (frame_sync),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .frame_error  (frame_error),
    .coef_rdata   (coef_rdata),
    .local_rdata  (local_rdata),
    .reg_ack      (mutant_reg_ack),
    .reg_rdata    (mutant_reg_rdata),
    .coef_loaded  (mutant_coef_loaded),
    .coef_access  (mutant_coef_access),
    .access_write (mutant_access_write),
    .access_addr  (mutant_access_addr),
    .access_wdata (mutant_access_wdata),
    .local_write  (mutant_local_write),
    .local_addr   (mutant_local_addr),
    .local_wdata  (mutant_local_wdata),
    .access_seen  (mutant_access_seen)
  );

  // Start with both resets asserted
  logic past_valid = 1'b0;

  always @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always @(*) begin
    if (!past_valid) begin
      assume (!rst_n);
      assume (!rst_reg_n);
    end
  end

`ifdef TIMED
  // Hold the clocks and resets to the specification. Each solver step is half a fast period
  // (3.7 ns), so clk_reg (40 ns) holds each level for 5 or 6 steps, at any phase.
  logic [3:0] reg_level_steps = 4'd0;
  logic [3:0] reg_reset_steps = 4'd0;
  logic       fast_reset_low = 1'b0;

  always @($global_clock) begin
    reg_level_steps <= ($past(clk_reg) != clk_reg) ? 4'd1 : reg_level_steps + 4'd1;
    reg_reset_steps <= rst_reg_n ? 4'd0 : reg_reset_steps + (reg_reset_steps != 4'd15);
    fast_reset_low <= !rst_n;
  end

  always @($global_clock) begin
    assume (clk != $past(clk));
    if (reg_level_steps < 4'd5) begin
      assume (clk_reg == $past(clk_reg));
    end
    if (reg_level_steps >= 4'd6) begin
      assume (clk_reg != $past(clk_reg));
    end
    if (!$past(rst_n) && rst_n) begin
      assume (fast_reset_low && !$past(rst_n, 2));
    end
    if (!$past(rst_reg_n) && rst_reg_n) begin
      assume (reg_reset_steps >= 4'd11);
    end
  end

  // Change the register port's inputs only at clk_reg's rising edge, and hold a request and its
  // fields until reg_ack rises
  always @($global_clock) begin
    if (!($past(clk_reg) == 1'b0 && clk_reg == 1'b1)) begin
      assume (reg_req == $past(reg_req));
      assume (reg_write == $past(reg_write));
      assume (reg_addr == $past(reg_addr));
      assume (reg_wdata == $past(reg_wdata));
    end
    if ($past(reg_req) && !$past(design_reg_ack) && rst_reg_n) begin
      assume (reg_req);
      assume (reg_write == $past(reg_write));
      assume (reg_addr == $past(reg_addr));
      assume (reg_wdata == $past(reg_wdata));
    end
  end
`endif

  // Compare every output of the path at every step
  always @(*) begin
    if (past_valid) begin
      assert (mutant_reg_ack == design_reg_ack);
      assert (mutant_reg_rdata == design_reg_rdata);
      assert (mutant_coef_loaded == design_coef_loaded);
      assert (mutant_coef_access == design_coef_access);
      assert (mutant_access_seen == design_access_seen);
      if (design_access_seen) begin
        assert (mutant_access_write == design_access_write);
        assert (mutant_access_addr == design_access_addr);
        assert (mutant_access_wdata == design_access_wdata);
        assert (mutant_local_addr == design_local_addr);
        assert (mutant_local_wdata == design_local_wdata);
      end
      assert (mutant_local_write == design_local_write);
    end
  end

endmodule
