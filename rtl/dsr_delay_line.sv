// Delay line of kit delay cells
module dsr_delay_line #(
  // From the typical Liberty (1.2 V, 25 C), sg13g2_dlygate4sd3_1 driving the
  // next delay cell and a little wire (2.5 fF) takes 0.374 ns from a 50 ps
  // input slew and 0.366 ns inside the chain, where its output slew settles
  // at 35 ps. Seven cells give 0.374 + 6 * 0.366 = 2.57 ns, the nearest count
  // to 2.5 ns per tap. The mux input at each tap adds a few picoseconds.
  parameter int STAGES = 7
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    (* keep *) sg13g2_dlygate4sd3_1 u_cell (.X(chain[stage + 1]), .A(chain[stage]));
  end

  assign clk_out = chain[STAGES];

endmodule
