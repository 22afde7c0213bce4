// 1024x64 single-port SRAM with registered pins, registered read data and BIST compare
module dsr_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [9:0]  bist_addr_q;
  logic        bist_data_q;
  logic [2:0]  check_pipe;
  logic [2:0]  expect_pipe;
  logic [63:0] dout;

  // functional pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & we;
      ren_q <= req & ~we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // BIST pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q  <= bist_mode;
      bist_men_q <= bist_req;
      bist_wen_q <= bist_req & bist_we;
      bist_ren_q <= bist_req & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // macro
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q & ~shift_mode),
    .A_WEN       (wen_q & ~shift_mode),
    .A_REN       (ren_q & ~shift_mode),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q & ~shift_mode),
    .A_BIST_MEN  (bist_men_q & ~shift_mode),
    .A_BIST_WEN  (bist_wen_q & ~shift_mode),
    .A_BIST_REN  (bist_ren_q & ~shift_mode),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // BIST compare, three cycles after the read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= 3'b000;
      bist_fail  <= 1'b0;
    end else begin
      check_pipe <= {check_pipe[1:0], bist_req & ~bist_we & bist_check};
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (check_pipe[2] && rdata != {64{expect_pipe[2]}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], bist_data};
  end

endmodule
