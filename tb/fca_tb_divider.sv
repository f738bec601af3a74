// Divider model and quarter phase check

`timescale 1ns/1ps

module fca_tb_divider (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       judging,
  input  logic       frame_sync,
  input  logic [3:0] in_phase,
  input  logic [3:0] in_ready,
  output int         fast_edge,
  output logic       known,
  output logic       quarter_edge,
  output int         quarter_index,
  output int         sync_edge,
  output int         errors
);

  int   count = 0;
  int   since_release = 0;
  logic sync_before = 1'b0;
  logic sync_seen = 1'b0;
  logic half_edge = 1'b0;
  logic started = 1'b0;
  logic first_q0 = 1'b0;
  logic resync_q0 = 1'b0;
  int   last_quarter_edge = -100;
  int   last_half_edge = -100;
  int   last_phase_change = -100;
  int   release_edge = -1;
  logic [3:0] phase_before = 4'b0000;
  logic [3:0] ready_before = 4'b0000;

  initial begin
    fast_edge = 0;
    known = 1'b0;
    quarter_edge = 1'b0;
    quarter_index = -1;
    sync_edge = -1;
    errors = 0;
  end

  task automatic miss(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t divider: %s", $time, message);
  endtask

  // Forget the phase while the fast reset is asserted
  always @(negedge rst_n) begin
    last_phase_change = -100;
    known = 1'b0;
    started = 1'b0;
    sync_seen = 1'b0;
    quarter_index = -1;
  end

  // Step a 2-bit count as the divider does: cleared one edge after a sync, a half edge where the
  // count was 1 or 3 in the cycle before, a quarter edge where it was 3
  always @(posedge clk) begin
    fast_edge = fast_edge + 1;
    quarter_edge = known && count == 3;
    half_edge = known && (count == 1 || count == 3);
    if (!rst_n)
      count = 0;
    else if (sync_seen)
      count = 0;
    else
      count = (count + 1) % 4;
    if (sync_seen)
      known = 1'b1;

    // Take a sync where frame_sync rises, from the third fast edge after rst_n rises, or from the
    // first in scan mode, where the fast reset is not synchronized
    since_release = rst_n ? since_release + 1 : 0;
    if (since_release == 1)
      release_edge = fast_edge;
    sync_seen = since_release >= (scan_mode ? 1 : 3) && frame_sync && !sync_before;
    sync_before = frame_sync;
    if (sync_seen)
      sync_edge = fast_edge;

    // Count the quarter edges from the first Q0 after a reset
    first_q0 = 1'b0;
    resync_q0 = 1'b0;
    if (quarter_edge) begin
      if (fast_edge - last_quarter_edge < 4)
        miss($sformatf("quarter edges %0d and %0d closer than 4 fast periods", last_quarter_edge, fast_edge));
      last_quarter_edge = fast_edge;
      if (fast_edge == sync_edge + 5 && !started) begin
        started = 1'b1;
        first_q0 = 1'b1;
        quarter_index = 0;
      end else if (started) begin
        resync_q0 = fast_edge == sync_edge + 5;
        quarter_index++;
      end
    end
    if (half_edge) begin
      if (fast_edge - last_half_edge < 2)
        miss($sformatf("half edges %0d and %0d closer than 2 fast periods", last_half_edge, fast_edge));
      last_half_edge = fast_edge;
    end
  end

  // In scan mode every fast edge is a quarter edge, and the partitions leave reset with rst_n
  task automatic check_scan;
    if (!rst_n || since_release == 0) begin
      if (in_ready !== 4'b0000 || in_phase !== 4'b0000)
        miss($sformatf("in_ready %b, in_phase %b in scan mode while rst_n is or was just low", in_ready, in_phase));
    end else if (since_release == 1) begin
      if (in_ready !== 4'b1111 || in_phase !== 4'b0000)
        miss($sformatf("in_ready %b, in_phase %b at the first fast edge after rst_n rose in scan mode", in_ready,
                       in_phase));
    end else begin
      if (in_ready !== 4'b1111)
        miss($sformatf("in_ready %b in scan mode at fast edge %0d", in_ready, fast_edge));
      if (sync_edge >= release_edge && fast_edge == sync_edge + 5) begin
        if (in_phase !== 4'b0000)
          miss($sformatf("in_phase %b at Q0 of the sync at fast edge %0d in scan mode, expected 0", in_phase,
                         sync_edge));
      end else if (in_phase !== ~phase_before) begin
        miss($sformatf("in_phase %b did not toggle at fast edge %0d in scan mode", in_phase, fast_edge));
      end
    end
  endtask

  // Check in_ready and in_phase after each fast edge: low until Q0, then in_phase is bit 0 of the
  // slot count, which Q0 of every sync sets to 0 and every other quarter edge steps
  always @(negedge clk) begin
    if (judging && scan_mode)
      check_scan();
    else if (judging) begin
      if (!started) begin
        if (in_ready !== 4'b0000)
          miss($sformatf("in_ready %b before the first quarter edge after a sync", in_ready));
        if (in_phase !== 4'b0000)
          miss($sformatf("in_phase %b before the first quarter edge after a sync", in_phase));
      end else if (first_q0) begin
        if (in_ready !== 4'b1111 || ready_before !== 4'b0000)
          miss($sformatf("in_ready %b, not rising, at Q0 (fast edge %0d, sync at %0d)", in_ready, fast_edge,
                         sync_edge));
        if (in_phase !== 4'b0000)
          miss($sformatf("in_phase %b at Q0, expected 0", in_phase));
      end else if (quarter_edge) begin
        if (in_ready !== 4'b1111)
          miss($sformatf("in_ready %b while running", in_ready));
        if (resync_q0 && in_phase !== 4'b0000)
          miss($sformatf("in_phase %b at Q0 of a resync, expected 0", in_phase));
        if (!resync_q0 && in_phase !== ~phase_before)
          miss($sformatf("in_phase %b did not toggle at quarter edge %0d", in_phase, fast_edge));
      end else begin
        if (in_phase !== phase_before)
          miss($sformatf("in_phase changed at fast edge %0d, which is no quarter edge", fast_edge));
        if (in_ready !== ready_before)
          miss($sformatf("in_ready changed at fast edge %0d, which is no quarter edge", fast_edge));
      end
      if (in_phase !== phase_before && started && rst_n) begin
        if (fast_edge - last_phase_change < 4)
          miss($sformatf("in_phase changed %0d fast periods after its last change", fast_edge - last_phase_change));
        last_phase_change = fast_edge;
      end
    end
    phase_before = in_phase;
    ready_before = in_ready;
  end

endmodule
