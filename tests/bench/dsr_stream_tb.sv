// Streaming testbench of dsr_chip against one reference model case
module dsr_stream_tb;

  localparam bit [9:0]  STATUS_ADDRESS = 10'h158;
  localparam bit [15:0] STICKY_BITS    = 16'h03FC;
  localparam int        LAND_WINDOW    = 2000;
  localparam real       SCLK_HALF_NS   = 50.0;

  // Pins
  logic       vin_clk   = 1'b0;
  logic [7:0] vin_data  = 8'h00;
  logic       vin_valid = 1'b0;
  logic       vin_lsync = 1'b0;
  logic       vin_psync = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;
  logic       rst_n     = 1'b1;
  logic [7:0] scan_in   = 8'h00;
  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  logic       tclk      = 1'b0;
  wire        vout_clk;
  wire  [1:0] vout_pix;
  wire        vout_tag;
  wire        vout_valid;
  wire        vout_lsync;
  wire        vout_psync;
  wire        spi_miso;
  wire        irq;
  wire  [7:0] scan_out;

  dsr_chip dut (
    .vin_clk    (vin_clk),
    .vin_data   (vin_data),
    .vin_valid  (vin_valid),
    .vin_lsync  (vin_lsync),
    .vin_psync  (vin_psync),
    .vout_clk   (vout_clk),
    .vout_pix   (vout_pix),
    .vout_tag   (vout_tag),
    .vout_valid (vout_valid),
    .vout_lsync (vout_lsync),
    .vout_psync (vout_psync),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .irq        (irq),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .tclk       (tclk)
  );

  // PCLK
  real    period_ns = 10.0;
  int     rising_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) vin_clk = ~vin_clk;
  end

  always @(posedge vin_clk)
    rising_edges++;

  // Results
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (error_count <= 10)
      $display("mismatch: %s", text);
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  // Case file
  string     case_name;
  string     case_path = "tests/cases/row_gaps.vec";
  bit [9:0]  setup_address[$];
  bit [15:0] setup_data[$];
  int        write_cycle[$];
  bit [9:0]  write_address[$];
  bit [15:0] write_data[$];
  bit [10:0] input_word[int];
  bit [5:0]  output_word[int];
  int        end_cycle = -1;
  bit        has_status = 1'b0;
  bit [15:0] expected_status;

  // Input words are {psync, lsync, valid, data} and output words
  // {valid, lsync, psync, tag, pix}, both 0 where the file has nothing.
  task automatic load_case();
    int        file;
    int        line_number = 0;
    string     line;
    string     word;
    string     hex;
    int        cycle;
    int        flag;
    int        row;
    int        width;
    int        fields;
    int        needed;
    bit [9:0]  address;
    bit [15:0] data;

    if ($value$plusargs("case=%s", case_name))
      case_path = {"tests/cases/", case_name, ".vec"};
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", case_path));
      finish_bench();
    end

    while ($fgets(line, file) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word.getc(0) == "#")
        continue;

      fields = 0;
      needed = 1;
      case (word)
        "reg": begin
          fields = $sscanf(line, "%s %h %h", word, address, data);
          needed = 3;
          setup_address.push_back(address);
          setup_data.push_back(data);
        end
        "run":
          fields = 1;
        "row": begin
          fields = $sscanf(line, "%s %d %d %s", word, cycle, flag, hex);
          needed = 4;
          for (int i = 0; 2 * i < hex.len(); i++)
            if (hex.getc(2 * i) != "-")
              input_word[cycle + i] = {i == 0 && flag != 0, i == 0, 1'b1, 8'(hex.substr(2 * i, 2 * i + 1).atohex())};
        end
        "out": begin
          fields = $sscanf(line, "%s %d %d %d %s", word, cycle, row, width, hex);
          needed = 5;
          if (hex.len() != width)
            fail($sformatf("line %0d has %0d pixels for a width of %0d", line_number, hex.len(), width));
          for (int i = 0; i < hex.len(); i++)
            output_word[cycle + i] = {1'b1, i == 0, i == 0 && row == 0, 3'(hex.substr(i, i).atohex())};
        end
        "write": begin
          fields = $sscanf(line, "%s %d %h %h", word, cycle, address, data);
          needed = 4;
          write_cycle.push_back(cycle);
          write_address.push_back(address);
          write_data.push_back(data);
        end
        "end": begin
          fields = $sscanf(line, "%s %d", word, end_cycle);
          needed = 2;
        end
        "status": begin
          fields = $sscanf(line, "%s %h", word, expected_status);
          needed = 2;
          has_status = 1'b1;
        end
        default: ;
      endcase
      if (fields != needed)
        fail($sformatf("line %0d of %s not understood: %s", line_number, case_path, word));
    end
    $fclose(file);

    if (end_cycle < 0 || !has_status)
      fail($sformatf("%s lacks its end or status line", case_path));
  endtask

  // Stream state
  int     stream_origin = 0;
  bit     streaming = 1'b0;

  // SPI host
  int        sclk_edges;
  bit [39:0] miso_bits;
  int        issue_edges;
  int        frame_cycle;

  // Every SCLK edge is placed a quarter period after a PCLK edge, which
  // keeps it 2.27 ns or more from PCLK edges down to a 9.0909 ns period.
  task automatic sclk_wait();
    repeat (sclk_edges)
      @(vin_clk);
    #(period_ns / 4.0);
  endtask

  // Bit b of the frame is frame_bits[39 - b]. The frame starts at the next
  // falling PCLK edge.
  task automatic spi_frame(bit [39:0] frame_bits, int bit_count, int issue_bit);
    @(negedge vin_clk);
    #(period_ns / 4.0);
    frame_cycle = rising_edges - stream_origin;
    spi_cs_n = 1'b0;

    for (int b = 0; b < bit_count; b++) begin
      spi_mosi = frame_bits[39 - b];
      sclk_wait();
      miso_bits[39 - b] = spi_miso;
      spi_sclk = 1'b1;
      if (b == issue_bit)
        issue_edges = rising_edges;
      sclk_wait();
      spi_sclk = 1'b0;
    end

    spi_mosi = 1'b0;
    sclk_wait();
    spi_cs_n = 1'b1;
    sclk_wait();

    if (miso_bits[37] !== 1'b0)
      fail($sformatf("OVERRUN reads %b in the frame at %0t", miso_bits[37], $realtime));
  endtask

  task automatic spi_write(bit [9:0] address, bit [15:0] data);
    spi_frame({1'b1, 5'b00000, address, data, 8'h00}, 32, 31);
  endtask

  task automatic spi_read(bit [9:0] address, output bit [15:0] data);
    spi_frame({1'b0, 5'b00000, address, 24'h000000}, 40, 15);
    data = miso_bits[15:0];
  endtask

  // Stream and output check
  int stream_cycle;

  function automatic void check_outputs(int cycle);
    logic [5:0] seen;
    bit   [5:0] expected;
    seen = {vout_valid, vout_lsync, vout_psync, vout_tag, vout_pix};
    expected = output_word.exists(cycle) ? output_word[cycle] : 6'b000000;
    if (seen !== expected)
      fail($sformatf("cycle %0d: valid %b lsync %b psync %b digit %0d, expected valid %b lsync %b psync %b digit %0d",
                     cycle, seen[5], seen[4], seen[3], seen[2:0], expected[5], expected[4], expected[3], expected[2:0]));
  endfunction

  always @(negedge vin_clk)
    if (streaming && rising_edges >= stream_origin) begin
      stream_cycle = rising_edges - stream_origin;
      check_outputs(stream_cycle);
      if (stream_cycle < end_cycle && input_word.exists(stream_cycle))
        {vin_psync, vin_lsync, vin_valid, vin_data} = input_word[stream_cycle];
      else
        {vin_psync, vin_lsync, vin_valid, vin_data} = 11'h000;
      if (stream_cycle == end_cycle)
        streaming = 1'b0;
    end

  // Main
  bit [15:0] status;
  int        landing;

  initial begin
    @(posedge vin_clk);
    sclk_edges = int'($ceil(SCLK_HALF_NS / (period_ns / 2.0) - 0.01));
    load_case();

    fork
      begin
        #((setup_address.size() + write_cycle.size() + 2) * 5000.0 + (end_cycle + 2000) * period_ns);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    // Chip reset. rst_n starts high and falls later, because a flop on a
    // clock that is gated off is reset only by that falling edge.
    repeat (4)
      @(negedge vin_clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (8)
      @(negedge vin_clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (8)
      @(negedge vin_clk);

    // Registers
    foreach (setup_address[i])
      spi_write(setup_address[i], setup_data[i]);
    spi_write(STATUS_ADDRESS, STICKY_BITS);

    // Stream, cycle 0 starting at the next rising edge
    @(negedge vin_clk);
    stream_origin = rising_edges + 1;
    streaming = 1'b1;

    foreach (write_cycle[i]) begin
      while (rising_edges - stream_origin < write_cycle[i] - 1)
        @(negedge vin_clk);
      spi_write(write_address[i], write_data[i]);
      landing = issue_edges + 2 - stream_origin;
      $display("write %03h at cycle %0d lands at cycle %0d", write_address[i], frame_cycle, landing);
      if (frame_cycle != write_cycle[i] || landing > write_cycle[i] + LAND_WINDOW)
        fail($sformatf("write %03h for cycle %0d started at %0d and landed at %0d",
                       write_address[i], write_cycle[i], frame_cycle, landing));
    end
    wait (!streaming);

    // Final status
    spi_read(STATUS_ADDRESS, status);
    if ((status & 16'hFFFC) != expected_status)
      fail($sformatf("STATUS reads %04h, expected %04h in bits 15:2", status, expected_status));
    finish_bench();
  end

endmodule
