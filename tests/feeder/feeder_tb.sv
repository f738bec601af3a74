// Feeder datapath replay testbench

module feeder_tb;

  parameter int TAPS = 6;
  parameter int CYCLES = 1000;
  parameter string STIMULUS = "stimulus.hex";
  parameter string TRACE = "trace.txt";

  localparam int PERIOD = 8;

  logic [95:0]        stimulus [CYCLES];
  logic               clk_fast;
  logic               clk_half;
  logic               rst_n;
  logic [6:0]         fast_count;
  logic               next_phase;
  logic               flush_fast;
  logic               flush_half;
  logic               fft_in_valid;
  logic               fft_in_first;
  logic signed [15:0] fft_in_i;
  logic signed [15:0] fft_in_q;
  logic               coef_loaded;
  logic               coef_access;
  logic               coef_start;
  logic               coef_write;
  logic [7:0]         coef_addr;
  logic [31:0]        coef_wdata;
  logic [31:0]        coef_rdata;
  logic               out_valid;
  logic signed [13:0] out_i;
  logic signed [13:0] out_q;
  int                 trace;

  fca_top_feeder #(.TAPS(TAPS)) dut (
    .clk_fast     (clk_fast),
    .clk_half     (clk_half),
    .rst_fast_n   (rst_n),
    .rst_half_n   (rst_n),
    .scan_en      (1'b0),
    .fast_count   (fast_count),
    .next_phase   (next_phase),
    .flush_fast   (flush_fast),
    .flush_half   (flush_half),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_i     (fft_in_i),
    .fft_in_q     (fft_in_q),
    .coef_loaded  (coef_loaded),
    .coef_access  (coef_access),
    .coef_start   (coef_start),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  // Apply one stimulus word per fast cycle
  // The next word gives the coming cycle's phase and strobe, which the divider and the register file
  // present a cycle ahead.
  task automatic apply(input logic [95:0] word, input logic [95:0] next_word);
    next_phase = next_word[0];
    coef_start = next_word[12];
    fast_count = word[6:0];
    flush_fast = word[7];
    flush_half = word[8];
    fft_in_valid = word[9];
    fft_in_first = word[10];
    coef_loaded = word[11];
    coef_access = word[12];
    coef_write = word[13];
    rst_n = word[14];
    fft_in_i = word[31:16];
    fft_in_q = word[47:32];
    coef_addr = word[55:48];
    coef_wdata = word[87:56];
  endtask

  // Replay the cycles; the half clock passes the fast edges that end a
  // cycle with fast_count[0] set
  initial begin
    $readmemh(STIMULUS, stimulus);
    trace = $fopen(TRACE, "w");
    clk_fast = 1'b0;
    clk_half = 1'b0;
    apply(stimulus[0], stimulus[1]);
    for (int n = 1; n < CYCLES; n++) begin
      #(PERIOD / 2);
      clk_fast = 1'b1;
      clk_half = stimulus[n-1][0];
      #1;
      apply(stimulus[n], stimulus[(n + 1 < CYCLES) ? n + 1 : n]);
      #(PERIOD / 2 - 2);
      $fwrite(trace, "%0d %0d %0d %0d %08x\n", n, out_valid, out_i, out_q, coef_rdata);
      #1;
      clk_fast = 1'b0;
      clk_half = 1'b0;
    end
    $fclose(trace);
    $display("feeder_tb: %0d cycles done", CYCLES);
    $finish;
  end

endmodule
