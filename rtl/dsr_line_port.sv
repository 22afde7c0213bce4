// Line buffer port beside one line SRAM
module dsr_line_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd,
  input  logic [9:0]  rd_addr,
  input  logic        load,
  input  logic [2:0]  byte_sel,
  input  logic        we,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wdata,
  output logic        sram_req,
  output logic        sram_we,
  output logic [9:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,
  output logic [7:0]  pix
);

  logic [63:0] word;

  // Request
  assign sram_req   = rd | we;
  assign sram_we    = we;
  assign sram_addr  = rd ? rd_addr : wr_addr;
  assign sram_wdata = wdata;

  // Word held for the pixel stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (load) begin
      word <= sram_rdata;
    end
  end

  // Pixel stream, byte 0 straight from the read data
  always_comb begin
    if (load) begin
      pix = sram_rdata[7:0];
    end else begin
      pix = word[8 * byte_sel +: 8];
    end
  end

endmodule
