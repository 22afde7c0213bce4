// SPI slave, mode 0, with the SCLK side of the register crossing
//
// Every frame shifts in a command byte and an address byte, then either the
// write data (issued at bit 31) or a turnaround byte and the read data (read
// issued at bit 15, answer loaded at bit 23 for bits 24 to 39). A request is
// a held word and a toggle towards PCLK. Each frame sends one probe toggle at
// its first edge that sees the previous probe back, and a request is only
// issued when that probe has come back and the previous request has been
// answered. Otherwise it is dropped and OVERRUN is set, which the frame clears
// at bit 2 once it has shown it. The frame logic is reset by spi_cs_n high,
// and after a chip reset it stays in reset until spi_cs_n has been high.
module dsr_spi (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [15:0] req_wdata,
  output logic        probe_toggle,
  input  logic        ack_toggle,
  input  logic        probe_echo,
  input  logic [15:0] ack_rdata
);

  logic        armed;
  logic        arm_set_n;
  logic        frame_rst_n;
  logic        ack_sync;
  logic        echo_sync;
  logic        answered;
  logic        probe_back;
  logic        probe_send;
  logic        probe_sent;
  logic        can_issue;
  logic        overrun;
  logic [5:0]  bit_count;
  logic [24:0] rx_shift;
  logic [15:0] tx_shift;
  logic        write_frame;
  logic        read_issued;
  logic        issue_write;
  logic        issue_read;
  logic        drop;

  // Frame reset. A flop with asynchronous set and reset remembers that
  // spi_cs_n has been high since the chip reset, which avoids a clock on
  // spi_cs_n. Its D holds its own value, so no SCLK edge can arm it.
  assign arm_set_n = ~(spi_cs_n & rst_n & ~test_mode);

  sg13g2_sdfbbp_1 u_armed (
    .Q       (armed),
    .Q_N     (),
    .CLK     (clk_spi),
    .D       (armed),
    .RESET_B (rst_n),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (arm_set_n)
  );

  assign frame_rst_n = test_mode ? rst_n : (rst_n & armed & ~spi_cs_n);

  // answers from PCLK
  dsr_sync u_ack_sync (.clk(clk_spi), .rst_n(rst_n), .d(ack_toggle), .q(ack_sync));
  dsr_sync u_echo_sync (.clk(clk_spi), .rst_n(rst_n), .d(probe_echo), .q(echo_sync));

  assign answered   = (ack_sync == req_toggle);
  assign probe_back = (echo_sync == probe_toggle);

  // An echo that returned after the last edge of the frame before is seen
  // only at bit 2, so the probe goes at the first edge that sees it back. The
  // frame reset term keeps the probe still while the SPI is disarmed.
  assign probe_send = frame_rst_n & ~probe_sent & probe_back;
  assign can_issue  = answered & probe_sent & probe_back;

  // frame bits
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count   <= 6'd0;
      write_frame <= 1'b0;
      read_issued <= 1'b0;
      probe_sent  <= 1'b0;
      tx_shift    <= 16'd0;
    end else begin
      if (bit_count != 6'd40) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        write_frame <= spi_mosi;
      end
      if (issue_read) begin
        read_issued <= 1'b1;
      end
      if (probe_send) begin
        probe_sent <= 1'b1;
      end
      // READY compares the raw acknowledge, because the synchronizer has not
      // been clocked since the last frame. Only the MISO flop reads this bit,
      // half an SCLK period later, which gives the flop time to settle.
      if (bit_count == 6'd0) begin
        tx_shift <= {ack_toggle == req_toggle, overrun, 14'd0};
      end else if (bit_count == 6'd23 && !write_frame) begin
        tx_shift <= (read_issued && answered) ? ack_rdata : 16'd0;
      end else begin
        tx_shift <= {tx_shift[14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk_spi) begin
    rx_shift <= {rx_shift[23:0], spi_mosi};
  end

  // falling-edge output
  always_ff @(negedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= tx_shift[15];
    end
  end

  // issue and drop
  assign issue_write = (bit_count == 6'd31) & write_frame & can_issue;
  assign issue_read  = (bit_count == 6'd15) & ~write_frame & can_issue;
  assign drop        = ((bit_count == 6'd31) & write_frame & ~can_issue)
                     | ((bit_count == 6'd15) & ~write_frame & ~can_issue)
                     | ((bit_count == 6'd23) & ~write_frame & ~(read_issued & answered));

  // request, probe and overrun, kept across frames
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle   <= 1'b0;
      req_write    <= 1'b0;
      req_addr     <= 10'd0;
      req_wdata    <= 16'd0;
      probe_toggle <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      if (issue_write) begin
        req_toggle <= ~req_toggle;
        req_write  <= 1'b1;
        req_addr   <= rx_shift[24:15];
        req_wdata  <= {rx_shift[14:0], spi_mosi};
      end
      if (issue_read) begin
        req_toggle <= ~req_toggle;
        req_write  <= 1'b0;
        req_addr   <= {rx_shift[8:0], spi_mosi};
      end
      if (probe_send) begin
        probe_toggle <= ~probe_toggle;
      end
      if (drop) begin
        overrun <= 1'b1;
      end else if (bit_count == 6'd2) begin
        overrun <= 1'b0;
      end
    end
  end

endmodule
