// State memory model

// Write under the bit mask and read into a held output. The state pipeline addresses words 0 to 15
// only, so the model keeps 16 words and checks that the upper address bits stay low.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] words [0:15];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[A_ADDR[3:0]] <= (words[A_ADDR[3:0]] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      A_DOUT <= words[A_ADDR[3:0]];
    end
  end

  always @(*) begin
    assert (!A_MEN || A_ADDR[5:4] == 2'd0);
    assert (!A_BIST_EN);
  end

endmodule
