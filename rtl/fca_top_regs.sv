// Top register file

module fca_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  input  logic        resync,
  input  logic        frame_error,
  input  logic        running,
  output logic        coef_loaded,
  output logic        coef_access,
  output logic        coef_start,
  input  logic [31:0] coef_rdata,
  output logic        north_start,
  output logic        south_start,
  input  logic        north_strobe,
  input  logic        south_strobe,
  input  logic        north_done,
  input  logic        south_done,
  input  logic        north_dropped,
  input  logic        south_dropped,
  input  logic [31:0] north_rdata,
  input  logic [31:0] south_rdata,
  input  logic        scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h46434131;

  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_coef;
  logic        select_partition;
  logic        local_access;
  logic        coef_wait;
  logic        status_resync;
  logic        status_frame_error;
  logic        status_dropped;
  logic [31:0] local_rdata;
  logic        status_clear;
  logic        rdata_load;
  logic        rdata_clk;

  // Decode
  assign select_id = (access_addr == 12'h000);
  assign select_control = (access_addr == 12'h001);
  assign select_status = (access_addr == 12'h002);
  assign select_coef = (access_addr[11:8] == 4'h4);
  assign select_partition = access_addr[11];
  assign local_access = access && !select_coef && !select_partition;
  assign coef_start = access && select_coef;

  // Read mux for top registers and unmapped addresses
  always_comb begin
    local_rdata = 32'd0;
    if (select_id) begin
      local_rdata = ID_VALUE;
    end else if (select_control) begin
      local_rdata[0] = coef_loaded;
    end else if (select_status) begin
      local_rdata[0] = status_resync;
      local_rdata[1] = status_frame_error;
      local_rdata[2] = status_dropped;
      local_rdata[8] = running;
    end
  end

  // Route partition accesses to the row's bus
  assign north_start = access && select_partition && !access_addr[10];
  assign south_start = access && select_partition && access_addr[10];

  // Sequence the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      coef_access <= 1'b0;
      coef_wait <= 1'b0;
      coef_loaded <= 1'b0;
    end else begin
      coef_access <= coef_start;
      coef_wait <= coef_access;
      access_done <= local_access || coef_wait || north_done || south_done;
      if (local_access && access_write && select_control) begin
        coef_loaded <= access_wdata[0];
      end
    end
  end

  // Hold read data without reset, loaded once for each access
  assign rdata_load = local_access || coef_wait || north_strobe || south_strobe || north_dropped || south_dropped;

  fca_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (local_access) begin
      access_rdata <= local_rdata;
    end else if (coef_wait) begin
      access_rdata <= coef_rdata;
    end else if (north_strobe) begin
      access_rdata <= north_rdata;
    end else if (south_strobe) begin
      access_rdata <= south_rdata;
    end else begin
      access_rdata <= 32'd0;
    end
  end

  // Sticky flags, a new event wins over a clear in the same cycle
  assign status_clear = local_access && access_write && select_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_resync <= 1'b0;
      status_frame_error <= 1'b0;
      status_dropped <= 1'b0;
    end else begin
      status_resync <= resync || (status_resync && !(status_clear && access_wdata[0]));
      status_frame_error <= frame_error || (status_frame_error && !(status_clear && access_wdata[1]));
      status_dropped <= north_dropped || south_dropped || (status_dropped && !(status_clear && access_wdata[2]));
    end
  end

endmodule
