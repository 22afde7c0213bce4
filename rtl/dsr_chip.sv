// Cashewen-DSR chip: pad ring around the core
module dsr_chip #(
  parameter int KERNEL_SETS = 6
) (
  input  logic       vin_clk,
  input  logic [7:0] vin_data,
  input  logic       vin_valid,
  input  logic       vin_lsync,
  input  logic       vin_psync,
  output logic       vout_clk,
  output logic [1:0] vout_pix,
  output logic       vout_tag,
  output logic       vout_valid,
  output logic       vout_lsync,
  output logic       vout_psync,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  output logic       irq,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       tclk
);

  logic       core_vin_clk;
  logic [7:0] core_vin_data;
  logic       core_vin_valid;
  logic       core_vin_lsync;
  logic       core_vin_psync;
  logic       core_vout_clk;
  logic [1:0] core_vout_pix;
  logic       core_vout_tag;
  logic       core_vout_valid;
  logic       core_vout_lsync;
  logic       core_vout_psync;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_rst_n;
  logic       core_irq;
  logic [7:0] core_scan_in;
  logic [7:0] core_scan_out;
  logic       core_scan_en;
  logic       core_test_mode;
  logic       core_tclk;

  // west: video in
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_w_vdd   ();
  sg13g2_IOPadIn u_pad_vin_clk   (.pad(vin_clk),     .p2c(core_vin_clk));
  sg13g2_IOPadIn u_pad_vin_data0 (.pad(vin_data[0]), .p2c(core_vin_data[0]));
  sg13g2_IOPadIn u_pad_vin_data1 (.pad(vin_data[1]), .p2c(core_vin_data[1]));
  sg13g2_IOPadIn u_pad_vin_data2 (.pad(vin_data[2]), .p2c(core_vin_data[2]));
  sg13g2_IOPadIn u_pad_vin_data3 (.pad(vin_data[3]), .p2c(core_vin_data[3]));
  sg13g2_IOPadIn u_pad_vin_data4 (.pad(vin_data[4]), .p2c(core_vin_data[4]));
  sg13g2_IOPadIn u_pad_vin_data5 (.pad(vin_data[5]), .p2c(core_vin_data[5]));
  sg13g2_IOPadIn u_pad_vin_data6 (.pad(vin_data[6]), .p2c(core_vin_data[6]));
  sg13g2_IOPadIn u_pad_vin_data7 (.pad(vin_data[7]), .p2c(core_vin_data[7]));
  sg13g2_IOPadIn u_pad_vin_valid (.pad(vin_valid),   .p2c(core_vin_valid));
  sg13g2_IOPadIn u_pad_vin_lsync (.pad(vin_lsync),   .p2c(core_vin_lsync));
  sg13g2_IOPadIn u_pad_vin_psync (.pad(vin_psync),   .p2c(core_vin_psync));
  (* keep *) sg13g2_IOPadVss   u_pad_w_vss   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss ();

  // east: video out
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_e_vdd   ();
  sg13g2_IOPadOut16mA u_pad_vout_clk   (.pad(vout_clk),    .c2p(core_vout_clk));
  sg13g2_IOPadOut16mA u_pad_vout_pix0  (.pad(vout_pix[0]), .c2p(core_vout_pix[0]));
  sg13g2_IOPadOut16mA u_pad_vout_pix1  (.pad(vout_pix[1]), .c2p(core_vout_pix[1]));
  sg13g2_IOPadOut16mA u_pad_vout_tag   (.pad(vout_tag),    .c2p(core_vout_tag));
  sg13g2_IOPadOut16mA u_pad_vout_valid (.pad(vout_valid),  .c2p(core_vout_valid));
  sg13g2_IOPadOut16mA u_pad_vout_lsync (.pad(vout_lsync),  .c2p(core_vout_lsync));
  sg13g2_IOPadOut16mA u_pad_vout_psync (.pad(vout_psync),  .c2p(core_vout_psync));
  (* keep *) sg13g2_IOPadVss   u_pad_e_vss   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss ();

  // north: SPI, reset, interrupt
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_n_vdd0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_n_vss0  ();
  sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadIn      u_pad_rst_n    (.pad(rst_n),    .p2c(core_rst_n));
  sg13g2_IOPadOut16mA u_pad_irq      (.pad(irq),      .c2p(core_irq));
  (* keep *) sg13g2_IOPadVdd   u_pad_n_vdd1  ();
  (* keep *) sg13g2_IOPadVss   u_pad_n_vss1  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss ();

  // south: scan and test
  (* keep *) sg13g2_IOPadIOVdd u_pad_s_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_s_vdd0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_s_vss0  ();
  sg13g2_IOPadIn      u_pad_scan_in0   (.pad(scan_in[0]),  .p2c(core_scan_in[0]));
  sg13g2_IOPadIn      u_pad_scan_in1   (.pad(scan_in[1]),  .p2c(core_scan_in[1]));
  sg13g2_IOPadIn      u_pad_scan_in2   (.pad(scan_in[2]),  .p2c(core_scan_in[2]));
  sg13g2_IOPadIn      u_pad_scan_in3   (.pad(scan_in[3]),  .p2c(core_scan_in[3]));
  sg13g2_IOPadIn      u_pad_scan_in4   (.pad(scan_in[4]),  .p2c(core_scan_in[4]));
  sg13g2_IOPadIn      u_pad_scan_in5   (.pad(scan_in[5]),  .p2c(core_scan_in[5]));
  sg13g2_IOPadIn      u_pad_scan_in6   (.pad(scan_in[6]),  .p2c(core_scan_in[6]));
  sg13g2_IOPadIn      u_pad_scan_in7   (.pad(scan_in[7]),  .p2c(core_scan_in[7]));
  sg13g2_IOPadOut16mA u_pad_scan_out0  (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out1  (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out2  (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out3  (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out4  (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out5  (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out6  (.pad(scan_out[6]), .c2p(core_scan_out[6]));
  sg13g2_IOPadOut16mA u_pad_scan_out7  (.pad(scan_out[7]), .c2p(core_scan_out[7]));
  sg13g2_IOPadIn      u_pad_scan_en    (.pad(scan_en),     .p2c(core_scan_en));
  sg13g2_IOPadIn      u_pad_test_mode  (.pad(test_mode),   .p2c(core_test_mode));
  sg13g2_IOPadIn      u_pad_tclk       (.pad(tclk),        .p2c(core_tclk));
  (* keep *) sg13g2_IOPadVdd   u_pad_s_vdd1  ();
  (* keep *) sg13g2_IOPadVss   u_pad_s_vss1  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s_iovss ();

  dsr_core #(
    .KERNEL_SETS (KERNEL_SETS)
  ) u_core (
    .vin_clk    (core_vin_clk),
    .vin_data   (core_vin_data),
    .vin_valid  (core_vin_valid),
    .vin_lsync  (core_vin_lsync),
    .vin_psync  (core_vin_psync),
    .vout_clk   (core_vout_clk),
    .vout_pix   (core_vout_pix),
    .vout_tag   (core_vout_tag),
    .vout_valid (core_vout_valid),
    .vout_lsync (core_vout_lsync),
    .vout_psync (core_vout_psync),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .rst_n      (core_rst_n),
    .irq        (core_irq),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out),
    .scan_en    (core_scan_en),
    .test_mode  (core_test_mode),
    .tclk       (core_tclk)
  );

endmodule
