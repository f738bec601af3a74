// Branch filter coefficient memories

module fca_top_filter_coef #(
  parameter int TAPS = 6
) (
  input  logic                clk_fast,
  input  logic                clk_half,
  input  logic                rst_fast_n,
  input  logic                rst_half_n,
  input  logic                scan_en,
  input  logic                fast_phase,
  input  logic                next_phase,
  input  logic                read_enable,
  input  logic                read_request,
  input  logic         [5:0]  read_index,
  input  logic                coef_access,
  input  logic                coef_start,
  input  logic                coef_write,
  input  logic         [7:0]  coef_addr,
  input  logic         [31:0] coef_wdata,
  output logic         [31:0] coef_rdata,
  output logic signed  [15:0] coefficient [TAPS]
);

  localparam int MEMORIES = (TAPS > 4) ? 2 : 1;

  logic [63:0] read_data [MEMORIES];
  logic [63:0] selected;
  logic [63:0] word_mask;
  logic        present;
  logic        capture_clk;
  logic        rdata_enable;
  logic        rdata_clk;
  logic        port_slot;
  logic        read_slot;
  logic [5:0]  read_row;

  assign present = (coef_addr[1] == 1'b0) || (MEMORIES == 2);
  assign selected = read_data[coef_addr[1] && (MEMORIES == 2)];
  assign word_mask = coef_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Register the memory controls one cycle ahead, without reset
  // Phase 1 reads for the filter, phase 0 serves the register port. The registers take what that phase
  // selects in the coming cycle, so a reset assertion moves no control pin between clock edges and can
  // neither write nor disturb a coefficient word. The register port's fields have no reset either.
  always_ff @(posedge clk_fast) begin
    port_slot <= !next_phase && (fast_phase ? coef_start : coef_access);
    read_slot <= next_phase && read_request;
    read_row <= read_index;
  end

  // Share each memory between the filter and the register port
  // A register write goes straight in under the bit mask of its half word.
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic       enable;
    logic       write;
    logic [5:0] address;

    assign enable = (port_slot && (coef_addr[1] == 1'(m))) || read_slot;
    assign write = port_slot && coef_write;
    assign address = port_slot ? coef_addr[7:2] : read_row;

    fca_sram_1p64x64_mask u_sram (
      .clk        (clk_fast),
      .enable     (enable),
      .write      (write),
      .addr       (address),
      .write_data ({coef_wdata, coef_wdata}),
      .write_mask (word_mask),
      .read_data  (read_data[m])
    );
  end

  // Capture the filter read before the register port reuses the memory
  fca_clock_gate u_capture_gate (
    .clk         (clk_fast),
    .enable      (!fast_phase),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient[t] <= read_data[t / 4][16 * (t % 4) +: 16];
      end
    end
  end

  // Return the read data of a register read
  assign rdata_enable = coef_access && !coef_write;

  fca_clock_gate u_rdata_gate (
    .clk         (clk_half),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_half_n) begin
    if (!rst_half_n) begin
      coef_rdata <= '0;
    end else if (!present) begin
      coef_rdata <= '0;
    end else if (coef_addr[0]) begin
      coef_rdata <= selected[63:32];
    end else begin
      coef_rdata <= selected[31:0];
    end
  end

  // Registered controls against the phase that they were taken for
  slots_match: assert property (@(posedge clk_fast) disable iff (!rst_fast_n)
    fast_phase ? (read_slot == read_enable && !port_slot) : (port_slot == coef_access && !read_slot));

endmodule
