// Feeder-link channel aggregator

// Branch filter taps of the build: 4 (release 1.0) or the planned 6, chosen by FCA_TAPS where a
// tool reads the design without a parameter
`ifndef FCA_TAPS
`define FCA_TAPS 4
`endif

module fca_top #(
  parameter int TAPS = `FCA_TAPS
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic [3:0]  in_valid,
  output logic [3:0]  in_ready,
  input  logic [95:0] in_sample,
  input  logic [15:0] in_channel,
  output logic [3:0]  in_phase,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic        out_valid,
  input  logic        frame_sync,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic        clk_half;
  logic        clk_quarter;
  logic        rst_fast_n;
  logic        rst_half_n;
  logic        rst_reg_side_n;
  logic        rst_half_to_reg_n;
  logic        rst_reg_to_half_n;

  // Frame timing
  logic [6:0]  fast_count;
  logic        quarter_enable;
  logic        restart;
  logic        flush_fast;
  logic        flush_half;
  logic        flush_window;
  logic        slot_sync;
  logic        running;
  logic        partition_rst_n;

  // Register access on the half side
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        coef_loaded;
  logic        coef_access;
  logic        coef_start;
  logic        next_phase;
  logic [31:0] coef_rdata;
  logic        north_start;
  logic        south_start;
  logic        north_strobe;
  logic        south_strobe;
  logic        north_done;
  logic        south_done;
  logic        north_dropped;
  logic        south_dropped;
  logic [8:0]  partition_addr;

  // Configuration links, index p for the link into u_partition p
  logic        cfg_req [4];
  logic        cfg_write [4];
  logic [8:0]  cfg_addr [4];
  logic [31:0] cfg_wdata [4];
  logic        cfg_ack [4];
  logic [31:0] cfg_rdata [4];

  // Partition outputs
  logic        part_valid [4];
  logic        part_first [4];
  logic [15:0] part_i [4];
  logic [15:0] part_q [4];

  // Frame buffer
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        frame_ready;
  logic [1:0]  ready_frame;
  logic        frame_error;
  logic        frame_abort;
  logic        fft_in_valid;
  logic        fft_in_first;
  logic [15:0] fft_in_i;
  logic [15:0] fft_in_q;

  fca_top_reset_control u_reset_control (
    .clk               (clk),
    .clk_half          (clk_half),
    .clk_reg           (clk_reg),
    .rst_n             (rst_n),
    .rst_reg_n         (rst_reg_n),
    .scan_mode         (scan_mode),
    .rst_fast_n        (rst_fast_n),
    .rst_half_n        (rst_half_n),
    .rst_reg_side_n    (rst_reg_side_n),
    .rst_half_to_reg_n (rst_half_to_reg_n),
    .rst_reg_to_half_n (rst_reg_to_half_n)
  );

  fca_top_divider u_divider (
    .clk                (clk),
    .rst_n              (rst_fast_n),
    .scan_mode          (scan_mode),
    .restart            (restart),
    .partitions_running (running),
    .fast_count         (fast_count),
    .quarter_enable     (quarter_enable),
    .next_phase         (next_phase),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter)
  );

  fca_top_sync_control u_sync_control (
    .clk             (clk),
    .rst_n           (rst_fast_n),
    .clk_half        (clk_half),
    .scan_mode       (scan_mode),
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
    .scan_en           (scan_en)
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
    .coef_start    (coef_start),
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
    .scan_en       (scan_en)
  );

  // Route partition p to its row's bus, forwarding west when p is in the west column
  assign partition_addr = {!access_addr[9], access_addr[7:0]};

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

  // Partitions, north row 0 and 1, south row 2 and 3, west column even
  fca_partition u_partition0 (
    .clk              (clk_quarter),
    .rst_n            (partition_rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid[0]),
    .in_ready         (in_ready[0]),
    .in_sample        (in_sample[23:0]),
    .in_channel       (in_channel[3:0]),
    .in_phase         (in_phase[0]),
    .cascade_in_valid (1'b0),
    .cascade_in_i     (16'd0),
    .cascade_in_q     (16'd0),
    .out_valid        (part_valid[0]),
    .out_first        (part_first[0]),
    .out_i            (part_i[0]),
    .out_q            (part_q[0]),
    .cfg_req          (cfg_req[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_fwd_req      (),
    .cfg_fwd_write    (),
    .cfg_fwd_addr     (),
    .cfg_fwd_wdata    (),
    .cfg_fwd_ack      (1'b0),
    .cfg_fwd_rdata    (32'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  fca_partition u_partition1 (
    .clk              (clk_quarter),
    .rst_n            (partition_rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid[1]),
    .in_ready         (in_ready[1]),
    .in_sample        (in_sample[47:24]),
    .in_channel       (in_channel[7:4]),
    .in_phase         (in_phase[1]),
    .cascade_in_valid (part_valid[0]),
    .cascade_in_i     (part_i[0]),
    .cascade_in_q     (part_q[0]),
    .out_valid        (part_valid[1]),
    .out_first        (part_first[1]),
    .out_i            (part_i[1]),
    .out_q            (part_q[1]),
    .cfg_req          (cfg_req[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_fwd_req      (cfg_req[0]),
    .cfg_fwd_write    (cfg_write[0]),
    .cfg_fwd_addr     (cfg_addr[0]),
    .cfg_fwd_wdata    (cfg_wdata[0]),
    .cfg_fwd_ack      (cfg_ack[0]),
    .cfg_fwd_rdata    (cfg_rdata[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  fca_partition u_partition2 (
    .clk              (clk_quarter),
    .rst_n            (partition_rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid[2]),
    .in_ready         (in_ready[2]),
    .in_sample        (in_sample[71:48]),
    .in_channel       (in_channel[11:8]),
    .in_phase         (in_phase[2]),
    .cascade_in_valid (1'b0),
    .cascade_in_i     (16'd0),
    .cascade_in_q     (16'd0),
    .out_valid        (part_valid[2]),
    .out_first        (part_first[2]),
    .out_i            (part_i[2]),
    .out_q            (part_q[2]),
    .cfg_req          (cfg_req[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_fwd_req      (),
    .cfg_fwd_write    (),
    .cfg_fwd_addr     (),
    .cfg_fwd_wdata    (),
    .cfg_fwd_ack      (1'b0),
    .cfg_fwd_rdata    (32'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  fca_partition u_partition3 (
    .clk              (clk_quarter),
    .rst_n            (partition_rst_n),
    .slot_sync        (slot_sync),
    .in_valid         (in_valid[3]),
    .in_ready         (in_ready[3]),
    .in_sample        (in_sample[95:72]),
    .in_channel       (in_channel[15:12]),
    .in_phase         (in_phase[3]),
    .cascade_in_valid (part_valid[2]),
    .cascade_in_i     (part_i[2]),
    .cascade_in_q     (part_q[2]),
    .out_valid        (part_valid[3]),
    .out_first        (part_first[3]),
    .out_i            (part_i[3]),
    .out_q            (part_q[3]),
    .cfg_req          (cfg_req[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_fwd_req      (cfg_req[2]),
    .cfg_fwd_write    (cfg_write[2]),
    .cfg_fwd_addr     (cfg_addr[2]),
    .cfg_fwd_wdata    (cfg_wdata[2]),
    .cfg_fwd_ack      (cfg_ack[2]),
    .cfg_fwd_rdata    (cfg_rdata[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // Top chains are stitched in the layout flow
  assign scan_out[15:8] = 8'd0;

  // Frame assembly from the inner partitions
  fca_top_frame_assembler u_frame_assembler (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .quarter_enable (quarter_enable),
    .flush          (flush_window),
    .north_valid    (part_valid[1]),
    .north_first    (part_first[1]),
    .north_i        (part_i[1]),
    .north_q        (part_q[1]),
    .south_valid    (part_valid[3]),
    .south_first    (part_first[3]),
    .south_i        (part_i[3]),
    .south_q        (part_q[3]),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .frame_ready    (frame_ready),
    .ready_frame    (ready_frame),
    .frame_error    (frame_error),
    .frame_abort    (frame_abort)
  );

  fca_sram_2p256x32 u_frame_buffer (
    .clk          (clk_half),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (32'hFFFFFFFF),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  fca_top_frame_reader u_frame_reader (
    .clk          (clk_half),
    .rst_n        (rst_half_n),
    .stop         (flush_window || frame_abort),
    .frame_ready  (frame_ready),
    .ready_frame  (ready_frame),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_i     (fft_in_i),
    .fft_in_q     (fft_in_q)
  );

  // Transform, branch filter, halfband and output
  fca_top_feeder #(
    .TAPS (TAPS)
  ) u_feeder (
    .clk_fast     (clk),
    .clk_half     (clk_half),
    .rst_fast_n   (rst_fast_n),
    .rst_half_n   (rst_half_n),
    .scan_en      (scan_en),
    .fast_count   (fast_count),
    .next_phase   (next_phase),
    .flush_fast   (flush_fast),
    .flush_half   (flush_half),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_i     (fft_in_i),
    .fft_in_q     (fft_in_q),
    .coef_loaded  (coef_loaded),
    .coef_access  (coef_access),
    .coef_start   (coef_start),
    .coef_write   (access_write),
    .coef_addr    (access_addr[7:0]),
    .coef_wdata   (access_wdata),
    .coef_rdata   (coef_rdata),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q)
  );

endmodule
