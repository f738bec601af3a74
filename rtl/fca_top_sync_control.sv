// Frame sync control

module fca_top_sync_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_half,
  input  logic       scan_mode,
  input  logic       reset_port_n,
  input  logic       frame_sync,
  input  logic [6:0] fast_count,
  input  logic       quarter_enable,
  output logic       restart,
  output logic       flush_fast,
  output logic       flush_half,
  output logic       flush_window,
  output logic       slot_sync,
  output logic       running,
  output logic       partition_rst_n
);

  logic sync_sample;
  logic sync_previous;
  logic in_phase;
  logic flush_start;
  logic restart_pending;
  logic slot_start;
  logic flush_pending;

  // Capture frame sync at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_sample <= 1'b0;
      sync_previous <= 1'b0;
    end else begin
      sync_sample <= frame_sync;
      sync_previous <= sync_sample;
    end
  end

  // Decide in the cycle after capture
  assign restart = sync_sample && !sync_previous;
  assign in_phase = running && (fast_count == 7'd127);
  assign flush_start = restart && !in_phase;

  // Skip slot_sync on a quarter edge that a later sync removes
  assign slot_start = restart_pending && (fast_count[1:0] == 2'd2) && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_fast <= 1'b0;
      flush_pending <= 1'b0;
      restart_pending <= 1'b0;
      slot_sync <= 1'b0;
      running <= 1'b0;
    end else begin
      flush_fast <= flush_start;
      flush_pending <= flush_start || (flush_pending && (fast_count[1:0] == 2'd0));
      restart_pending <= flush_start || (restart_pending && !slot_start);
      slot_sync <= slot_start;
      running <= running || slot_start;
    end
  end

  // Stretch the flush over one half cycle
  // Clear it with the fast logic, not the half logic: a first sync at the third or fourth fast edge after
  // rst_n takes its half edge at e0+3 while rst_half_n is still low, and the stretched flush must still come.
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      flush_half <= 1'b0;
    end else begin
      flush_half <= flush_pending;
    end
  end

  // Cover the half edges at e0+3 and e0+5 for the top's own half logic
  assign flush_window = flush_pending || flush_half;

  // Partition reset, bypassed in scan
  assign partition_rst_n = scan_mode ? reset_port_n : running;

  // Sync timing
  flush_single: assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_fast && $past(flush_fast)));

  slot_sync_on_quarter: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_sync && !quarter_enable));

  slot_sync_after_flush: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_sync && !$past(restart_pending)));

endmodule
