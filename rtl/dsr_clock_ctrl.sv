// Clock selection for functional, scan shift and capture modes
module dsr_clock_ctrl (
  input  logic       pclk,
  input  logic       sclk,
  input  logic       tclk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       clk_spi,
  output logic       shift_mode
);

  logic [3:0] tap;

  assign shift_mode = test_mode & scan_en;

  // shift clock taps, east group first
  assign tap[0] = tclk;

  dsr_delay_line u_delay1 (.clk_in(tap[0]), .clk_out(tap[1]));
  dsr_delay_line u_delay2 (.clk_in(tap[1]), .clk_out(tap[2]));
  dsr_delay_line u_delay3 (.clk_in(tap[2]), .clk_out(tap[3]));

  // group muxes
  for (genvar group = 0; group < 4; group++) begin : g_group
    dsr_clock_mux u_mux (
      .clk0    (pclk),
      .clk1    (tap[group]),
      .select  (shift_mode),
      .clk_out (clk_group[group])
    );
  end

  // In test mode group 2 already carries tap 2 in shift and pclk in capture,
  // so the SPI mux takes it from there and a fifth mux is all it needs.
  dsr_clock_mux u_mux_spi (
    .clk0    (sclk),
    .clk1    (clk_group[2]),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

endmodule
