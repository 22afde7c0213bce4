// Tile-sum SRAM macro for the proofs, after the kit's functional model
module proof_sram_512x64 #(
  parameter int INDEX = 0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  // Only the word at miter_top.probe is stored. A read of any other address
  // returns miter_top.other_word[INDEX], which is the same in both copies of
  // the miter, so the copies can first differ only at a read of the probe.
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] word;
  logic [63:0] merged;

  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  assign merged = ((address == miter_top.probe) ? word : miter_top.other_word[INDEX]) & ~mask | data & mask;

  always_ff @(posedge A_CLK) begin
    if (enable && write) begin
      if (address == miter_top.probe) word <= merged;
      if (read) A_DOUT <= merged;
    end else if (enable && read) begin
      A_DOUT <= (address == miter_top.probe) ? word : miter_top.other_word[INDEX];
    end
  end

endmodule
