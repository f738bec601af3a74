// Partition configuration master

module fca_top_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        running,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] wdata,
  output logic        data_strobe,
  output logic        done,
  output logic        dropped,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack
);

  logic releasing;

  // Address and data come from the bridge's held copy, which stays still until this access is done
  assign cfg_write = write;
  assign cfg_addr = address;
  assign cfg_wdata = wdata;

  // Run the level handshake to completion
  // A partition in reset never answers, so an access then is finished here and reported as dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      releasing <= 1'b0;
      data_strobe <= 1'b0;
      done <= 1'b0;
      dropped <= 1'b0;
    end else begin
      data_strobe <= 1'b0;
      done <= 1'b0;
      dropped <= 1'b0;
      if (start) begin
        if (running) begin
          cfg_req <= 1'b1;
        end else begin
          done <= 1'b1;
          dropped <= 1'b1;
        end
      end else if (cfg_req) begin
        if (cfg_ack) begin
          cfg_req <= 1'b0;
          releasing <= 1'b1;
          data_strobe <= 1'b1;
        end
      end else if (releasing) begin
        if (!cfg_ack) begin
          releasing <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Level handshake
  request_held: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(cfg_req) && !$past(cfg_ack) && !cfg_req));

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && (cfg_req || releasing)));

endmodule
