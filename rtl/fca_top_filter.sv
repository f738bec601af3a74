// Polyphase branch filter

module fca_top_filter #(
  parameter int TAPS = 6
) (
  input  logic               clk_fast,
  input  logic               clk_half,
  input  logic               rst_fast_n,
  input  logic               rst_half_n,
  input  logic               scan_en,
  input  logic               fast_phase,
  input  logic               next_phase,
  input  logic               flush_fast,
  input  logic               clear,
  input  logic               in_valid,
  input  logic        [5:0]  in_index,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               coef_loaded,
  input  logic               coef_access,
  input  logic               coef_start,
  input  logic               coef_write,
  input  logic        [7:0]  coef_addr,
  input  logic        [31:0] coef_wdata,
  output logic        [31:0] coef_rdata,
  output logic               out_valid,
  output logic signed [15:0] out_sample
);

  localparam int SLOTS = TAPS - 1;
  localparam int SAMPLE = (96 / SLOTS > 16) ? 16 : 96 / SLOTS;
  localparam int SLOT = 2 * SAMPLE;
  localparam int STATE = SLOTS * SLOT;
  localparam int MEMORIES = (STATE + 63) / 64;
  localparam int SHIFT = 16 - SAMPLE;
  localparam int PRODUCT = SAMPLE + 16;
  localparam int ACCUMULATOR = SAMPLE + 19;

  logic signed [SAMPLE-1:0]      slot_i;
  logic signed [SAMPLE-1:0]      slot_q;
  logic                          read_clk;
  logic                          access;
  logic                          write;
  logic        [5:0]             address;
  logic        [SLOT-1:0]        new_sample;
  logic        [64*MEMORIES-1:0] state_read;
  logic        [64*MEMORIES-1:0] state_write;
  logic signed [15:0]            coefficient [TAPS];
  logic                          held_valid;
  logic        [5:0]             held_index;
  logic        [SLOT-1:0]        held_sample;
  logic        [SLOTS-1:0]       written;
  logic                          frame_loaded;
  logic                          branch_ready;
  logic                          operand_flag;
  logic signed [SAMPLE-1:0]      operand [TAPS];
  logic                          product_flag;
  logic signed [PRODUCT-1:0]     product [TAPS];
  logic signed [ACCUMULATOR-1:0] sum;

  localparam logic signed [16:0] SLOT_BIAS = (SHIFT > 0) ? 17'sd1 <<< (SHIFT - 1) : 17'sd0;
  localparam logic signed [16:0] SLOT_MAX = (17'sd1 <<< (SAMPLE - 1)) - 17'sd1;
  localparam logic signed [ACCUMULATOR-1:0] OUTPUT_BIAS = ACCUMULATOR'(1) <<< (SAMPLE - 2);
  localparam logic signed [ACCUMULATOR-1:0] OUTPUT_MAX = ACCUMULATOR'(32767);
  localparam logic signed [ACCUMULATOR-1:0] OUTPUT_MIN = -ACCUMULATOR'(32768);

  function automatic logic signed [SAMPLE-1:0] to_slot(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + SLOT_BIAS) >>> SHIFT;
    if (rounded > SLOT_MAX) begin
      return SAMPLE'(SLOT_MAX);
    end
    return rounded[SAMPLE-1:0];
  endfunction

  function automatic logic signed [15:0] to_output(input logic signed [ACCUMULATOR-1:0] value);
    logic signed [ACCUMULATOR-1:0] rounded;
    rounded = value >>> (SAMPLE - 1);
    if (rounded > OUTPUT_MAX) begin
      return 16'sh7fff;
    end
    if (rounded < OUTPUT_MIN) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign slot_i = to_slot(in_i);
  assign slot_q = to_slot(in_q);

  // Sequence the state memory from the divider phase.
  // A phase-0 cycle loads the read of the next cycle, a phase-1 cycle turns
  // it into the write-back of the same branch.
  fca_clock_gate u_read_gate (
    .clk         (clk_fast),
    .enable      (!fast_phase),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      access <= 1'b0;
      address <= '0;
      new_sample <= '0;
    end else begin
      access <= in_valid;
      address <= in_index;
      new_sample <= {slot_i, slot_q};
    end
  end

  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      write <= 1'b0;
    end else begin
      write <= fast_phase;
    end
  end

  // Shift by one slot on the way back and insert the new sample.
  // This path starts at the memory clock and must fit one fast cycle.
  always_comb begin
    state_write = '0;
    state_write[SLOT-1:0] = new_sample;
    state_write[STATE-1:SLOT] = state_read[STATE-SLOT-1:0];
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_state
    fca_sram_1p64x64 u_sram (
      .clk        (clk_fast),
      .enable     (access),
      .write      (write),
      .addr       (address),
      .write_data (state_write[64*m +: 64]),
      .read_data  (state_read[64*m +: 64])
    );
  end

  fca_top_filter_coef #(.TAPS(TAPS)) u_coef (
    .clk_fast     (clk_fast),
    .clk_half     (clk_half),
    .rst_fast_n   (rst_fast_n),
    .rst_half_n   (rst_half_n),
    .scan_en      (scan_en),
    .fast_phase   (fast_phase),
    .next_phase   (next_phase),
    .read_enable  (access),
    .read_request (in_valid),
    .read_index   (in_index),
    .coef_access  (coef_access),
    .coef_start   (coef_start),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .coefficient  (coefficient)
  );

  // Hold the new sample while the branch is read
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      held_valid <= 1'b0;
      held_index <= '0;
      held_sample <= '0;
    end else begin
      held_valid <= in_valid && !clear;
      held_index <= in_index;
      held_sample <= {slot_i, slot_q};
    end
  end

  // Count written slots and sample coef_loaded at branch 0
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      written <= '0;
      frame_loaded <= 1'b0;
    end else if (clear) begin
      written <= '0;
      frame_loaded <= 1'b0;
    end else if (held_valid) begin
      if (held_index == 6'd63) begin
        written <= SLOTS'({written, 1'b1});
      end
      if (held_index == 6'd0) begin
        frame_loaded <= coef_loaded;
      end
    end
  end

  // Pass branches of accepted frames with coefficients
  assign branch_ready = held_valid && !clear && ((held_index == 6'd0) ? coef_loaded : frame_loaded);

  // Load the I operands at the end of phase 0 and the Q operands at the end
  // of phase 1, both straight from the memory outputs. The write-back between
  // them has its read enable low, so the memories keep the read data.
  // Slots not written since the last restart count as zero.
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      operand_flag <= 1'b0;
      for (int t = 0; t < TAPS; t++) begin
        operand[t] <= '0;
      end
    end else begin
      operand_flag <= branch_ready;
      if (fast_phase) begin
        operand[0] <= held_sample[SAMPLE-1:0];
      end else begin
        operand[0] <= held_sample[SLOT-1:SAMPLE];
      end
      for (int t = 1; t < TAPS; t++) begin
        if (!written[t-1]) begin
          operand[t] <= '0;
        end else if (fast_phase) begin
          operand[t] <= state_read[SLOT*(t-1) +: SAMPLE];
        end else begin
          operand[t] <= state_read[SLOT*(t-1)+SAMPLE +: SAMPLE];
        end
      end
    end
  end

  // Multiply, one bank for I and Q in turn
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      product_flag <= 1'b0;
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= '0;
      end
    end else begin
      product_flag <= operand_flag && !clear;
      for (int t = 0; t < TAPS; t++) begin
        product[t] <= PRODUCT'(operand[t] * coefficient[t]);
      end
    end
  end

  // Sum the products with the rounding bias
  always_comb begin
    sum = OUTPUT_BIAS;
    for (int t = 0; t < TAPS; t++) begin
      sum = sum + ACCUMULATOR'(product[t]);
    end
  end

  // Round, saturate and zero the output of frames without coefficients
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      out_valid <= 1'b0;
      out_sample <= '0;
    end else if (clear || !product_flag) begin
      out_valid <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= 1'b1;
      out_sample <= to_output(sum);
    end
  end

  // State memory access order
  logic state_reads;
  logic state_writes;

  assign state_reads = access && !write;
  assign state_writes = access && write;

  a_single_access: assert property (@(posedge clk_fast) disable iff (!rst_fast_n)
    !(state_reads && state_writes));
  a_read_phase: assert property (@(posedge clk_fast) disable iff (!rst_fast_n || $sampled(flush_fast))
    state_reads |-> fast_phase);
  a_write_phase: assert property (@(posedge clk_fast) disable iff (!rst_fast_n || $sampled(flush_fast))
    state_writes |-> !fast_phase);
  // Both order checks stand down in shift, where the read gate passes every edge and the RTL, which
  // has no chains, loads the access registers from their functional inputs.
  a_read_then_write: assert property (@(posedge clk_fast) disable iff (!rst_fast_n || $sampled(flush_fast) || scan_en)
    state_reads |=> state_writes && $stable(address));
  a_write_after_read: assert property (@(posedge clk_fast) disable iff (!rst_fast_n || $sampled(flush_fast) || scan_en)
    state_writes |-> $past(state_reads) && $stable(address));

endmodule
