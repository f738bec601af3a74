// Interpolator state pipeline

module fca_part_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  slot,
  input  logic        resync,
  input  logic [24:0] visit_rate,
  input  logic [6:0]  visit_error,
  input  logic [6:0]  visit_fill,
  input  logic        visit_started,
  output logic        buffer_read,
  output logic [9:0]  buffer_read_addr,
  input  logic [31:0] buffer_read_data,
  output logic        commit_valid,
  output logic [3:0]  commit_channel,
  output logic        commit_consume,
  output logic        commit_underflow,
  output logic        commit_started,
  output logic [6:0]  commit_error,
  output logic        interp_valid,
  output logic        interp_first,
  output logic [95:0] interp_history,
  output logic [11:0] interp_mu
);

  logic         visit_start;
  logic [3:0]   visit_channel;
  logic [15:0]  written;
  logic         memory_enable;
  logic [5:0]   memory_addr;
  logic [127:0] read_word;

  logic        read_valid;
  logic [3:0]  read_channel;
  logic [24:0] read_rate;
  logic [6:0]  read_error;
  logic        read_started;
  logic        read_nonzero;
  logic        read_written;

  logic [127:0] read_state;
  logic [24:0]  phase;
  logic [6:0]   read_pointer;
  logic [25:0]  phase_sum;
  logic         shift;
  logic         consume;

  logic        step_valid;
  logic [3:0]  step_channel;
  logic [24:0] step_phase;
  logic [6:0]  step_pointer;
  logic        step_shift;
  logic        step_consume;
  logic        step_underflow;
  logic        step_started;
  logic [6:0]  step_error;
  logic        step_written;

  logic [95:0]  step_history;
  logic [23:0]  incoming;
  logic [95:0]  history_next;

  logic         write_valid;
  logic [3:0]   write_channel;
  logic [127:0] write_word;
  logic         write_consume;
  logic         write_underflow;
  logic         write_started;
  logic [6:0]   write_error;

  assign visit_start   = !slot[0];
  assign visit_channel = slot[4:1];

  // State memories, reads in even slots and write-backs in odd slots
  assign memory_enable = visit_start || write_valid;
  assign memory_addr   = {2'd0, write_valid ? write_channel : visit_channel};

  fca_sram_1p64x64 u_state_low (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_valid),
    .addr       (memory_addr),
    .write_data (write_word[63:0]),
    .read_data  (read_word[63:0])
  );

  fca_sram_1p64x64 u_state_high (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_valid),
    .addr       (memory_addr),
    .write_data (write_word[127:64]),
    .read_data  (read_word[127:64])
  );

  // Take the visit's loop inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= visit_start && !resync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel <= 4'd0;
      read_rate    <= 25'd0;
      read_error   <= 7'd0;
      read_started <= 1'b0;
      read_nonzero <= 1'b0;
      read_written <= 1'b0;
    end else if (visit_start) begin
      read_channel <= visit_channel;
      read_rate    <= visit_rate;
      read_error   <= visit_error;
      read_started <= visit_started;
      read_nonzero <= |visit_fill;
      read_written <= written[visit_channel];
    end
  end

  // Advance the phase and issue the buffer read
  assign read_state   = read_written ? read_word : 128'd0;
  assign phase        = read_state[120:96];
  assign read_pointer = read_state[127:121];
  assign phase_sum    = {1'b0, phase} + {1'b0, read_rate};
  assign shift        = read_started && phase_sum[25];
  assign consume      = shift && read_nonzero;

  assign buffer_read      = read_valid && consume;
  assign buffer_read_addr = {read_channel, read_pointer[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= read_valid && !resync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_channel   <= 4'd0;
      step_phase     <= 25'd0;
      step_pointer   <= 7'd0;
      step_shift     <= 1'b0;
      step_consume   <= 1'b0;
      step_underflow <= 1'b0;
      step_started   <= 1'b0;
      step_error     <= 7'd0;
      step_written   <= 1'b0;
    end else if (read_valid) begin
      step_channel   <= read_channel;
      step_phase     <= read_started ? phase_sum[24:0] : phase;
      step_pointer   <= read_pointer + {6'd0, consume};
      step_shift     <= shift;
      step_consume   <= consume;
      step_underflow <= shift && !read_nonzero;
      step_started   <= read_started;
      step_error     <= read_error;
      step_written   <= read_written;
    end
  end

  // Shift in the new sample, or repeat the newest on underflow
  // The state memory output still holds this visit's word, as the next read is issued in this slot.
  assign step_history = step_written ? read_word[95:0] : 96'd0;
  assign incoming     = step_consume ? buffer_read_data[23:0] : step_history[95:72];
  assign history_next = step_shift ? {incoming, step_history[95:24]} : step_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= step_valid && !resync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_channel   <= 4'd0;
      write_word      <= 128'd0;
      write_consume   <= 1'b0;
      write_underflow <= 1'b0;
      write_started   <= 1'b0;
      write_error     <= 7'd0;
    end else if (step_valid) begin
      write_channel   <= step_channel;
      write_word      <= {step_pointer, step_phase, history_next};
      write_consume   <= step_consume;
      write_underflow <= step_underflow;
      write_started   <= step_started;
      write_error     <= step_error;
    end
  end

  // Commit the visit at its write-back edge
  assign commit_valid     = write_valid;
  assign commit_channel   = write_channel;
  assign commit_consume   = write_consume;
  assign commit_underflow = write_underflow;
  assign commit_started   = write_started;
  assign commit_error     = write_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 16'd0;
    end else if (write_valid) begin
      written[write_channel] <= 1'b1;
    end
  end

  // Hand the written-back word to the interpolator in the following slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= write_valid && !resync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_first <= 1'b0;
    end else if (write_valid) begin
      interp_first <= write_channel == 4'd0;
    end
  end

  assign interp_history = write_word[95:0];
  assign interp_mu      = write_word[120:109];

  // Check memory access and cancellation
  assert property (@(posedge clk) disable iff (!rst_n) !(visit_start && write_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !$past(resync) || !(read_valid || step_valid || write_valid || interp_valid));

endmodule
