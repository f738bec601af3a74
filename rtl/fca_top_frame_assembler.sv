// Frame assembler

module fca_top_frame_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quarter_enable,
  input  logic        flush,
  input  logic        north_valid,
  input  logic        north_first,
  input  logic [15:0] north_i,
  input  logic [15:0] north_q,
  input  logic        south_valid,
  input  logic        south_first,
  input  logic [15:0] south_i,
  input  logic [15:0] south_q,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        frame_ready,
  output logic [1:0]  ready_frame,
  output logic        frame_error,
  output logic        frame_abort
);

  logic        first_half;
  logic        aligned;
  logic        pair_valid;
  logic [4:0]  position;
  logic [1:0]  frame;
  logic [31:0] north_word;
  logic [31:0] south_word;
  logic        first_expected;
  logic        misplaced;

  // Check the stream position
  assign first_expected = (position == 5'd31);
  assign misplaced = aligned && north_first && !first_expected;

  // Capture both inner streams at each quarter edge
  // quarter_enable is sampled from the divider, so it is high exactly at the half edges that are quarter edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= 1'b0;
      aligned <= 1'b0;
      pair_valid <= 1'b0;
      position <= 5'd0;
      frame <= 2'd0;
      north_word <= 32'd0;
      south_word <= 32'd0;
      frame_error <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      first_half <= quarter_enable;
      frame_error <= 1'b0;
      frame_abort <= 1'b0;
      if (flush) begin
        aligned <= 1'b0;
        pair_valid <= 1'b0;
      end else if (quarter_enable) begin
        north_word <= north_valid ? {north_i, north_q} : 32'd0;
        south_word <= south_valid ? {south_i, south_q} : 32'd0;
        frame_error <= (north_first != south_first) || (aligned && (north_first != first_expected));
        frame_abort <= misplaced;
        if (north_first) begin
          aligned <= 1'b1;
          pair_valid <= 1'b1;
          position <= 5'd0;
          frame <= frame + 2'd1;
        end else begin
          pair_valid <= aligned;
          position <= position + 5'd1;
          if (first_expected) begin
            frame <= frame + 2'd1;
          end
        end
      end
    end
  end

  // Write north in the first half cycle and south in the second
  assign write_enable = pair_valid;
  assign write_addr = {frame, position, !first_half};
  assign write_data = first_half ? north_word : south_word;

  // Start the bit-reversed read with index 49 on the write port
  assign frame_ready = pair_valid && !first_half && (position == 5'd24);
  assign ready_frame = frame;

endmodule
