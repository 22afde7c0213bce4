// Self-checking top-level testbench of the Cashewen-DSR chip
module dsr_tb;

  // Register map
  localparam bit [9:0] ADDR_CLASS_MAP    = 10'h140;
  localparam bit [9:0] ADDR_CONTROL      = 10'h150;
  localparam bit [9:0] ADDR_DEFAULT_SET  = 10'h151;
  localparam bit [9:0] ADDR_EDGE_LEVEL   = 10'h152;
  localparam bit [9:0] ADDR_EDGE_GAIN    = 10'h153;
  localparam bit [9:0] ADDR_LINE_LENGTH  = 10'h154;
  localparam bit [9:0] ADDR_PAGE_LINES   = 10'h155;
  localparam bit [9:0] ADDR_SCREEN_LEVEL = 10'h156;
  localparam bit [9:0] ADDR_STATUS       = 10'h158;
  localparam bit [9:0] ADDR_IRQ_MASK     = 10'h159;
  localparam bit [9:0] ADDR_BIST_RESULT  = 10'h15A;
  localparam bit [9:0] ADDR_ID           = 10'h15B;

  localparam bit [15:0] STATUS_PAGE_ACTIVE    = 16'h0001;
  localparam bit [15:0] STATUS_BIST_BUSY      = 16'h0002;
  localparam bit [15:0] STATUS_FLUSH_DONE     = 16'h0004;
  localparam bit [15:0] STATUS_BIST_DONE      = 16'h0008;
  localparam bit [15:0] STATUS_LONG_LINE      = 16'h0010;
  localparam bit [15:0] STATUS_PIXEL_GAP      = 16'h0040;
  localparam bit [15:0] STATUS_NO_PAGE        = 16'h0080;
  localparam bit [15:0] STATUS_COEF_IN_PAGE   = 16'h0200;
  localparam bit [15:0] STATUS_STICKY         = 16'h03FC;

  localparam bit [9:0] ADDR_COEF_PROBE   = 10'h0A7;

  localparam int  KERNEL_SETS = 6;
  localparam int  LATENCY     = 20;
  localparam int  BIST_CYCLES = 10500;
  localparam int  BIST_STOP   = 8;

  // March C- is 10 operations on each of the 1,024 words of the largest
  // macro, and entry and exit add 16 cycles. BIST_DONE is set exactly this
  // many edges after the landing edge of the BIST_START write.
  localparam int  BIST_LENGTH = 10256;

  // SPI clock: 10 MHz, gated, with its edges 2.3 ns away from every PCLK edge
  localparam real SCLK_HALF_NS  = 50.0;
  localparam real SCLK_PHASE_NS = 12.3;

  // Moving the slots by whole PCLK periods keeps that distance, and lets a
  // frame be aimed at any PCLK edge rather than at every fifth
  real sclk_phase_ns = SCLK_PHASE_NS;

  // Pins
  logic       pclk      = 1'b0;
  logic       sclk      = 1'b0;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;
  logic       rst_n     = 1'b1;
  logic [7:0] vin_data  = 8'h00;
  logic       vin_valid = 1'b0;
  logic       vin_lsync = 1'b0;
  logic       vin_psync = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic       tclk      = 1'b0;
  logic [7:0] scan_in   = 8'h00;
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
    .vin_clk    (pclk),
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
    .spi_sclk   (sclk),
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

  // PCLK, which a test can stop (held low) and restart
  real period_ns = 10.0;
  bit  pclk_run  = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever begin
      #(period_ns / 2.0);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // Scan shift clock, 25 MHz while tclk_run is set
  localparam real TCLK_HALF_NS = 20.0;
  bit tclk_run = 1'b0;

  initial
    forever begin
      #(TCLK_HALF_NS);
      if (tclk_run || tclk)
        tclk = ~tclk;
    end

  longint  edge_count = 0;
  realtime last_rise  = 0;

  always @(posedge pclk) begin
    edge_count++;
    last_rise = $realtime;
  end

  // Results
  int    error_count = 0;
  string first_error = "";
  int    latency_value = -1;
  real   throughput = -1.0;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  function automatic void check_value(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  task automatic finish_run();
    if (throughput >= 0.0)
      $display("FIGURE throughput_mpixel_s %0.1f", throughput);
    if (latency_value >= 0)
      $display("FIGURE latency_clocks %0d", latency_value);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  function automatic void note_latency(int latency, string where);
    if (latency_value < 0)
      latency_value = latency;
    else if (latency != latency_value)
      fail($sformatf("latency %0d in %s differs from %0d", latency, where, latency_value));
  endfunction

  // Shadow of the registers as written since the last chip reset. Case
  // writes that match it are skipped, because each SPI write costs 3.2 us.
  bit [15:0] shadow_register[1024];
  int        shadow_line_length;
  int        shadow_page_lines;

  function automatic void shadow_reset();
    foreach (shadow_register[a])
      shadow_register[a] = 16'h0000;
    for (int set = 0; set < KERNEL_SETS; set++)
      shadow_register[32 * set] = 16'd1024;
    shadow_register[ADDR_EDGE_LEVEL]   = 16'd16383;
    shadow_register[ADDR_LINE_LENGTH]  = 16'd7168;
    shadow_register[ADDR_PAGE_LINES]   = 16'd9921;
    shadow_register[ADDR_SCREEN_LEVEL] = 16'd64;
    shadow_line_length = 7168;
    shadow_page_lines  = 9921;
  endfunction

  // ---------------------------------------------------------------------------
  // SPI host

  bit [39:0] spi_in;
  longint    spi_issue_edge;
  longint    spi_predicted_issue;
  int        spi_stop_pclk_bit = -1;
  int        spi_reset_bit     = -1;
  bit        spi_strict        = 1'b1;
  bit        spi_ready;
  bit        spi_overrun;
  event      spi_frame_start;

  // Edge count at the rising edge of a bit of a frame that starts now
  function automatic longint predict_issue(int issue_bit);
    real start;
    start = ($floor(($realtime - sclk_phase_ns) / SCLK_HALF_NS + 1.0e-6) + 1.0) * SCLK_HALF_NS + sclk_phase_ns;
    return edge_count + longint'($floor((start + (2 * issue_bit + 1) * SCLK_HALF_NS - last_rise) / period_ns));
  endfunction

  task automatic sclk_slot();
    real now;
    real slot;
    now  = $realtime;
    slot = $floor((now - sclk_phase_ns) / SCLK_HALF_NS + 1.0e-6) + 1.0;
    #(slot * SCLK_HALF_NS + sclk_phase_ns - now);
  endtask

  // Bit b of a frame is out_bits[b]. A frame stops before bit cut_bit when
  // cut_bit is below count.
  task automatic spi_frame(input bit [39:0] out_bits, input int count, input int cut_bit, input int issue_bit);
    sclk_slot();
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[0];
    spi_in   = '0;
    spi_predicted_issue = edge_count
      + longint'($floor(($realtime + (2 * issue_bit + 1) * SCLK_HALF_NS - last_rise) / period_ns));
    ->spi_frame_start;

    for (int b = 0; b < count; b++) begin
      if (b == spi_reset_bit) begin
        #10;
        rst_n = 1'b0;
        shadow_reset();
        #20;
        rst_n = 1'b1;
      end
      sclk_slot();
      if (b == cut_bit) begin
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        sclk_slot();
        return;
      end
      spi_in[b] = spi_miso;
      sclk = 1'b1;
      if (b == issue_bit)
        spi_issue_edge = edge_count;
      if (b == spi_stop_pclk_bit)
        pclk_run = 1'b0;
      sclk_slot();
      sclk = 1'b0;
      spi_mosi = (b + 1 < count) ? out_bits[b + 1] : 1'b0;
    end

    sclk_slot();
    spi_cs_n = 1'b1;
    sclk_slot();
  endtask

  function automatic bit [39:0] spi_command(bit write, bit [9:0] address, bit [15:0] data);
    bit [39:0] bits = '0;
    bits[0] = write;
    bits[6] = address[9];
    bits[7] = address[8];
    for (int i = 0; i < 8; i++)
      bits[8 + i] = address[7 - i];
    for (int i = 0; i < 16; i++)
      bits[16 + i] = data[15 - i];
    return bits;
  endfunction

  task automatic spi_status_bits(string what, int last_zero_bit);
    bit stray = spi_in[0];
    for (int b = 3; b <= last_zero_bit; b++)
      stray |= spi_in[b];
    spi_ready   = spi_in[1];
    spi_overrun = spi_in[2];
    if (stray)
      fail($sformatf("%s: MISO not 0 in the command, address or turnaround bits (%b)", what, spi_in[23:0]));
    if (spi_strict && spi_overrun)
      fail($sformatf("%s: OVERRUN shown in the command byte", what));
  endtask

  task automatic spi_write_cut(input bit [9:0] address, input bit [15:0] data, input int cut_bit);
    spi_frame(spi_command(1'b1, address, data), 32, cut_bit, 31);
  endtask

  task automatic spi_write(input bit [9:0] address, input bit [15:0] data);
    spi_frame(spi_command(1'b1, address, data), 32, 32, 31);
    spi_status_bits($sformatf("write 0x%03h", address), 15);
    shadow_register[address] = data;
    if (address == ADDR_LINE_LENGTH)
      shadow_line_length = data[12:0];
    if (address == ADDR_PAGE_LINES)
      shadow_page_lines = data[13:0];
  endtask

  task automatic spi_read(input bit [9:0] address, output bit [15:0] data);
    spi_frame(spi_command(1'b0, address, 16'h0000), 40, 40, 15);
    for (int i = 0; i < 16; i++)
      data[15 - i] = spi_in[24 + i];
    spi_status_bits($sformatf("read 0x%03h", address), 23);
  endtask

  task automatic expect_read(input bit [9:0] address, input bit [15:0] expected, input bit [15:0] mask = 16'hFFFF);
    bit [15:0] data;
    spi_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%04h, expected 0x%04h (mask 0x%04h)", address, data, expected, mask));
  endtask

  task automatic clear_status();
    spi_write(ADDR_STATUS, STATUS_STICKY);
  endtask

  // ---------------------------------------------------------------------------
  // Case files and streams

  typedef struct {
    bit [9:0]  address;
    bit [15:0] data;
  } reg_write_t;

  typedef struct {
    int    cycle;
    bit    psync;
    string hex;
  } in_row_t;

  typedef struct {
    int cycle;
    int width;
    int height;
    int page;
  } photo_t;

  typedef struct {
    int    cycle;
    int    row;
    int    width;
    string hex;
  } out_row_t;

  // A timed write lands at an edge from cycle to latest, any other from
  // cycle to cycle + 2,000 with its frame started at cycle.
  typedef struct {
    int        cycle;
    bit [9:0]  address;
    bit [15:0] data;
    int        latest;
    bit        timed;
  } stream_write_t;

  string      case_name;
  reg_write_t case_regs[$];
  in_row_t    case_in_rows[$];
  photo_t     case_photos[$];
  out_row_t   case_out_rows[$];
  stream_write_t case_writes[$];
  int         case_end;
  bit         case_has_status;
  bit [15:0]  case_status;

  // Per-cycle stream: drive_ctrl is {psync, lsync, valid} and expect_code
  // {valid, lsync, psync, 2'b00, tag, pix}, with 0 for a quiet output.
  bit [7:0] drive_data[];
  bit [2:0] drive_ctrl[];
  bit [7:0] expect_code[];
  int       stream_length;
  longint   stream_base;
  bit       stream_active = 1'b0;
  bit       stream_check_pixels;
  int       stream_quiet_from;
  int       stream_loose_from;
  int       stream_stop_cycle;
  int       stream_drive_until;
  bit       quiet_check = 1'b0;
  int       input_row_start[longint];

  int seen_start[$];
  int seen_length[$];
  int seen_page[$];
  int seen_index[$];
  int seen_pixels;
  int seen_tags[int];
  int seen_page_pixels[int];
  int seen_region_tags[int];
  int driven_valid;
  bit previous_valid;
  int output_page;
  int output_row;

  function automatic int photo(int x, int y, int page);
    int tone;
    int cx;
    int cy;
    int threshold;
    tone = 40 + ((x / 4 + y / 3 + 17 * page) % 176);
    cx = (x % 8) - 4;
    cy = (y % 8) - 4;
    threshold = 8 * (cx * cx + cy * cy);
    return (tone > threshold) ? 224 - ((7 * x + 3 * y) % 16) : 24 + ((5 * x + 11 * y) % 16);
  endfunction

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  function automatic void split_line(string line, ref string tokens[$]);
    int start = -1;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : 8'd32;
      bit blank = (character == " " || character == "\t" || character == "\n" || character == 8'd13);
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic bit load_case(string name);
    int    file;
    string line;
    string tokens[$];
    int    line_number = 0;
    bit    running = 1'b0;

    case_name = name;
    case_regs.delete();
    case_in_rows.delete();
    case_photos.delete();
    case_out_rows.delete();
    case_writes.delete();
    case_end = -1;
    case_has_status = 1'b0;

    file = $fopen({"tests/cases/", name, ".vec"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.vec", name));
      return 1'b0;
    end

    while ($fgets(line, file) != 0) begin
      line_number++;
      split_line(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#")
        continue;
      if (tokens[0] == "reg" && tokens.size() == 3 && !running)
        case_regs.push_back('{tokens[1].atohex(), tokens[2].atohex()});
      else if (tokens[0] == "run" && tokens.size() == 1)
        running = 1'b1;
      else if (tokens[0] == "row" && tokens.size() == 4 && running)
        case_in_rows.push_back('{tokens[1].atoi(), tokens[2].atoi() != 0, tokens[3]});
      else if (tokens[0] == "photo" && tokens.size() == 5 && running)
        case_photos.push_back('{tokens[1].atoi(), tokens[2].atoi(), tokens[3].atoi(), tokens[4].atoi()});
      else if (tokens[0] == "out" && tokens.size() == 5 && running)
        case_out_rows.push_back('{tokens[1].atoi(), tokens[2].atoi(), tokens[3].atoi(), tokens[4]});
      else if (tokens[0] == "write" && tokens.size() == 4 && running)
        case_writes.push_back('{tokens[1].atoi(), tokens[2].atohex(), tokens[3].atohex(), tokens[1].atoi() + 2000, 1'b0});
      else if (tokens[0] == "land" && tokens.size() == 5 && running)
        case_writes.push_back('{tokens[1].atoi(), tokens[3].atohex(), tokens[4].atohex(), tokens[2].atoi(), 1'b1});
      else if (tokens[0] == "end" && tokens.size() == 2 && running)
        case_end = tokens[1].atoi();
      else if (tokens[0] == "status" && tokens.size() == 2 && case_end >= 0) begin
        case_has_status = 1'b1;
        case_status = tokens[1].atohex();
      end
      else
        fail($sformatf("%s.vec line %0d not understood: %s", name, line_number, tokens[0]));
    end
    $fclose(file);

    if (case_end < 0) begin
      fail($sformatf("%s.vec has no end line", name));
      return 1'b0;
    end
    $display("case %s: %0d register writes, %0d rows, %0d photo pages, %0d writes while streaming, %0d output rows, end %0d",
             name, case_regs.size(), case_in_rows.size(), case_photos.size(), case_writes.size(),
             case_out_rows.size(), case_end);
    return 1'b1;
  endfunction

  function automatic void stream_allocate(int length);
    stream_length = length;
    drive_data  = new[length];
    drive_ctrl  = new[length];
    expect_code = new[length];
  endfunction

  function automatic void expect_row(int cycle, int row, int width, string hex);
    if (hex.len() != width)
      fail($sformatf("%s: output row at %0d has %0d digits for %0d pixels", case_name, cycle, hex.len(), width));
    for (int x = 0; x < width && x < hex.len(); x++) begin
      int code = hex_digit(hex.getc(x));
      int index = cycle + x;
      if (code < 0 || code > 7 || index >= stream_length) begin
        fail($sformatf("%s: output row at %0d is malformed", case_name, cycle));
        return;
      end
      if (expect_code[index] != 0)
        fail($sformatf("%s: output rows overlap at %0d", case_name, index));
      expect_code[index] = {1'b1, x == 0, x == 0 && row == 0, 2'b00, code[2:0]};
    end
  endfunction

  function automatic void build_case_stream();
    stream_allocate(case_end + 1);

    foreach (case_in_rows[r]) begin
      string hex = case_in_rows[r].hex;
      for (int i = 0; i < hex.len() / 2; i++) begin
        int index = case_in_rows[r].cycle + i;
        bit valid = hex.getc(2 * i) != "-";
        if (index >= stream_length)
          break;
        drive_data[index] = valid ? 8'(16 * hex_digit(hex.getc(2 * i)) + hex_digit(hex.getc(2 * i + 1))) : 8'h00;
        drive_ctrl[index] = {i == 0 && case_in_rows[r].psync, i == 0, valid};
      end
    end

    foreach (case_photos[p])
      for (int y = 0; y < case_photos[p].height; y++)
        for (int x = 0; x < case_photos[p].width; x++) begin
          int index = case_photos[p].cycle + y * case_photos[p].width + x;
          if (index < stream_length) begin
            drive_data[index] = 8'(photo(x, y, case_photos[p].page));
            drive_ctrl[index] = {x == 0 && y == 0, x == 0, 1'b1};
          end
        end

    foreach (case_out_rows[o])
      expect_row(case_out_rows[o].cycle, case_out_rows[o].row, case_out_rows[o].width, case_out_rows[o].hex);
  endfunction

  // Input rows by page and row index, for the latency figure. A row starts
  // when the input is idle, a page opens with vin_psync and ends after
  // PAGE_LINES rows. A page whose row length differs from the previous
  // page's can have rows cut or ignored next to the flush slots, so it is
  // left out.
  function automatic void map_input_rows();
    int page = -1;
    int rows = 0;
    bit open = 1'b0;
    bit usable = 1'b0;
    int width = shadow_line_length;
    int busy_until = 0;
    input_row_start.delete();
    for (int c = 0; c < stream_length; c++) begin
      if (drive_ctrl[c][1:0] != 2'b11 || c < busy_until)
        continue;
      if (drive_ctrl[c][2]) begin
        int page_width = shadow_line_length;
        foreach (case_photos[p])
          if (case_photos[p].cycle == c)
            page_width = case_photos[p].width;
        usable = page < 0 || page_width == width;
        width = page_width;
        page++;
        rows = 0;
        open = 1'b1;
      end
      busy_until = c + width;
      if (!open)
        continue;
      if (usable)
        input_row_start[longint'(page) * 65536 + rows] = c;
      rows++;
      if (rows == shadow_page_lines)
        open = 1'b0;
    end
  endfunction

  task automatic stream_start(longint base_edge, bit check_pixels);
    stream_base = base_edge;
    stream_check_pixels = check_pixels;
    stream_quiet_from = stream_length;
    stream_loose_from = stream_length;
    stream_stop_cycle = -1;
    stream_drive_until = stream_length;
    seen_start.delete();
    seen_length.delete();
    seen_page.delete();
    seen_index.delete();
    seen_tags.delete();
    seen_page_pixels.delete();
    seen_region_tags.delete();
    seen_pixels = 0;
    driven_valid = 0;
    previous_valid = 1'b0;
    output_page = -1;
    output_row = 0;
    map_input_rows();
    stream_active = 1'b1;
  endtask

  function automatic string output_text();
    return $sformatf("valid %b lsync %b psync %b tag %b pix %0d", vout_valid, vout_lsync, vout_psync, vout_tag, vout_pix);
  endfunction

  function automatic void check_quiet(string where);
    if ({vout_valid, vout_lsync, vout_psync, vout_tag, vout_pix} !== 6'b000000)
      fail($sformatf("%s: output not quiet (%s)", where, output_text()));
  endfunction

  // Tag counts by region of 32 x 16 output pixels
  function automatic int region_key(int page, int row, int column);
    return page * 65536 + (row / 16) * 256 + column / 32;
  endfunction

  function automatic void monitor_cycle(int cycle);
    bit [7:0] code;
    string    where;
    where = $sformatf("%s cycle %0d", case_name, cycle);

    code = (cycle < stream_quiet_from) ? expect_code[cycle] : 8'h00;
    if (cycle >= stream_loose_from && stream_stop_cycle < 0 && code != 0 && vout_valid === 1'b0)
      stream_stop_cycle = cycle;
    if (stream_stop_cycle >= 0 && cycle >= stream_stop_cycle)
      code = 8'h00;
    if (code == 0)
      check_quiet(where);
    else if (vout_valid !== 1'b1 || vout_lsync !== code[6] || vout_psync !== code[5]
             || (stream_check_pixels && {vout_tag, vout_pix} !== code[2:0]))
      fail($sformatf("%s: output %s, expected lsync %b psync %b tag %b pix %0d",
                     where, output_text(), code[6], code[5], code[2], code[1:0]));

    if (vout_valid === 1'b1) begin
      seen_pixels++;
      if (vout_lsync === 1'b1 || !previous_valid) begin
        if (vout_psync === 1'b1) begin
          output_page++;
          output_row = 0;
        end
        else
          output_row++;
        seen_start.push_back(cycle);
        seen_length.push_back(1);
        seen_page.push_back(vout_lsync === 1'b1 ? output_page : -1);
        seen_index.push_back(output_row);
      end
      else
        seen_length[seen_length.size() - 1]++;
      seen_page_pixels[output_page]++;
      if (vout_tag === 1'b1) begin
        seen_tags[output_page]++;
        seen_region_tags[region_key(output_page, output_row, seen_length[seen_length.size() - 1] - 1)]++;
      end
    end
    previous_valid = vout_valid === 1'b1;
  endfunction

  always @(negedge pclk) begin
    longint cycle;
    cycle = edge_count + 1 - stream_base;
    if (stream_active && cycle >= stream_length) begin
      stream_active = 1'b0;
      vin_valid = 1'b0;
      vin_lsync = 1'b0;
      vin_psync = 1'b0;
      vin_data  = 8'h00;
    end
    if (stream_active && cycle >= 0) begin
      monitor_cycle(int'(cycle));
      if (cycle < stream_drive_until) begin
        {vin_psync, vin_lsync, vin_valid} = drive_ctrl[cycle];
        vin_data = drive_data[cycle];
        if (drive_ctrl[cycle][0])
          driven_valid++;
      end
      else begin
        {vin_psync, vin_lsync, vin_valid} = 3'b000;
        vin_data = 8'h00;
      end
    end
    else if (quiet_check)
      check_quiet("idle");
  end

  // Writes while streaming start at their cycle, so they land within the
  // case's window of 2,000 cycles after it. A timed write starts its frame
  // so that it lands as soon as it can from its first edge on.
  task automatic stream_writes();
    foreach (case_writes[i]) begin
      longint land;
      if (case_writes[i].timed)
        while (predict_issue(31) + 3 < stream_base + case_writes[i].cycle)
          @(negedge pclk);
      else
        wait (edge_count >= stream_base + case_writes[i].cycle);
      spi_write(case_writes[i].address, case_writes[i].data);
      land = spi_issue_edge + 3 - stream_base;
      if (case_writes[i].timed)
        $display("%s: write 0x%03h lands at %0d, from %0d to %0d", case_name, case_writes[i].address,
                 land, case_writes[i].cycle, case_writes[i].latest);
      if (land < case_writes[i].cycle || land > case_writes[i].latest)
        fail($sformatf("%s: write at %0d landed at %0d, outside %0d to %0d", case_name, case_writes[i].cycle,
                       land, case_writes[i].cycle, case_writes[i].latest));
    end
  endtask

  task automatic stream_wait();
    if (case_writes.size() > 0)
      stream_writes();
    wait (!stream_active);
  endtask

  // Latency of every row that an input row of its own page carries
  task automatic stream_latency();
    for (int i = 0; i < seen_start.size(); i++) begin
      longint key = longint'(seen_page[i]) * 65536 + seen_index[i] + 3;
      if (seen_page[i] >= 0 && input_row_start.exists(key))
        note_latency(seen_start[i] - input_row_start[key],
                     $sformatf("%s page %0d row %0d", case_name, seen_page[i], seen_index[i]));
    end
  endtask

  task automatic program_case();
    foreach (case_regs[i])
      if (shadow_register[case_regs[i].address] != case_regs[i].data)
        spi_write(case_regs[i].address, case_regs[i].data);
  endtask

  task automatic check_case_status();
    bit [15:0] status;
    if (!case_has_status) begin
      fail($sformatf("%s.vec has no status line", case_name));
      return;
    end
    spi_read(ADDR_STATUS, status);
    if ((status & 16'hFFFC) != case_status)
      fail($sformatf("%s: STATUS reads 0x%04h, sticky bits expected 0x%04h", case_name, status, case_status));
  endtask

  // Register writes, clear STATUS, stream, compare, then STATUS
  task automatic run_case_file(string name);
    if (!load_case(name))
      return;
    program_case();
    clear_status();
    build_case_stream();
    stream_start(edge_count + 2, 1'b1);
    stream_wait();
    stream_latency();
    check_case_status();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  longint reset_release_edge;

  task automatic chip_reset_assert();
    @(negedge pclk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    shadow_reset();
  endtask

  task automatic chip_reset_release();
    @(negedge pclk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_release_edge = edge_count;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Chip reset between the parts of a run
  task automatic restart_chip();
    chip_reset_assert();
    wait_cycles(8);
    chip_reset_release();
    wait_cycles(4);
  endtask

  // Manual drive of one row start with a single valid pixel, sampled at the
  // given edge
  task automatic drive_row_start(longint at_edge, bit psync);
    wait (edge_count == at_edge - 1);
    @(negedge pclk);
    {vin_psync, vin_lsync, vin_valid} = {psync, 2'b11};
    vin_data = 8'd128;
    @(negedge pclk);
    {vin_psync, vin_lsync, vin_valid} = 3'b000;
    vin_data = 8'h00;
  endtask

  // Write whose landing edge E3 is known before the frame starts; the stream
  // whose first row must be sampled at E3 + offset is started to match.
  task automatic write_and_stream(input bit [9:0] address, input bit [15:0] data,
                                  input int offset, input bit check_pixels);
    int first_row = 0;
    for (int c = 0; c < stream_length; c++)
      if (drive_ctrl[c][1:0] == 2'b11) begin
        first_row = c;
        break;
      end
    fork
      spi_write(address, data);
      begin
        @spi_frame_start;
        if (spi_predicted_issue + 3 + offset - first_row < edge_count + 2)
          fail("stream cannot start early enough for its first row");
        stream_start(spi_predicted_issue + 3 + offset - first_row, check_pixels);
      end
    join
    if (spi_issue_edge != spi_predicted_issue)
      fail($sformatf("SPI issue edge %0d, predicted %0d", spi_issue_edge, spi_predicted_issue));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int width;
    int rows;
    if (!load_case("workload"))
      return;
    program_case();
    build_case_stream();
    stream_start(edge_count + 2, 1'b1);
    stream_wait();
    stream_latency();
    check_case_status();

    width = shadow_line_length;
    rows = 0;
    foreach (case_photos[p]) begin
      rows += case_photos[p].height;
      if (case_photos[p].width != width)
        fail($sformatf("photo page %0d is %0d wide, LINE_LENGTH is %0d", p, case_photos[p].width, width));
    end
    if (seen_start.size() != rows)
      fail($sformatf("%0d output rows for %0d input rows", seen_start.size(), rows));
    foreach (seen_start[i]) begin
      if (seen_length[i] != width)
        fail($sformatf("output row %0d has %0d consecutive pixels, LINE_LENGTH is %0d", i, seen_length[i], width));
      if (i > 0 && seen_start[i] - seen_start[i - 1] != width)
        fail($sformatf("output row %0d starts %0d cycles after the previous one, the input row period is %0d",
                       i, seen_start[i] - seen_start[i - 1], width));
    end
    if (driven_valid > 0)
      throughput = 1000.0 * seen_pixels / (driven_valid * period_ns);
    if (throughput < 100.0)
      fail($sformatf("throughput %0.2f Mpixel/s", throughput));
  endtask

  task automatic test_screens();
    int expected_tags[int];
    int expected_pixels[int];
    int page = -1;

    run_case_file("screens");

    foreach (case_out_rows[o]) begin
      if (case_out_rows[o].row == 0)
        page++;
      for (int x = 0; x < case_out_rows[o].hex.len(); x++) begin
        int key = region_key(page, case_out_rows[o].row, x);
        expected_pixels[key]++;
        if (hex_digit(case_out_rows[o].hex.getc(x)) >= 4)
          expected_tags[key]++;
      end
    end

    foreach (expected_pixels[key]) begin
      int seen = seen_region_tags.exists(key) ? seen_region_tags[key] : 0;
      int expected = expected_tags.exists(key) ? expected_tags[key] : 0;
      $display("screens page %0d region row %0d column %0d: tag rate %5.1f%%, case %5.1f%%",
               key / 65536, (key % 65536) / 256, key % 256,
               100.0 * seen / expected_pixels[key], 100.0 * expected / expected_pixels[key]);
      if (seen != expected)
        fail($sformatf("screens region %0d: %0d tagged pixels, case %0d", key, seen, expected));
    end
  endtask

  task automatic test_spi();
    bit [15:0] data;
    bit [15:0] held;

    // reset values and ID
    expect_read(ADDR_ID, 16'hD526);
    expect_read(10'h000, 16'd1024);
    if (!spi_ready)
      fail("READY low in the frame after a read was answered");
    expect_read(10'h0A0, 16'd1024);
    expect_read(10'h0C0, 16'h0000);
    expect_read(10'h001, 16'h0000);
    expect_read(ADDR_CLASS_MAP + 5, 16'h0000);
    expect_read(ADDR_CONTROL, 16'h0000);
    expect_read(ADDR_DEFAULT_SET, 16'h0000);
    expect_read(ADDR_EDGE_LEVEL, 16'd16383);
    expect_read(ADDR_EDGE_GAIN, 16'h0000);
    expect_read(ADDR_LINE_LENGTH, 16'd7168);
    expect_read(ADDR_PAGE_LINES, 16'd9921);
    expect_read(ADDR_SCREEN_LEVEL, 16'd64);
    expect_read(ADDR_STATUS, 16'h0000);
    expect_read(ADDR_IRQ_MASK, 16'h0000);
    expect_read(ADDR_BIST_RESULT, 16'h0000);

    // COEF sign extension and widths
    spi_write(10'h040, 16'h0801);
    expect_read(10'h040, 16'hF801);
    spi_write(10'h040, 16'hF7FF);
    expect_read(10'h040, 16'h07FF);
    spi_write(10'h0B8, 16'h0200);
    expect_read(10'h0B8, 16'hFE00);
    spi_write(10'h0B8, 16'hFDFF);
    expect_read(10'h0B8, 16'h01FF);
    spi_write(10'h0AD, 16'h0155);
    expect_read(10'h0AD, 16'h0155);
    expect_read(10'h040, 16'h07FF);

    // unused COEF addresses and other unused addresses
    spi_write(10'h059, 16'h1234);
    expect_read(10'h059, 16'h0000);
    spi_write(10'h0C0, 16'h0400);
    expect_read(10'h0C0, 16'h0000);
    spi_write(10'h0E5, 16'h0011);
    expect_read(10'h0E5, 16'h0000);
    spi_write(10'h100, 16'h0400);
    expect_read(10'h100, 16'h0000);
    spi_write(10'h13F, 16'h0155);
    expect_read(10'h13F, 16'h0000);
    spi_write(10'h157, 16'hFFFF);
    expect_read(10'h157, 16'h0000);
    spi_write(10'h15C, 16'hFFFF);
    expect_read(10'h15C, 16'h0000);
    spi_write(10'h3FF, 16'hFFFF);
    expect_read(10'h3FF, 16'h0000);
    expect_read(10'h200, 16'h0000);

    // register widths
    spi_write(ADDR_CLASS_MAP + 15, 16'hFFFF);
    expect_read(ADDR_CLASS_MAP + 15, 16'h000F);
    spi_write(ADDR_CLASS_MAP, 16'h0005);
    expect_read(ADDR_CLASS_MAP, 16'h0005);
    expect_read(ADDR_CLASS_MAP + 14, 16'h0000);
    spi_write(ADDR_CONTROL, 16'hFFFD);
    expect_read(ADDR_CONTROL, 16'h0001);
    expect_read(ADDR_STATUS, 16'h0000);
    spi_write(ADDR_CONTROL, 16'h0000);
    expect_read(ADDR_CONTROL, 16'h0000);
    spi_write(ADDR_DEFAULT_SET, 16'hFFFF);
    expect_read(ADDR_DEFAULT_SET, 16'h000F);
    spi_write(ADDR_EDGE_LEVEL, 16'hFFFF);
    expect_read(ADDR_EDGE_LEVEL, 16'h3FFF);
    spi_write(ADDR_EDGE_GAIN, 16'hFFFF);
    expect_read(ADDR_EDGE_GAIN, 16'h00FF);
    spi_write(ADDR_LINE_LENGTH, 16'hE123);
    expect_read(ADDR_LINE_LENGTH, 16'h0123);
    spi_write(ADDR_PAGE_LINES, 16'hFFFF);
    expect_read(ADDR_PAGE_LINES, 16'h3FFF);
    spi_write(ADDR_SCREEN_LEVEL, 16'hFFFF);
    expect_read(ADDR_SCREEN_LEVEL, 16'h7FFF);
    spi_write(ADDR_IRQ_MASK, 16'hFFFF);
    expect_read(ADDR_IRQ_MASK, 16'h03FF);
    spi_write(ADDR_BIST_RESULT, 16'hFFFF);
    expect_read(ADDR_BIST_RESULT, 16'h0000);
    spi_write(ADDR_ID, 16'h0000);
    expect_read(ADDR_ID, 16'hD526);
    spi_write(ADDR_IRQ_MASK, 16'h0000);

    // STATUS write 1 to clear, with LONG_LINE from a pixel outside any row
    if (irq !== 1'b0)
      fail("irq high with IRQ_MASK 0");
    pixel_outside_row();
    expect_read(ADDR_STATUS, STATUS_LONG_LINE);
    spi_write(ADDR_STATUS, 16'h0000);
    expect_read(ADDR_STATUS, STATUS_LONG_LINE);
    spi_write(ADDR_STATUS, ~STATUS_LONG_LINE);
    expect_read(ADDR_STATUS, STATUS_LONG_LINE);
    if (irq !== 1'b0)
      fail("irq high with LONG_LINE set and IRQ_MASK 0");

    // IRQ_MASK and irq
    spi_write(ADDR_IRQ_MASK, STATUS_LONG_LINE);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low with LONG_LINE set and unmasked");
    irq_clear_timing();
    expect_read(ADDR_STATUS, 16'h0000);
    spi_write(ADDR_IRQ_MASK, ~STATUS_LONG_LINE);
    pixel_outside_row();
    if (irq !== 1'b0)
      fail("irq high with LONG_LINE set but masked");
    spi_write(ADDR_IRQ_MASK, STATUS_LONG_LINE);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low after LONG_LINE was unmasked");
    spi_write(ADDR_IRQ_MASK, 16'h0000);
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after IRQ_MASK was cleared");
    clear_status();
    expect_read(ADDR_STATUS, 16'h0000);

    // a second request while a read is in flight: PCLK stops right after
    // the read is issued, so its answer never comes
    spi_write(ADDR_DEFAULT_SET, 16'h0003);
    expect_read(ADDR_DEFAULT_SET, 16'h0003);
    spi_strict = 1'b0;
    spi_stop_pclk_bit = 15;
    spi_read(ADDR_ID, data);
    spi_stop_pclk_bit = -1;
    check_value("ID read with PCLK stopped after the read was issued", data, 16'h0000);
    spi_write(ADDR_DEFAULT_SET, 16'h0009);
    if (spi_ready)
      fail("READY shown after a read that was not answered");
    if (!spi_overrun)
      fail("OVERRUN not shown after a read that was not answered");
    #(1000);
    pclk_run = 1'b1;
    wait_cycles(20);
    spi_read(ADDR_DEFAULT_SET, data);
    if (!spi_overrun)
      fail("OVERRUN not shown after a second request in flight");
    check_value("DEFAULT_SET after a dropped write", data, 16'h0003);
    spi_read(ADDR_DEFAULT_SET, data);
    if (spi_overrun)
      fail("OVERRUN still shown in the second frame after it was reported");
    if (!spi_ready)
      fail("READY low in the frame after an answered read");

    // PCLK stopped with the handshake idle: every write is dropped
    spi_read(ADDR_LINE_LENGTH, held);
    wait_cycles(10);
    pclk_run = 1'b0;
    #(1000);
    spi_write(ADDR_LINE_LENGTH, 16'h0123);
    spi_write(ADDR_LINE_LENGTH, 16'h0456);
    spi_write(ADDR_COEF_PROBE, 16'h0077);
    #(1000);
    pclk_run = 1'b1;
    wait_cycles(50);
    spi_read(ADDR_LINE_LENGTH, data);
    if (!spi_overrun)
      fail("OVERRUN not shown after writes with PCLK stopped");
    check_value("LINE_LENGTH after writes with PCLK stopped", data, held);
    expect_read(ADDR_COEF_PROBE, 16'h0000);
    if (spi_overrun)
      fail("OVERRUN shown again without a new drop");
    spi_strict = 1'b1;

    // writes and reads during rst_n low
    chip_reset_assert();
    wait_cycles(5);
    spi_strict = 1'b0;
    spi_write(ADDR_EDGE_GAIN, 16'h0022);
    spi_read(ADDR_EDGE_LEVEL, data);
    check_value("EDGE_LEVEL read during reset", data, 16'h0000);
    if (spi_in != '0)
      fail("MISO active during reset");
    chip_reset_release();
    spi_strict = 1'b1;
    expect_read(ADDR_EDGE_GAIN, 16'h0000);
    expect_read(ADDR_DEFAULT_SET, 16'h0000);

    // a frame cut by rst_n, then a whole write frame before cs_n rises
    spi_strict = 1'b0;
    spi_reset_bit = 20;
    spi_write(ADDR_EDGE_GAIN, 16'h0033);
    spi_reset_bit = 0;
    spi_write(ADDR_EDGE_GAIN, 16'h0044);
    spi_reset_bit = -1;
    spi_strict = 1'b1;
    expect_read(ADDR_EDGE_GAIN, 16'h0000);

    // first frame after cs_n rises
    spi_write(ADDR_EDGE_GAIN, 16'h0055);
    expect_read(ADDR_EDGE_GAIN, 16'h0055);

    test_clock_modes();
  endtask

  task automatic pixel_outside_row();
    @(negedge pclk);
    vin_valid = 1'b1;
    vin_data = 8'd77;
    @(negedge pclk);
    vin_valid = 1'b0;
    vin_data = 8'h00;
    wait_cycles(10);
  endtask

  // irq is sampled around the landing edge of a STATUS write that clears
  // LONG_LINE: high in cycle E3 + 1 and low from cycle E3 + 2.
  task automatic spi_write_irq_probe();
    longint land;
    land = spi_predicted_issue + 3;
    wait (edge_count == land);
    @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq fell before the cycle after the STATUS write landed");
    @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq still high two cycles after the STATUS write landed");
  endtask

  task automatic irq_clear_timing();
    fork
      spi_write(ADDR_STATUS, STATUS_LONG_LINE);
      begin
        @spi_frame_start;
        spi_write_irq_probe();
      end
    join
  endtask

  // vout_clk in each mode, sampled in the middle of every half period of the
  // clock that it must carry
  task automatic check_vout_clk(string mode, bit from_tclk, int cycles);
    string source = from_tclk ? "tclk" : "vin_clk";
    for (int i = 0; i < 2 * cycles; i++) begin
      bit level;
      if (from_tclk) begin
        @(tclk);
        level = tclk;
        #(TCLK_HALF_NS / 2.0);
      end
      else begin
        @(pclk);
        level = pclk;
        #(period_ns / 4.0);
      end
      if (vout_clk !== level) begin
        fail($sformatf("vout_clk is %b in %s mode, expected %b from %s", vout_clk, mode, level, source));
        return;
      end
    end
  endtask

  // A toggling scan_in reaches scan_out within the longest chain, but only
  // once the layout has stitched the chains. The RTL ties scan_out low.
  localparam int SHIFT_FLUSH = 1400;

  task automatic shift_finds_chains(output bit found);
    found = 1'b0;
    for (int i = 0; i < SHIFT_FLUSH; i++) begin
      @(negedge tclk);
      if (scan_out !== 8'h00)
        found = 1'b1;
      scan_in = ~scan_in;
    end
    scan_in = 8'h00;
  endtask

  // SPI frame clocked by tclk, with the bits driven after each falling edge
  // and MISO sampled half a period later
  task automatic shift_frame(input bit [39:0] out_bits, output bit [39:0] in_bits);
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[0];
    #(TCLK_HALF_NS);
    tclk_run = 1'b1;
    for (int b = 0; b < 40; b++) begin
      in_bits[b] = spi_miso;
      @(posedge tclk);
      @(negedge tclk);
      spi_mosi = (b < 39) ? out_bits[b + 1] : 1'b0;
      #(TCLK_HALF_NS / 2.0);
    end
    tclk_run = 1'b0;
    spi_cs_n = 1'b1;
    #(TCLK_HALF_NS);
  endtask

  // Before the chains are stitched, shift mode clocks every register from
  // the tclk taps: the PCLK registers from tap 0 and the SPI from tap 2, two
  // delay segments down. A read of ID must then work on tclk alone.
  task automatic shift_read_id();
    bit        chains;
    bit [39:0] seen;
    bit [15:0] data;
    shift_finds_chains(chains);
    if (chains) begin
      $display("scan chains found, so the SPI shifts along its chain in shift mode");
      return;
    end
    tclk_run = 1'b0;
    wait (tclk == 1'b0);
    #(TCLK_HALF_NS);
    rst_n = 1'b0;
    shadow_reset();
    #(4 * TCLK_HALF_NS);
    rst_n = 1'b1;
    #(4 * TCLK_HALF_NS);
    shift_frame(spi_command(1'b0, ADDR_ID, 16'h0000), seen);
    for (int i = 0; i < 16; i++)
      data[15 - i] = seen[24 + i];
    check_value("ID read on tclk in shift mode", data, 16'hD526);
    if (seen[0] || seen[2] || seen[23:3] != '0)
      fail($sformatf("shift mode read: MISO not 0 in the command, address or turnaround bits (%b)", seen[23:0]));
    tclk_run = 1'b1;
  endtask

  task automatic test_clock_modes();
    // shift, with PCLK stopped
    pclk_run = 1'b0;
    wait (pclk == 1'b0);
    #(period_ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    tclk_run = 1'b1;
    check_vout_clk("shift", 1'b1, 8);
    shift_read_id();

    // capture and func, with tclk still running
    scan_en = 1'b0;
    pclk_run = 1'b1;
    check_vout_clk("capture", 1'b0, 8);
    test_mode = 1'b0;
    check_vout_clk("func", 1'b0, 8);
    tclk_run = 1'b0;
    wait (tclk == 1'b0);

    // Test mode bypasses the reset synchronizers, so the chip is reset again
    // before any further use.
    chip_reset_assert();
    wait_cycles(4);
    chip_reset_release();
    wait_cycles(4);
    expect_read(ADDR_ID, 16'hD526);
  endtask

  task automatic test_resets();
    int cut;

    if (!load_case("small"))
      return;

    // chip reset in mid-traffic
    program_case();
    clear_status();
    build_case_stream();
    stream_start(edge_count + 2, 1'b1);
    wait (edge_count >= stream_base + stream_length / 2);
    chip_reset_assert();
    cut = int'(edge_count + 1 - stream_base);
    stream_quiet_from = cut;
    stream_drive_until = cut;
    wait_cycles(6);
    stream_active = 1'b0;
    quiet_check = 1'b1;
    {vin_psync, vin_lsync, vin_valid} = 3'b000;
    vin_data = 8'h00;

    // a page one edge before the third edge after the release is not taken
    chip_reset_release();
    drive_row_start(reset_release_edge + 2, 1'b1);
    expect_read(ADDR_STATUS, 16'h0000);
    expect_read(ADDR_LINE_LENGTH, 16'd7168);

    // a page at exactly the third edge is taken
    chip_reset_assert();
    wait_cycles(3);
    chip_reset_release();
    drive_row_start(reset_release_edge + 3, 1'b1);
    expect_read(ADDR_STATUS, STATUS_PIXEL_GAP | STATUS_PAGE_ACTIVE);

    // soft reset ends the open page, and PAGE_ACTIVE reads 0 during it
    spi_write(ADDR_CONTROL, 16'h0001);
    expect_read(ADDR_STATUS, STATUS_PIXEL_GAP);
    quiet_check = 1'b0;
    program_case();
    clear_status();

    // a page in the first cycle after the soft reset ends
    build_case_stream();
    write_and_stream(ADDR_CONTROL, 16'h0000, 1, 1'b1);
    stream_wait();
    stream_latency();
    check_case_status();

    // soft reset in mid-traffic
    clear_status();
    build_case_stream();
    stream_start(edge_count + 2, 1'b1);
    wait (edge_count >= stream_base + stream_length / 3);
    // The soft reset clears the pipeline at edge E3 + 1, so the outputs are
    // quiet from cycle E3 + 2 on.
    fork
      spi_write(ADDR_CONTROL, 16'h0001);
      begin
        @spi_frame_start;
        stream_quiet_from = int'(spi_predicted_issue + 3 + 2 - stream_base);
      end
    join
    $display("soft reset lands at edge %0d of the stream", spi_issue_edge + 3 - stream_base);
    stream_wait();
    expect_read(ADDR_STATUS, 16'h0000, STATUS_PAGE_ACTIVE | STATUS_BIST_BUSY);
    clear_status();
    build_case_stream();
    write_and_stream(ADDR_CONTROL, 16'h0000, 1, 1'b1);
    stream_wait();
    stream_latency();
    check_case_status();

    // SPI frame reset in mid-traffic, then a frame right after cs_n rises
    clear_status();
    build_case_stream();
    stream_start(edge_count + 2, 1'b1);
    spi_write_cut(ADDR_IRQ_MASK, 16'h03FF, 20);
    expect_read(ADDR_IRQ_MASK, 16'h0000);
    spi_write_cut(ADDR_IRQ_MASK, 16'h03FF, 31);
    expect_read(ADDR_IRQ_MASK, 16'h0000);
    spi_write(ADDR_IRQ_MASK, 16'h0155);
    expect_read(ADDR_IRQ_MASK, 16'h0155);
    spi_write(ADDR_IRQ_MASK, 16'h0000);
    stream_wait();
    stream_latency();
    check_case_status();
    run_case_file("small");
  endtask

  task automatic test_bist();
    bit [15:0] data;
    longint    start_edge;
    longint    done_edge;
    int        earliest;
    int        target;
    int        rows;

    if (!load_case("small"))
      return;
    program_case();
    spi_write(ADDR_IRQ_MASK, STATUS_BIST_DONE);
    clear_status();
    build_case_stream();

    // start the BIST a quarter into a row that is at least the fifth, so
    // that output rows are in progress too
    stream_start(edge_count + 2, 1'b1);
    earliest = int'(predict_issue(31) + 3 - stream_base) + 10;
    target = -1;
    rows = 0;
    for (int c = 0; c < stream_length; c++)
      if (drive_ctrl[c][1:0] == 2'b11) begin
        rows++;
        if (rows >= 5 && c + shadow_line_length / 4 >= earliest) begin
          target = c + shadow_line_length / 4;
          break;
        end
      end
    if (target < 0) begin
      fail("small.vec has no row late enough to start the BIST in");
      return;
    end
    while (predict_issue(31) + 3 < stream_base + target)
      @(negedge pclk);
    fork
      spi_write(ADDR_CONTROL, 16'h0002);
      begin
        @spi_frame_start;
        start_edge = spi_predicted_issue + 3;
        stream_loose_from = int'(start_edge + 3 - stream_base);
        stream_quiet_from = int'(start_edge + BIST_STOP - stream_base);
      end
    join
    $display("BIST start lands at edge %0d of the stream, aimed at %0d", start_edge - stream_base, target);
    if (irq !== 1'b0)
      fail("irq high while the BIST runs");
    spi_read(ADDR_STATUS, data);
    check_value("STATUS live bits during the BIST", data & 16'h0003, STATUS_BIST_BUSY);
    expect_read(ADDR_CONTROL, 16'h0000);

    // a second BIST_START while it runs is ignored, so the bound below
    // still holds from the first start
    spi_write(ADDR_CONTROL, 16'h0002);
    stream_wait();
    if (stream_stop_cycle >= 0)
      $display("video stops in cycle E3 + %0d of the BIST start", stream_stop_cycle + stream_base - start_edge);

    // irq rises one cycle after BIST_DONE is set
    quiet_check = 1'b1;
    while (irq !== 1'b1 && edge_count <= start_edge + BIST_CYCLES + 10)
      @(negedge pclk);
    if (irq !== 1'b1) begin
      fail($sformatf("BIST not done %0d cycles after its start", BIST_CYCLES));
      return;
    end
    done_edge = edge_count - 1;
    $display("BIST took %0d cycles", done_edge - start_edge);
    if (done_edge - start_edge != BIST_LENGTH)
      fail($sformatf("BIST took %0d cycles, expected %0d", done_edge - start_edge, BIST_LENGTH));
    expect_read(ADDR_STATUS, STATUS_BIST_DONE, 16'h000F);
    expect_read(ADDR_BIST_RESULT, 16'h0000);

    // rows without vin_psync produce nothing
    for (int r = 0; r < 4; r++) begin
      @(negedge pclk);
      {vin_psync, vin_lsync, vin_valid} = 3'b011;
      vin_data = 8'd100;
      @(negedge pclk);
      vin_lsync = 1'b0;
      repeat (shadow_line_length - 1) @(negedge pclk);
      vin_valid = 1'b0;
    end
    wait_cycles(40);
    expect_read(ADDR_STATUS, STATUS_BIST_DONE | STATUS_NO_PAGE, 16'h008B);
    quiet_check = 1'b0;
    spi_write(ADDR_IRQ_MASK, 16'h0000);
    run_case_file("small");
  endtask

  // A page of the four output levels: with a pass-through kernel f equals
  // the input, and error diffusion leaves no error, so every output level
  // is the input level divided by 85.
  localparam int LEVEL_WIDTH  = 100;
  localparam int LEVEL_HEIGHT = 16;
  localparam int LEVEL_START  = 4;

  function automatic int level_of(int x, int y);
    return (x / 5 + y / 2 + (x * y) % 3) % 4;
  endfunction

  function automatic void build_level_page();
    int length = LEVEL_START + (LEVEL_HEIGHT + 3) * LEVEL_WIDTH + LATENCY + LEVEL_WIDTH;
    case_name = "level page";
    stream_allocate(length);
    for (int y = 0; y < LEVEL_HEIGHT; y++) begin
      for (int x = 0; x < LEVEL_WIDTH; x++) begin
        int index = LEVEL_START + y * LEVEL_WIDTH + x;
        drive_data[index] = 8'(85 * level_of(x, y));
        drive_ctrl[index] = {x == 0 && y == 0, x == 0, 1'b1};
        expect_code[index + 3 * LEVEL_WIDTH + LATENCY] = {1'b1, x == 0, x == 0 && y == 0, 3'b000, 2'(level_of(x, y))};
      end
    end
  endfunction

  task automatic test_coef();
    bit [15:0] data;

    spi_write(ADDR_LINE_LENGTH, 16'(LEVEL_WIDTH));
    spi_write(ADDR_PAGE_LINES, 16'(LEVEL_HEIGHT));
    spi_write(10'h000, 16'h0000);
    spi_write(10'h063, 16'h0005);
    spi_write(10'h063, 16'h0000);
    spi_write(10'h060, 16'd1024);
    spi_write(ADDR_DEFAULT_SET, 16'h0003);
    expect_read(ADDR_STATUS, 16'h0000);

    // pass-through set 3 on the level page
    build_level_page();
    stream_start(edge_count + 2, 1'b1);
    stream_wait();
    stream_latency();
    expect_read(ADDR_STATUS, STATUS_FLUSH_DONE);
    clear_status();

    // mid-page coefficient write: timing and rows only
    build_level_page();
    stream_start(edge_count + 2, 1'b0);
    wait (edge_count >= stream_base + LEVEL_START + 2 * LEVEL_WIDTH);
    spi_read(ADDR_STATUS, data);
    check_value("PAGE_ACTIVE during the page", data & STATUS_PAGE_ACTIVE, STATUS_PAGE_ACTIVE);
    spi_write(10'h060, 16'd512);
    if (edge_count >= stream_base + LEVEL_START + LEVEL_HEIGHT * LEVEL_WIDTH)
      fail("the coefficient write did not land inside the page");
    stream_wait();
    stream_latency();
    if (seen_start.size() != LEVEL_HEIGHT)
      fail($sformatf("%0d rows out of a page of %0d", seen_start.size(), LEVEL_HEIGHT));
    foreach (seen_length[i])
      if (seen_length[i] != LEVEL_WIDTH)
        fail($sformatf("row %0d has %0d pixels", i, seen_length[i]));
    expect_read(ADDR_STATUS, STATUS_FLUSH_DONE | STATUS_COEF_IN_PAGE);
    expect_read(10'h060, 16'd512);
    expect_read(10'h000, 16'h0000);
  endtask

  // Flush slots of pages that queue. A and B have one row each and are cut
  // by the next vin_psync, D has two rows and ends by PAGE_LINES, and the
  // rows A0, B0, D0 and D1 start one row length W apart. In units of W, A's
  // one flush slot rides on B0 (A row 0 out at 1), B's on D0 (B row 0 at 2),
  // D1 starts a slot of its own, and D's slots 1 and 2 follow by the timer
  // with D's period P = W (D rows 0 and 1 at 4 and 5). The reset kernels
  // pass the center pixel, so levels come out divided by 85.
  localparam int QUEUE_WIDTH = 100;
  localparam int QUEUE_START = 4;

  function automatic int queue_level(int x, int page, int row);
    return (x / (3 + page) + 2 * row + page + (x * (page + 1)) % 3) % 4;
  endfunction

  function automatic void queue_input_row(int slot, int page, int row, bit psync);
    for (int x = 0; x < QUEUE_WIDTH; x++) begin
      int index = QUEUE_START + slot * QUEUE_WIDTH + x;
      drive_data[index] = 8'(85 * queue_level(x, page, row));
      drive_ctrl[index] = {x == 0 && psync, x == 0, 1'b1};
    end
  endfunction

  function automatic void queue_output_row(int slot, int page, int row);
    for (int x = 0; x < QUEUE_WIDTH; x++)
      expect_code[QUEUE_START + slot * QUEUE_WIDTH + LATENCY + x] =
        {1'b1, x == 0, x == 0 && row == 0, 3'b000, 2'(queue_level(x, page, row))};
  endfunction

  task automatic test_queue();
    spi_write(ADDR_LINE_LENGTH, 16'(QUEUE_WIDTH));
    spi_write(ADDR_PAGE_LINES, 16'd2);

    case_name = "queued flushes";
    stream_allocate(QUEUE_START + 11 * QUEUE_WIDTH);
    queue_input_row(0, 0, 0, 1'b1);
    queue_input_row(1, 1, 0, 1'b1);
    queue_input_row(2, 2, 0, 1'b1);
    queue_input_row(3, 2, 1, 1'b0);
    queue_output_row(1, 0, 0);
    queue_output_row(2, 1, 0);
    queue_output_row(4, 2, 0);
    queue_output_row(5, 2, 1);

    stream_start(edge_count + 2, 1'b1);
    stream_wait();
    if (seen_start.size() != 4)
      fail($sformatf("%0d output rows from the queued flushes, expected 4", seen_start.size()));
    expect_read(ADDR_STATUS, STATUS_FLUSH_DONE);
  endtask

  // ---------------------------------------------------------------------------
  // Flush queue of short pages

  task automatic test_short_pages();
    run_case_file("long_rows_waiting");
    run_case_file("long_period_waiting");
    run_case_file("one_row_between");
    run_case_file("three_waiting");
    run_case_file("three_pages_waiting");
    run_case_file("short_pages");
    run_case_file("no_page_in_flush");
  endtask

  // PAGE_ACTIVE from a page through its flush slots into the next page. With
  // IRQ_MASK 0x001, irq is PAGE_ACTIVE one cycle later, and it must stay high
  // in every cycle from the first row to the end of the last flush slot. The
  // next page's first row comes in the cycle after the flush slot before it
  // ends, or one or two cycles earlier, when it is paired with that slot.
  localparam int ACTIVE_WIDTH = 64;
  localparam int ACTIVE_START = 8;

  typedef struct {
    int cycle;
    int page;
    int row;
  } active_row_t;

  function automatic void active_input_row(active_row_t input_row);
    for (int x = 0; x < ACTIVE_WIDTH; x++) begin
      int index = ACTIVE_START + input_row.cycle + x;
      drive_data[index] = 8'(85 * queue_level(x, input_row.page, input_row.row));
      drive_ctrl[index] = {x == 0 && input_row.row == 0, x == 0, 1'b1};
    end
  endfunction

  function automatic void active_output_row(active_row_t slot);
    for (int x = 0; x < ACTIVE_WIDTH; x++)
      expect_code[ACTIVE_START + slot.cycle + LATENCY + x] =
        {1'b1, x == 0, x == 0 && slot.row == 0, 3'b000, 2'(queue_level(x, slot.page, slot.row))};
  endfunction

  task automatic active_scenario(string kind, int early);
    active_row_t inputs[$];
    active_row_t slots[$];
    int          page_lines;
    int          last;
    int          next;

    // Rows by cycle, page and row, and flush slots by start, page and row,
    // from the first row of the first page
    case (kind)
      "one row": begin
        page_lines = 1;
        next = 2 * ACTIVE_WIDTH - early;
        inputs = '{'{0, 0, 0}, '{next, 1, 0}};
        slots = '{'{ACTIVE_WIDTH, 0, 0}, '{next + ACTIVE_WIDTH, 1, 0}};
      end
      "two rows": begin
        page_lines = 2;
        next = 4 * ACTIVE_WIDTH - early;
        inputs = '{'{0, 0, 0}, '{ACTIVE_WIDTH, 0, 1}, '{next, 1, 0}, '{next + ACTIVE_WIDTH, 1, 1}};
        slots = '{'{2 * ACTIVE_WIDTH, 0, 0}, '{3 * ACTIVE_WIDTH, 0, 1},
                  '{next + 2 * ACTIVE_WIDTH, 1, 0}, '{next + 3 * ACTIVE_WIDTH, 1, 1}};
      end
      default: begin
        page_lines = 2;
        next = 5 * ACTIVE_WIDTH - early;
        inputs = '{'{0, 0, 0}, '{ACTIVE_WIDTH, 1, 0}, '{2 * ACTIVE_WIDTH, 1, 1},
                   '{next, 2, 0}, '{next + ACTIVE_WIDTH, 2, 1}};
        slots = '{'{ACTIVE_WIDTH, 0, 0}, '{3 * ACTIVE_WIDTH, 1, 0}, '{4 * ACTIVE_WIDTH, 1, 1},
                  '{next + 2 * ACTIVE_WIDTH, 2, 0}, '{next + 3 * ACTIVE_WIDTH, 2, 1}};
      end
    endcase
    last = slots[slots.size() - 1].cycle + ACTIVE_WIDTH - 1;

    if (shadow_page_lines != page_lines)
      spi_write(ADDR_PAGE_LINES, 16'(page_lines));
    clear_status();
    case_name = $sformatf("PAGE_ACTIVE, %s, next page %0d early", kind, early);
    // No writes while streaming, whatever case file ran before
    case_writes.delete();
    stream_allocate(ACTIVE_START + last + LATENCY + 2 * ACTIVE_WIDTH);
    foreach (inputs[i])
      active_input_row(inputs[i]);
    foreach (slots[i])
      active_output_row(slots[i]);

    stream_start(edge_count + 2, 1'b1);
    fork
      stream_wait();
      while (stream_active) begin
        int cycle;
        @(negedge pclk);
        cycle = int'(edge_count + 1 - stream_base) - ACTIVE_START;
        if (cycle >= 3 && cycle <= last && irq !== 1'b1)
          fail($sformatf("%s: irq is %b in cycle R + %0d, before the last flush slot ends at R + %0d",
                         case_name, irq, cycle, last));
        if (cycle >= last + 3 && irq !== 1'b0)
          fail($sformatf("%s: irq is %b in cycle R + %0d, after the last flush slot ended at R + %0d",
                         case_name, irq, cycle, last));
      end
    join
    if (seen_start.size() != slots.size())
      fail($sformatf("%s: %0d output rows, expected %0d", case_name, seen_start.size(), slots.size()));
    expect_read(ADDR_STATUS, STATUS_FLUSH_DONE);
  endtask

  task automatic test_page_active();
    spi_write(ADDR_LINE_LENGTH, 16'(ACTIVE_WIDTH));
    spi_write(ADDR_IRQ_MASK, STATUS_PAGE_ACTIVE);
    for (int early = 0; early <= 2; early++)
      active_scenario("one row", early);
    for (int early = 0; early <= 2; early++)
      active_scenario("two rows", early);
    for (int early = 0; early <= 2; early++)
      active_scenario("after a cut", early);
  endtask

  // Probe and OVERRUN of the register crossing

  // irq changes by cycle, recorded while irq_watch is set
  bit     irq_watch = 1'b0;
  bit     irq_last;
  longint irq_changes[$];

  always @(negedge pclk)
    if (irq_watch) begin
      if (irq !== irq_last)
        irq_changes.push_back(edge_count + 1);
      irq_last = irq;
    end

  task automatic irq_watch_start();
    irq_changes.delete();
    irq_last = irq;
    irq_watch = 1'b1;
  endtask

  function automatic string cycle_list(longint cycles[$], longint origin);
    string text = "";
    foreach (cycles[i])
      text = {text, (i > 0) ? " " : "", $sformatf("%0d", cycles[i] - origin)};
    return (cycles.size() == 0) ? "none" : text;
  endfunction

  task automatic irq_expect_changes(string what, longint expected[$], longint origin);
    irq_watch = 1'b0;
    if (irq_changes != expected)
      fail($sformatf("%s: irq changes in cycles %s, expected %s (counted from %0d)",
                     what, cycle_list(irq_changes, origin), cycle_list(expected, origin), origin));
  endtask

  string probe_case;

  // Each case starts from a chip reset with PCLK running
  task automatic probe_begin(string name);
    probe_case = name;
    $display("case %s", name);
    pclk_run = 1'b1;
    chip_reset_assert();
    wait_cycles(4);
    chip_reset_release();
    wait_cycles(4);
  endtask

  // READY of -1 is not checked: after a write the acknowledge may reach the
  // SPI side only in a later frame
  task automatic probe_command(string what, int ready, bit overrun);
    string expected_ready = "either";
    if (ready >= 0)
      expected_ready = $sformatf("%0d", ready);
    if ((ready >= 0 && spi_ready != ready[0]) || spi_overrun != overrun)
      fail($sformatf("%s, %s: command byte shows READY %b OVERRUN %b, expected READY %s OVERRUN %b",
                     probe_case, what, spi_ready, spi_overrun, expected_ready, overrun));
  endtask

  task automatic probe_read(string what, bit [9:0] address, bit [15:0] expected, int ready, bit overrun);
    bit [15:0] data;
    spi_strict = 1'b0;
    spi_read(address, data);
    spi_strict = 1'b1;
    if (data != expected)
      fail($sformatf("%s, %s: register 0x%03h reads 0x%04h, expected 0x%04h", probe_case, what, address, data, expected));
    probe_command(what, ready, overrun);
  endtask

  // A write that may be dropped leaves the shadow alone
  task automatic probe_write(string what, bit [9:0] address, bit [15:0] data, int ready, bit overrun);
    spi_strict = 1'b0;
    spi_frame(spi_command(1'b1, address, data), 32, 32, 31);
    spi_status_bits(what, 15);
    spi_strict = 1'b1;
    probe_command(what, ready, overrun);
  endtask

  task automatic pclk_stop();
    pclk_run = 1'b0;
    wait (pclk == 1'b0);
    #(period_ns);
  endtask

  task automatic pclk_start();
    pclk_run = 1'b1;
    wait_cycles(20);
  endtask

  // LONG_LINE pending with IRQ_MASK 0, so that a write of IRQ_MASK =
  // LONG_LINE shows its landing edge E3 on irq, high from cycle E3 + 2
  task automatic probe_long_line();
    pixel_outside_row();
    probe_read("LONG_LINE pending", ADDR_STATUS, STATUS_LONG_LINE, 1, 1'b0);
  endtask

  // The write of IRQ_MASK = LONG_LINE, issued or dropped. PCLK starts after
  // the rising edge of bit start_bit when that is 0 or more.
  task automatic probe_timed_write(string what, int ready, bit overrun, bit issued, int start_bit = -1);
    longint expected[$];
    string  landing = issued ? "landing edge E3 from bit 31" : "dropped";
    irq_watch_start();
    fork
      probe_write(what, ADDR_IRQ_MASK, STATUS_LONG_LINE, ready, overrun);
      if (start_bit >= 0) begin
        @spi_frame_start;
        repeat (start_bit + 1) @(posedge sclk);
        pclk_run = 1'b1;
      end
    join
    wait_cycles(8);
    if (issued)
      expected.push_back(spi_issue_edge + 3 + 2);
    irq_expect_changes($sformatf("%s, %s (%s)", probe_case, what, landing), expected, spi_issue_edge + 3);
  endtask

  task automatic probe_stopped_pair(string name, bit run_between);
    if (run_between) begin
      probe_begin({name, " (PCLK stopped before a write frame, then runs 1 us with no frame)"});
      spi_write(ADDR_IRQ_MASK, 16'h0001);
      probe_read("IRQ_MASK set", ADDR_IRQ_MASK, 16'h0001, -1, 1'b0);
      pclk_stop();
      probe_write("write with PCLK stopped from before the frame", ADDR_IRQ_MASK, 16'h0003, 1, 1'b0);
      pclk_run = 1'b1;
      #(1000);
      pclk_stop();
    end
    else begin
      probe_begin({name, " (write frame cut after bit 0, PCLK stops 1 us later)"});
      spi_write(ADDR_IRQ_MASK, 16'h0001);
      probe_read("IRQ_MASK set", ADDR_IRQ_MASK, 16'h0001, -1, 1'b0);
      spi_write_cut(ADDR_IRQ_MASK, 16'h03FF, 1);
      #(1000);
      pclk_stop();
    end
    probe_write("write of IRQ_MASK 0x003 with PCLK stopped", ADDR_IRQ_MASK, 16'h0003, 1, run_between);
    probe_read("read of ID with PCLK stopped", ADDR_ID, 16'h0000, 1, 1'b1);
    pclk_start();
    probe_read("IRQ_MASK once PCLK runs", ADDR_IRQ_MASK, 16'h0001, 1, 1'b1);
    probe_read("frame after OVERRUN was shown", ADDR_IRQ_MASK, 16'h0001, 1, 1'b0);
  endtask

  task automatic probe_cut_keeps_overrun(int cut_bit);
    probe_begin($sformatf("3, OVERRUN pending, frame cut after bit %0d", cut_bit - 1));
    probe_read("ID", ADDR_ID, 16'hD526, 1, 1'b0);
    pclk_stop();
    probe_write("write with PCLK stopped", ADDR_EDGE_GAIN, 16'h0012, 1, 1'b0);
    pclk_start();
    spi_write_cut(ADDR_IRQ_MASK, 16'h03FF, cut_bit);
    probe_read("read after the cut frame", ADDR_ID, 16'hD526, 1, 1'b1);
    probe_read("frame after OVERRUN was shown", ADDR_EDGE_GAIN, 16'h0000, 1, 1'b0);
    probe_read("IRQ_MASK after the cut frame", ADDR_IRQ_MASK, 16'h0000, 1, 1'b0);
  endtask

  task automatic probe_issued_after_cut();
    probe_begin("write and read right after a frame cut after bit 0, PCLK running");
    probe_long_line();
    spi_write_cut(ADDR_IRQ_MASK, 16'h03FF, 1);
    probe_timed_write("write right after the cut frame", 1, 1'b0, 1'b1);
    probe_read("IRQ_MASK", ADDR_IRQ_MASK, STATUS_LONG_LINE, -1, 1'b0);
    spi_write_cut(ADDR_IRQ_MASK, 16'h03FF, 1);
    probe_read("read right after the cut frame", ADDR_ID, 16'hD526, 1, 1'b0);
    probe_read("IRQ_MASK after the second cut frame", ADDR_IRQ_MASK, STATUS_LONG_LINE, 1, 1'b0);
  endtask

  task automatic probe_issued_after_restart();
    probe_begin("first write and read after PCLK restarts");
    probe_long_line();
    pclk_stop();
    probe_write("write with PCLK stopped", ADDR_EDGE_GAIN, 16'h0011, 1, 1'b0);
    pclk_start();
    probe_timed_write("first write after the restart", 1, 1'b1, 1'b1);
    probe_read("next frame", ADDR_IRQ_MASK, STATUS_LONG_LINE, -1, 1'b0);
    probe_read("EDGE_GAIN", ADDR_EDGE_GAIN, 16'h0000, 1, 1'b0);
    pclk_stop();
    probe_write("second write with PCLK stopped", ADDR_EDGE_GAIN, 16'h0022, 1, 1'b0);
    pclk_start();
    probe_read("first read after the restart", ADDR_ID, 16'hD526, 1, 1'b1);
    probe_read("EDGE_GAIN after the second drop", ADDR_EDGE_GAIN, 16'h0000, 1, 1'b0);
  endtask

  // The frame before leaves its probe unreturned, so no probe goes at bit 0.
  // The old echo returns at the third PCLK edge and is seen at the third SCLK
  // edge after it, start_bit + 3, where the frame sends its probe, which is
  // seen back at start_bit + 6. The write is issued if that is bit 31 or
  // earlier.
  task automatic probe_pclk_starts_in_frame(int start_bit);
    bit issued = start_bit + 6 <= 31;
    probe_begin($sformatf("PCLK starts after bit %0d of a frame that began with it stopped", start_bit));
    probe_long_line();
    pclk_stop();
    probe_write("write with PCLK stopped", ADDR_EDGE_GAIN, 16'h0011, 1, 1'b0);
    probe_timed_write("write whose PCLK starts in the frame", 1, 1'b1, issued, start_bit);
    wait_cycles(20);
    probe_read("next frame", ADDR_IRQ_MASK, issued ? STATUS_LONG_LINE : 16'h0000, issued ? -1 : 1, !issued);
    probe_read("EDGE_GAIN", ADDR_EDGE_GAIN, 16'h0000, 1, 1'b0);
  endtask

  task automatic test_probe();
    probe_stopped_pair("2a", 1'b0);
    probe_stopped_pair("2b", 1'b1);
    probe_cut_keeps_overrun(1);
    probe_cut_keeps_overrun(2);
    probe_issued_after_cut();
    probe_issued_after_restart();
    probe_pclk_starts_in_frame(8);
    probe_pclk_starts_in_frame(25);
    probe_pclk_starts_in_frame(26);
  endtask

  // ---------------------------------------------------------------------------
  // BIST_START at the end of a running BIST

  // Frame aimed so that its request lands at the given PCLK edge, with the
  // SCLK slots moved by whole PCLK periods as needed
  task automatic spi_aimed(input bit write, input bit [9:0] address, input bit [15:0] data,
                           input longint land, output bit [15:0] read_data);
    int issue_bit = write ? 31 : 15;
    forever begin
      longint earliest = -1;
      for (int k = 0; k * period_ns < SCLK_HALF_NS; k++) begin
        longint predicted;
        sclk_phase_ns = SCLK_PHASE_NS + k * period_ns;
        predicted = predict_issue(issue_bit) + 3;
        if (predicted == land) begin
          if (write)
            spi_write(address, data);
          else
            spi_read(address, read_data);
          sclk_phase_ns = SCLK_PHASE_NS;
          if (spi_issue_edge + 3 != land)
            fail($sformatf("%s aimed at edge %0d landed at %0d", write ? "write" : "read", land, spi_issue_edge + 3));
          return;
        end
        if (earliest < 0 || predicted < earliest)
          earliest = predicted;
      end
      sclk_phase_ns = SCLK_PHASE_NS;
      if (earliest > land) begin
        fail($sformatf("no frame can land at edge %0d any more", land));
        return;
      end
      @(negedge pclk);
    end
  endtask

  // BIST_START over the SPI, with its landing edge s
  task automatic bist_start_write(output longint start);
    fork
      spi_write(ADDR_CONTROL, 16'h0002);
      begin
        @spi_frame_start;
        start = spi_predicted_issue + 3;
      end
    join
  endtask

  // With IRQ_MASK = BIST_BUSY, irq follows BIST_BUSY one cycle later: from
  // cycle s + 3 to s + 10256 for a BIST started at edge s. A second
  // BIST_START lands at s + write_offset (0 for the frame right after the
  // first), a STATUS read at s + read_offset (-1 for none), and the small
  // page is streamed with its first row sampled at s + 10257.
  task automatic bist_end_case(int write_offset, int read_offset);
    longint    start;
    longint    expected[$];
    bit [15:0] data;
    string     what;

    what = $sformatf("second start at s + %0d", write_offset);
    if (write_offset == 0)
      what = "second start in the next frame";
    if (write_offset < 0)
      what = "no second start";
    if (read_offset >= 0)
      what = $sformatf("%s, STATUS read at s + %0d", what, read_offset);
    $display("case %s", what);

    clear_status();
    build_case_stream();
    irq_watch_start();
    bist_start_write(start);
    stream_start(start + BIST_LENGTH + 1, 1'b1);

    if (write_offset == 0) begin
      spi_write(ADDR_CONTROL, 16'h0002);
      $display("second start lands at s + %0d", spi_issue_edge + 3 - start);
    end
    else if (write_offset > 0)
      spi_aimed(1'b1, ADDR_CONTROL, 16'h0002, start + write_offset, data);
    if (read_offset >= 0) begin
      spi_aimed(1'b0, ADDR_STATUS, 16'h0000, start + read_offset, data);
      check_value($sformatf("%s: BIST_BUSY", what), data & STATUS_BIST_BUSY,
                  (read_offset <= BIST_LENGTH - 1) ? STATUS_BIST_BUSY : 16'h0000);
    end

    stream_wait();
    expected = '{start + 3, start + BIST_LENGTH + 1};
    irq_expect_changes(what, expected, start);
    expect_read(ADDR_STATUS, STATUS_BIST_DONE | STATUS_FLUSH_DONE, 16'hFFFE);

    // BIST_DONE once: nothing sets it again by the end a second BIST would have
    if (write_offset >= 0) begin
      clear_status();
      irq_watch_start();
      wait (edge_count >= start + 2 * BIST_LENGTH + 4);
      expected.delete();
      irq_expect_changes({what, ", after the first BIST"}, expected, start);
      expect_read(ADDR_STATUS, 16'h0000, 16'hFFFE);
    end
  endtask

  // A start landing at s + 10256 finds the BIST ended and starts a new one
  task automatic bist_restart_case();
    longint    start;
    longint    expected[$];
    bit [15:0] data;

    $display("case second start at s + %0d", BIST_LENGTH);
    clear_status();
    irq_watch_start();
    bist_start_write(start);
    spi_aimed(1'b1, ADDR_CONTROL, 16'h0002, start + BIST_LENGTH, data);
    wait (edge_count >= start + BIST_LENGTH + 100);
    expect_read(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_BUSY, 16'hFFFE);
    clear_status();
    wait (edge_count >= start + 2 * BIST_LENGTH + 4);
    expected = '{start + 3, start + BIST_LENGTH + 1, start + BIST_LENGTH + 3, start + 2 * BIST_LENGTH + 1};
    irq_expect_changes("second start at s + 10256", expected, start);
    expect_read(ADDR_STATUS, STATUS_BIST_DONE, 16'hFFFE);
    expect_read(ADDR_BIST_RESULT, 16'h0000);
  endtask

  task automatic test_bist_end();
    if (!load_case("small"))
      return;
    program_case();
    spi_write(ADDR_IRQ_MASK, STATUS_BIST_BUSY);
    bist_end_case(BIST_LENGTH - 1, -1);
    bist_end_case(BIST_LENGTH - 2, -1);
    bist_end_case(0, BIST_LENGTH - 1);
    bist_end_case(-1, BIST_LENGTH);
    bist_restart_case();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  string test_name;
  real   watchdog_us;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;

    case (test_name)
      "workload": watchdog_us = 20000.0;
      "bist":     watchdog_us = 5000.0;
      "shortpages": watchdog_us = 10000.0;
      default:    watchdog_us = 5000.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still busy after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    // Power-on reset. rst_n starts high for a few cycles, so that the
    // synchronized reset is high before it falls: flops on gated clocks that
    // stay off see only that edge, and the simulator starts every net at 0.
    wait_cycles(4);
    chip_reset_assert();
    wait_cycles(8);
    chip_reset_release();
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "screens":  begin
        test_screens();
        run_case_file("kernels");
      end
      "lines":    run_case_file("lines");
      "pages":    begin
        run_case_file("pages");
        run_case_file("flushes");
      end
      "errors":   run_case_file("errors");
      "spi":      test_spi();
      "resets":   test_resets();
      "bist": begin
        test_bist();
        restart_chip();
        test_bist_end();
      end
      "coef":     test_coef();
      "queue":    test_queue();
      "shortpages": begin
        test_short_pages();
        restart_chip();
        test_page_active();
      end
      "probe":    test_probe();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(4);
    finish_run();
  end

endmodule
