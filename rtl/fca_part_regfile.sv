// Partition register file

module fca_part_regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              local_write,
  input  logic [7:0]        local_addr,
  input  logic [31:0]       local_wdata,
  output logic [31:0]       local_rdata,
  output logic [15:0][24:0] rate_nominal,
  output logic [3:0]        kp,
  output logic [3:0]        ki,
  output logic [15:0]       overflow_clear,
  output logic [15:0]       underflow_clear,
  input  logic [15:0][6:0]  fill,
  input  logic [15:0]       started,
  input  logic [15:0]       overflow,
  input  logic [15:0]       underflow,
  input  logic [15:0][15:0] integ
);

  localparam logic [24:0] RateReset = 25'h1000000;
  localparam logic [3:0]  KpReset   = 4'd13;
  localparam logic [3:0]  KiReset   = 4'd0;

  logic [3:0] group;
  logic [3:0] channel;
  logic       rate_write;
  logic       status_write;
  logic       loop_write;

  assign group   = local_addr[7:4];
  assign channel = local_addr[3:0];

  assign rate_write   = local_write && (group == 4'h0);
  assign status_write = local_write && (group == 4'h1);
  assign loop_write   = local_write && (local_addr == 8'h20);

  // RATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        rate_nominal[index] <= RateReset;
      end
    end else if (rate_write) begin
      rate_nominal[channel] <= local_wdata[24:0];
    end
  end

  // LOOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= KpReset;
      ki <= KiReset;
    end else if (loop_write) begin
      kp <= local_wdata[3:0];
      ki <= local_wdata[7:4];
    end
  end

  // STATUS write-one-to-clear strobes
  for (genvar index = 0; index < 16; index++) begin : g_clear
    assign overflow_clear[index]  = status_write && (channel == index) && local_wdata[8];
    assign underflow_clear[index] = status_write && (channel == index) && local_wdata[9];
  end

  // Read mux
  always_comb begin
    local_rdata = 32'd0;
    case (group)
      4'h0: local_rdata = {7'd0, rate_nominal[channel]};
      4'h1: local_rdata = {21'd0, started[channel], underflow[channel], overflow[channel], 1'b0, fill[channel]};
      4'h2: local_rdata = (channel == 4'd0) ? {24'd0, ki, kp} : 32'd0;
      4'h3: local_rdata = 32'(signed'(integ[channel]));
      default: local_rdata = 32'd0;
    endcase
  end

endmodule
