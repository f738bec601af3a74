// Feeder synthesis datapath

module fca_top_feeder #(
  parameter int TAPS = 6
) (
  input  logic               clk_fast,
  input  logic               clk_half,
  input  logic               rst_fast_n,
  input  logic               rst_half_n,
  input  logic               scan_en,
  input  logic        [6:0]  fast_count,
  input  logic               next_phase,
  input  logic               flush_fast,
  input  logic               flush_half,
  input  logic               fft_in_valid,
  input  logic               fft_in_first,
  input  logic signed [15:0] fft_in_i,
  input  logic signed [15:0] fft_in_q,
  input  logic               coef_loaded,
  input  logic               coef_access,
  input  logic               coef_start,
  input  logic               coef_write,
  input  logic        [7:0]  coef_addr,
  input  logic        [31:0] coef_wdata,
  output logic        [31:0] coef_rdata,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  logic               restart;
  logic               spectrum_valid;
  logic        [5:0]  spectrum_index;
  logic signed [15:0] spectrum_i;
  logic signed [15:0] spectrum_q;
  logic               branch_valid;
  logic signed [15:0] branch_sample;
  logic               feeder_valid;
  logic signed [13:0] even_i;
  logic signed [13:0] even_q;
  logic signed [13:0] center_i;
  logic signed [13:0] center_q;

  fca_top_ifft u_ifft (
    .clk       (clk_half),
    .rst_n     (rst_half_n),
    .flush     (flush_half),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_i      (fft_in_i),
    .in_q      (fft_in_q),
    .restart   (restart),
    .out_valid (spectrum_valid),
    .out_index (spectrum_index),
    .out_i     (spectrum_i),
    .out_q     (spectrum_q)
  );

  fca_top_filter #(.TAPS(TAPS)) u_filter (
    .clk_fast    (clk_fast),
    .clk_half    (clk_half),
    .rst_fast_n  (rst_fast_n),
    .rst_half_n  (rst_half_n),
    .scan_en     (scan_en),
    .fast_phase  (fast_count[0]),
    .next_phase  (next_phase),
    .flush_fast  (flush_fast),
    .clear       (restart),
    .in_valid    (spectrum_valid),
    .in_index    (spectrum_index),
    .in_i        (spectrum_i),
    .in_q        (spectrum_q),
    .coef_loaded (coef_loaded),
    .coef_access (coef_access),
    .coef_start  (coef_start),
    .coef_write  (coef_write),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .out_valid   (branch_valid),
    .out_sample  (branch_sample)
  );

  fca_top_halfband u_halfband (
    .clk       (clk_fast),
    .rst_n     (rst_fast_n),
    .clear     (restart),
    .in_valid  (branch_valid),
    .in_sample (branch_sample),
    .out_valid (feeder_valid),
    .even_i    (even_i),
    .even_q    (even_q),
    .center_i  (center_i),
    .center_q  (center_q)
  );

  fca_top_output u_output (
    .clk          (clk_fast),
    .rst_n        (rst_fast_n),
    .fast_phase   (fast_count[0]),
    .flush_fast   (flush_fast),
    .flush_half   (flush_half),
    .in_valid     (feeder_valid),
    .even_i       (even_i),
    .even_q       (even_q),
    .center_i     (center_i),
    .center_q     (center_q),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q)
  );

endmodule
