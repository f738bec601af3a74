// Register port bridge

module fca_top_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_half_to_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        rst_reg_to_half_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        scan_en
);

  logic        request_level;
  logic        retry;
  logic        confirm;
  logic        half_ready;
  logic        reg_ready;
  logic [1:0]  half_refill;
  logic        armed;
  logic        accept;
  logic        write_hold;
  logic [11:0] address_hold;
  logic [31:0] wdata_hold;
  logic        busy_sync;
  logic        ack_sync;
  logic        request_sync;
  logic        busy;
  logic        ack_level;
  logic [1:0]  refill;
  logic        settled;
  logic        hold_clk;
  logic        rdata_enable;
  logic        rdata_clk;
  logic        start;
  logic        access_clk;

  // Register side

  // Wait for both synchronizers to refill after a register-side reset
  // Their reset reads as an idle half side, which may still be finishing an access cut by rst_reg_n, so a
  // request taken earlier would be acknowledged by that access.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      refill <= 2'b00;
    end else begin
      refill <= {refill[0], 1'b1};
    end
  end

  assign settled = refill[1];

  // Register the half side's reset level once
  // Its assertion is an asynchronous clear from the half side, so only this register reads it.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      half_ready <= 1'b0;
    end else begin
      half_ready <= rst_half_to_reg_n;
    end
  end

  // Accept only with both halves of the internal handshake idle and the half side out of reset
  assign accept = reg_req && !request_level && !retry && !reg_ack
               && half_ready && settled && !busy_sync && !ack_sync;

  // Hold the request without reset, so no reset can change what the half side reads
  fca_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= reg_write;
    address_hold <= reg_addr;
    wdata_hold <= reg_wdata;
  end

  // Sequence the request
  // A half-side reset before the acknowledge withdraws the request and raises it again once that side is
  // back. The acknowledge waits one edge after the synchronized acknowledge, so that a reset which fell
  // before that acknowledge reached this side is seen first and its stale acknowledge is never taken.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      retry <= 1'b0;
      confirm <= 1'b0;
      reg_ack <= 1'b0;
    end else if (request_level) begin
      if (!half_ready) begin
        request_level <= 1'b0;
        retry <= 1'b1;
        confirm <= 1'b0;
      end else if (confirm) begin
        request_level <= 1'b0;
        confirm <= 1'b0;
        reg_ack <= reg_req;
      end else if (ack_sync) begin
        confirm <= 1'b1;
      end
    end else if (retry) begin
      if (half_ready && !busy_sync && !ack_sync) begin
        request_level <= 1'b1;
        retry <= 1'b0;
      end
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (accept) begin
      request_level <= 1'b1;
    end
  end

  // Take the read data with the acknowledge
  assign rdata_enable = request_level && confirm && half_ready;

  fca_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= access_rdata;
    end
  end

  // Synchronize the half side's state
  fca_sync u_busy_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (busy),
    .q     (busy_sync)
  );

  fca_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Half side

  fca_sync u_request_sync (
    .clk   (clk_half),
    .rst_n (rst_half_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // Register the register side's reset level once
  // Its assertion is an asynchronous clear from rst_reg_n, so only this register reads it.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= rst_reg_to_half_n;
    end
  end

  // Wait after a half-side reset until the request synchronizer has refilled and shown the request low
  // The register side may withdraw a request cut by rst_n only after this side first samples it, and that
  // request must not start before it is raised again.
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_refill <= 2'b00;
      armed <= 1'b0;
    end else begin
      half_refill <= {half_refill[0], 1'b1};
      armed <= armed || (half_refill[1] && !request_sync);
    end
  end

  // Start only while the register side is out of reset, so a request cut by rst_reg_n is dropped
  assign start = !busy && request_sync && reg_ready && armed;

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      busy <= 1'b0;
      ack_level <= 1'b0;
      access <= 1'b0;
    end else begin
      access <= 1'b0;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          access <= 1'b1;
        end
      end else if (!ack_level) begin
        if (access_done) begin
          ack_level <= 1'b1;
        end
      end else if (!request_sync) begin
        busy <= 1'b0;
        ack_level <= 1'b0;
      end
    end
  end

  // Copy the held request at the start
  fca_clock_gate u_access_gate (
    .clk         (clk_half),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Keep the copy without reset, so no reset assertion moves the coefficient memories' write controls
  always_ff @(posedge access_clk) begin
    access_write <= write_hold;
    access_addr <= address_hold;
    access_wdata <= wdata_hold;
  end

  // Port handshake
  ack_needs_request: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
    !(reg_ack && !$past(reg_ack) && !$past(reg_req)));

  ack_holds: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
    !($past(reg_ack) && $past(reg_req) && !reg_ack));

  ack_releases: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
    !($past(reg_ack) && !$past(reg_req) && reg_ack));

  hold_stable: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
    !($past(request_level) && request_level && ($past(write_hold) != write_hold || $past(address_hold) != address_hold
      || $past(wdata_hold) != wdata_hold)));

  // Read data crosses to clk_reg under the acknowledge level
  rdata_stable: assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !($past(ack_level) && ack_level && $past(access_rdata) != access_rdata));

  // Internal handshake
  ack_after_confirm: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
    !(reg_ack && !$past(reg_ack) && !($past(confirm) && $past(half_ready))));

  request_after_idle: assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
    !(request_level && !$past(request_level) && $past(ack_sync)));

  start_needs_request: assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(busy && !$past(busy) && !$past(request_sync)));

  ack_until_release: assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !($past(ack_level) && $past(request_sync) && !ack_level));

  done_while_busy: assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(access_done && !busy));

  withdrawn_until_idle: assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !($past(busy) && !$past(request_sync) && busy && request_sync));

endmodule
