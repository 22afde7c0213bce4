// Clock mux, clk1 when select is 1
module dsr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The x2 cell drives the root of a clock tree with a sharper edge than the x1
  (* keep *) sg13g2_mux2_2 u_cell (.X(clk_out), .A0(clk0), .A1(clk1), .S(select));

endmodule
