// Clock gate, forced on by test_enable in scan shift
module dsr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  (* keep *) sg13g2_slgcp_1 u_cell (.GCLK(gclk), .GATE(enable), .CLK(clk), .SCE(test_enable));

endmodule
