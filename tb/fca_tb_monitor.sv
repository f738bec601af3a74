// Feeder output monitor

`timescale 1ns/1ps

module fca_tb_monitor #(
  parameter int BLOCKS = 4096,
  parameter int SAMPLES = 1 << 16
) (
  input  logic        clk,
  input  logic        judging,
  input  int          fast_edge,
  input  logic        out_valid,
  input  logic [13:0] out_i,
  input  logic [13:0] out_q,
  input  logic        forbid_valid,
  input  logic        window,
  output int          valid_count,
  output int          window_cycles,
  output int          window_valid,
  output int          compared_blocks,
  output int          first_latency,
  output int          errors
);

  localparam int BLOCK = 128;
  localparam int FIRST_SAMPLES = 32;
  localparam int INVALID = 0;
  localparam int VALID = 1;
  localparam int PARTIAL = 2;
  localparam int VALID_UNCHECKED = 3;
  localparam int PARTIAL_UNCHECKED = 4;

  logic [27:0] expected [SAMPLES];
  int   block_edge [BLOCKS];
  int   block_status [BLOCKS];
  int   block_write [BLOCKS];
  int   block_offset [BLOCKS];
  int   block_first [BLOCKS];
  logic first_block = 1'b0;
  int   blocks = 0;
  int   sample_count = 0;

  int   base = -1;
  int   current = 0;
  logic waiting_first = 1'b1;
  logic skipped = 1'b0;
  logic shown = 1'b0;
  logic dropped = 1'b0;
  int   start_seen = -1;

  initial begin
    valid_count = 0;
    window_cycles = 0;
    window_valid = 0;
    compared_blocks = 0;
    first_latency = -1;
    errors = 0;
  end

  task automatic miss(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR %0t monitor: %s", $time, message);
  endtask

  // Load the block table entry by entry and the samples from their file
  task automatic set_block(input int number, input int edge_offset, input int status, input int last_write,
                           input int offset, input int first_offset);
    block_edge[number] = edge_offset;
    block_status[number] = status;
    block_write[number] = last_write;
    block_offset[number] = offset;
    block_first[number] = first_offset;
    if (number + 1 > blocks)
      blocks = number + 1;
  endtask

  task automatic load_samples(input string file, input int count);
    sample_count = count;
    $display("monitor: %0d expected samples from %s", count, file);
    if (count > 0)
      $readmemh(file, expected, 0, count - 1);
  endtask

  // Start the table again from the sync at fast edge sync_edge
  task automatic restart(input int sync_edge);
    base = sync_edge;
    current = 0;
    waiting_first = 1'b1;
    skipped = 1'b0;
    shown = 1'b0;
    dropped = 1'b0;
  endtask

  task automatic stop;
    base = -1;
  endtask

  // After an out-of-phase sync the output is low from e0+2 until a block that starts later
  int cut_edge = -1;

  task automatic flush_at(input int edge_number);
    cut_edge = edge_number;
  endtask

  function automatic logic finished();
    return base >= 0 && current >= blocks;
  endfunction

  task automatic compare(input int number, input int position);
    int index;
    index = block_offset[number] + position;
    if (first_block && position < FIRST_SAMPLES)
      index = block_first[number] + position;
    if (block_status[number] == VALID_UNCHECKED || block_status[number] == PARTIAL_UNCHECKED) begin
      index = 0;
    end else if (block_offset[number] < 0 || (first_block && block_first[number] < 0) || index >= sample_count) begin
      miss($sformatf("block %0d is valid at fast edge %0d, but the case holds no samples for it", number, fast_edge));
    end else if ({out_i, out_q} !== expected[index]) begin
      miss($sformatf("block %0d sample %0d at fast edge %0d: got i %0d q %0d, expected i %0d q %0d", number,
                     position, fast_edge, $signed(out_i), $signed(out_q), $signed(expected[index][27:14]),
                     $signed(expected[index][13:0])));
    end
  endtask

  task automatic close_block(input int number);
    if ((block_status[number] == VALID || block_status[number] == VALID_UNCHECKED) && shown && !skipped) begin
      compared_blocks++;
      if (first_latency < 0 && block_write[number] >= 0 && start_seen >= 0) begin
        first_latency = start_seen - base - block_write[number];
        $display("monitor: block %0d started at fast edge %0d, %0d fast cycles after its frame's last write",
                 number, start_seen, first_latency);
      end
    end
    skipped = 1'b0;
    shown = 1'b0;
    dropped = 1'b0;
    first_block = 1'b0;
    start_seen = -1;
  endtask

  // Sample the output launched by the last fast edge, once the reset has acted
  always @(negedge clk)
    if (judging)
      observe();

  task automatic observe;
    int rel;
    int position;

    // Counts and the port rules that hold in every cycle
    if (out_valid === 1'b1)
      valid_count++;
    if (window) begin
      window_cycles++;
      if (out_valid === 1'b1)
        window_valid++;
    end
    if (out_valid !== 1'b0 && out_valid !== 1'b1)
      miss($sformatf("out_valid is %b at fast edge %0d", out_valid, fast_edge));
    if (out_valid !== 1'b1 && {out_i, out_q} !== 28'd0)
      miss($sformatf("out_i/out_q not zero while out_valid is low at fast edge %0d", fast_edge));
    if (forbid_valid && out_valid === 1'b1)
      miss($sformatf("out_valid high at fast edge %0d where the output must be idle", fast_edge));
    if (cut_edge >= 0 && fast_edge >= cut_edge && base >= 0 && current < blocks && base + block_edge[current] >= cut_edge)
      cut_edge = -1;
    if (cut_edge >= 0 && fast_edge >= cut_edge && out_valid === 1'b1)
      miss($sformatf("out_valid high at fast edge %0d, after the flush from fast edge %0d", fast_edge, cut_edge));


    // Blocks of the case, in turn
    if (base >= 0 && current < blocks) begin
      rel = fast_edge - base;
      while (current < blocks && rel >= block_edge[current] + BLOCK) begin
        close_block(current);
        current++;
      end
      if (current >= blocks) begin
        $display("monitor: block table done at fast edge %0d, %0d blocks compared", fast_edge, compared_blocks);
      end else if (rel >= block_edge[current]) begin
        position = rel - block_edge[current];
        case (block_status[current])
          VALID, VALID_UNCHECKED: begin
            if (position == 0 && waiting_first && out_valid !== 1'b1)
              skipped = 1'b1;
            if (skipped) begin
              if (out_valid === 1'b1)
                miss($sformatf("out_valid rose inside block %0d at fast edge %0d", current, fast_edge));
            end else if (out_valid !== 1'b1) begin
              miss($sformatf("out_valid low in valid block %0d, sample %0d, fast edge %0d", current, position,
                             fast_edge));
            end else begin
              if (waiting_first) begin
                $display("monitor: first out_valid at fast edge %0d, block %0d", fast_edge, current);
                first_block = 1'b1;
              end
              waiting_first = 1'b0;
              if (position == 0)
                start_seen = fast_edge;
              shown = 1'b1;
              compare(current, position);
            end
          end
          PARTIAL, PARTIAL_UNCHECKED: begin
            if (out_valid === 1'b1) begin
              if (dropped || (position != 0 && !shown))
                miss($sformatf("out_valid high again in cut block %0d at fast edge %0d", current, fast_edge));
              shown = 1'b1;
              compare(current, position);
            end else begin
              dropped = 1'b1;
            end
          end
          default: begin
            if (out_valid === 1'b1)
              miss($sformatf("out_valid high in invalid block %0d at fast edge %0d", current, fast_edge));
          end
        endcase
      end else if (out_valid === 1'b1) begin
        miss($sformatf("out_valid high at fast edge %0d outside every block (next block %0d at %0d)", fast_edge,
                       current, current < blocks ? base + block_edge[current] : -1));
      end
    end
  endtask

endmodule
