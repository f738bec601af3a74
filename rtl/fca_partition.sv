// Beam partition

module fca_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_sync,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_sample,
  input  logic [3:0]  in_channel,
  output logic        in_phase,
  input  logic        cascade_in_valid,
  input  logic [15:0] cascade_in_i,
  input  logic [15:0] cascade_in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_fwd_req,
  output logic        cfg_fwd_write,
  output logic [8:0]  cfg_fwd_addr,
  output logic [31:0] cfg_fwd_wdata,
  input  logic        cfg_fwd_ack,
  input  logic [31:0] cfg_fwd_rdata,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic [4:0] slot;
  logic       resync;

  logic        write_valid;
  logic        overflow_valid;
  logic [3:0]  write_channel;
  logic [9:0]  buffer_write_addr;
  logic [23:0] buffer_write_data;
  logic        buffer_read;
  logic [9:0]  buffer_read_addr;
  logic [31:0] buffer_read_data;

  logic [15:0]      full;
  logic [15:0][6:0] fill;
  logic [15:0]      started;
  logic [15:0]      overflow;
  logic [15:0]      underflow;
  logic [6:0]       visit_fill;
  logic             visit_started;

  logic [15:0][24:0] rate_nominal;
  logic [3:0]        kp;
  logic [3:0]        ki;
  logic [15:0]       overflow_clear;
  logic [15:0]       underflow_clear;
  logic [24:0]       visit_rate;
  logic [6:0]        visit_error;
  logic [15:0][15:0] integ;

  logic       commit_valid;
  logic [3:0] commit_channel;
  logic       commit_consume;
  logic       commit_underflow;
  logic       commit_started;
  logic [6:0] commit_error;

  logic        interp_valid;
  logic        interp_first;
  logic [95:0] interp_history;
  logic [11:0] interp_mu;
  logic        result_valid;
  logic        result_first;
  logic [15:0] result_i;
  logic [15:0] result_q;

  logic        local_write;
  logic [7:0]  local_addr;
  logic [31:0] local_wdata;
  logic [31:0] local_rdata;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  fca_part_slot u_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .slot_sync (slot_sync),
    .slot      (slot),
    .resync    (resync),
    .in_phase  (in_phase)
  );

  fca_part_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_channel        (in_channel),
    .in_sample         (in_sample),
    .in_ready          (in_ready),
    .full              (full),
    .write_valid       (write_valid),
    .overflow_valid    (overflow_valid),
    .write_channel     (write_channel),
    .buffer_write_addr (buffer_write_addr),
    .buffer_write_data (buffer_write_data)
  );

  // Elastic buffer, 64 samples a channel, 24 of 32 bits written
  fca_sram_2p1024x32 u_buffer (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (buffer_write_addr),
    .write_data   ({8'd0, buffer_write_data}),
    .write_mask   (32'h00FF_FFFF),
    .read_enable  (buffer_read),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data)
  );

  fca_part_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (write_valid),
    .overflow_valid   (overflow_valid),
    .write_channel    (write_channel),
    .commit_valid     (commit_valid),
    .commit_channel   (commit_channel),
    .commit_consume   (commit_consume),
    .commit_underflow (commit_underflow),
    .overflow_clear   (overflow_clear),
    .underflow_clear  (underflow_clear),
    .visit_channel    (slot[4:1]),
    .visit_fill       (visit_fill),
    .visit_started    (visit_started),
    .full             (full),
    .fill             (fill),
    .started          (started),
    .overflow         (overflow),
    .underflow        (underflow)
  );

  fca_part_loop u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_slot    (slot[0]),
    .visit_channel  (slot[4:1]),
    .visit_fill     (visit_fill),
    .rate_nominal   (rate_nominal),
    .kp             (kp),
    .ki             (ki),
    .commit_valid   (commit_valid),
    .commit_started (commit_started),
    .commit_channel (commit_channel),
    .commit_error   (commit_error),
    .visit_rate     (visit_rate),
    .visit_error    (visit_error),
    .integ          (integ)
  );

  fca_part_state u_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .resync           (resync),
    .visit_rate       (visit_rate),
    .visit_error      (visit_error),
    .visit_fill       (visit_fill),
    .visit_started    (visit_started),
    .buffer_read      (buffer_read),
    .buffer_read_addr (buffer_read_addr),
    .buffer_read_data (buffer_read_data),
    .commit_valid     (commit_valid),
    .commit_channel   (commit_channel),
    .commit_consume   (commit_consume),
    .commit_underflow (commit_underflow),
    .commit_started   (commit_started),
    .commit_error     (commit_error),
    .interp_valid     (interp_valid),
    .interp_first     (interp_first),
    .interp_history   (interp_history),
    .interp_mu        (interp_mu)
  );

  fca_part_farrow u_farrow (
    .clk            (clk),
    .rst_n          (rst_n),
    .resync         (resync),
    .interp_valid   (interp_valid),
    .interp_first   (interp_first),
    .interp_history (interp_history),
    .interp_mu      (interp_mu),
    .result_valid   (result_valid),
    .result_first   (result_first),
    .result_i       (result_i),
    .result_q       (result_q)
  );

  // Own samples leave in odd slots, forwarded ones in even slots
  fca_part_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .own_slot         (!slot[0]),
    .resync           (resync),
    .result_valid     (result_valid),
    .result_first     (result_first),
    .result_i         (result_i),
    .result_q         (result_q),
    .cascade_in_valid (cascade_in_valid),
    .cascade_in_i     (cascade_in_i),
    .cascade_in_q     (cascade_in_q),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_i            (out_i),
    .out_q            (out_q)
  );

  fca_part_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_fwd_req   (cfg_fwd_req),
    .cfg_fwd_write (cfg_fwd_write),
    .cfg_fwd_addr  (cfg_fwd_addr),
    .cfg_fwd_wdata (cfg_fwd_wdata),
    .cfg_fwd_ack   (cfg_fwd_ack),
    .cfg_fwd_rdata (cfg_fwd_rdata),
    .local_write   (local_write),
    .local_addr    (local_addr),
    .local_wdata   (local_wdata),
    .local_rdata   (local_rdata)
  );

  fca_part_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_write     (local_write),
    .local_addr      (local_addr),
    .local_wdata     (local_wdata),
    .local_rdata     (local_rdata),
    .rate_nominal    (rate_nominal),
    .kp              (kp),
    .ki              (ki),
    .overflow_clear  (overflow_clear),
    .underflow_clear (underflow_clear),
    .fill            (fill),
    .started         (started),
    .overflow        (overflow),
    .underflow       (underflow),
    .integ           (integ)
  );

endmodule
