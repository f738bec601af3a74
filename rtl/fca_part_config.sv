// Configuration link and forward chain

module fca_part_config (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        local_write,
  output logic [7:0]  local_addr,
  output logic [31:0] local_wdata,
  input  logic [31:0] local_rdata
);

  logic       request;
  logic       forward_ack;
  logic       access;
  logic       local_access;
  logic       forward_access;
  logic       forward_done;
  logic [7:0] forward_addr;

  // Pin registers of the two request levels
  // Address, write and data are held by the requester while its level is high, so only the levels are registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      forward_ack <= 1'b0;
    end else begin
      request     <= cfg_req;
      forward_ack <= cfg_fwd_ack;
    end
  end

  // Start an access once both handshakes are idle
  assign access         = request && !cfg_ack && !cfg_fwd_req && !forward_ack;
  assign local_access   = access && !cfg_addr[8];
  assign forward_access = access && cfg_addr[8];
  assign forward_done   = cfg_fwd_req && forward_ack;

  assign local_write = local_access && cfg_write;
  assign local_addr  = cfg_addr[7:0];
  assign local_wdata = cfg_wdata;

  // Answer east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (local_access || forward_done) begin
      cfg_ack <= 1'b1;
    end else if (!request) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (local_access) begin
      cfg_rdata <= local_rdata;
    end else if (forward_done) begin
      cfg_rdata <= cfg_fwd_rdata;
    end
  end

  // Request west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fwd_req <= 1'b0;
    end else if (forward_access) begin
      cfg_fwd_req <= 1'b1;
    end else if (forward_done) begin
      cfg_fwd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fwd_write <= 1'b0;
      forward_addr  <= 8'd0;
      cfg_fwd_wdata <= 32'd0;
    end else if (forward_access) begin
      cfg_fwd_write <= cfg_write;
      forward_addr  <= cfg_addr[7:0];
      cfg_fwd_wdata <= cfg_wdata;
    end
  end

  assign cfg_fwd_addr = {1'b0, forward_addr};

endmodule
