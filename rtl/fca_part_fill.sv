// Fill counters and channel flags

module fca_part_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic             overflow_valid,
  input  logic [3:0]       write_channel,
  input  logic             commit_valid,
  input  logic [3:0]       commit_channel,
  input  logic             commit_consume,
  input  logic             commit_underflow,
  input  logic [15:0]      overflow_clear,
  input  logic [15:0]      underflow_clear,
  input  logic [3:0]       visit_channel,
  output logic [6:0]       visit_fill,
  output logic             visit_started,
  output logic [15:0]      full,
  output logic [15:0][6:0] fill,
  output logic [15:0]      started,
  output logic [15:0]      overflow,
  output logic [15:0]      underflow
);

  logic [15:0] increment;
  logic [15:0] decrement;
  logic [15:0] overflow_set;
  logic [15:0] underflow_set;

  assign visit_fill    = fill[visit_channel];
  assign visit_started = started[visit_channel];

  for (genvar channel = 0; channel < 16; channel++) begin : g_channel

    assign increment[channel]     = write_valid && (write_channel == channel);
    assign decrement[channel]     = commit_valid && commit_consume && (commit_channel == channel);
    assign overflow_set[channel]  = overflow_valid && (write_channel == channel);
    assign underflow_set[channel] = commit_valid && commit_underflow && (commit_channel == channel);

    // Fill never passes 64, so bit 6 alone marks a full channel
    assign full[channel] = fill[channel][6];

    // Count samples in and out
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill[channel] <= 7'd0;
      end else if (increment[channel] && !decrement[channel]) begin
        fill[channel] <= fill[channel] + 7'd1;
      end else if (decrement[channel] && !increment[channel]) begin
        fill[channel] <= fill[channel] - 7'd1;
      end
    end

    // Hold sticky flags, a new event wins over a clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started[channel]   <= 1'b0;
        overflow[channel]  <= 1'b0;
        underflow[channel] <= 1'b0;
      end else begin
        started[channel]   <= started[channel] || fill[channel][6] || fill[channel][5];
        overflow[channel]  <= overflow_set[channel] || (overflow[channel] && !overflow_clear[channel]);
        underflow[channel] <= underflow_set[channel] || (underflow[channel] && !underflow_clear[channel]);
      end
    end

    // Check fill bounds
    assert property (@(posedge clk) disable iff (!rst_n) fill[channel] <= 7'd64);
    assert property (@(posedge clk) disable iff (!rst_n) !decrement[channel] || (fill[channel] != 7'd0));

  end

endmodule
