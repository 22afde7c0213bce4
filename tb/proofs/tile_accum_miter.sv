module miter_top (
  input logic               clk,
  input logic               rst_n,
  input logic               soft_request,
  input logic               bist_start,
  input logic               slot_start,
  input logic [13:0]        slot_y,
  input logic               win_valid,
  input logic               win_first,
  input logic               win_last,
  input logic [143:0]       u_sums,
  input logic [2:0][63:0]   other_word
);
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // BIST controller and the soft reset register, which follows bist_busy as
  // in the register block
  logic        soft_reset;
  logic        bist_busy;
  logic        bist_done;
  logic [12:0] bist_result;
  logic        bist_mode;
  logic        bist_req;
  logic        bist_we;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;

  dsr_mbist u_mbist (.clk(clk), .rst_n(rst_n), .bist_start(bist_start), .bist_fail('0), .bist_busy(bist_busy),
    .bist_done(bist_done), .bist_result(bist_result), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= soft_request | bist_busy;
    end
  end

  // probe address of the SRAM models, fixed but free
  logic [8:0] probe;
  always_ff @(posedge clk) probe <= probe;

  // window rows, as the window forms them
  logic        in_row;
  logic [12:0] in_count;
  logic [12:0] column_now;

  assign column_now = win_first ? 13'd0 : in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_row   <= 1'b0;
      in_count <= '0;
    end else if (soft_reset) begin
      in_row   <= 1'b0;
      in_count <= '0;
    end else begin
      in_row <= win_valid && !win_last;
      if (win_valid) in_count <= column_now + 13'd1;
    end
  end

  always_comb begin
    if (win_first || win_last) assume (win_valid);
    if (in_row) assume (win_valid && !win_first);
    if (win_valid && !in_row) assume (win_first);
    if (win_last) assume (column_now >= 13'd63);
  end

  // analyzer, shared by both sides; only its control reaches the accumulators
  logic         fetch;
  logic [8:0]   fetch_tile;
  logic         u_valid;
  logic [8:0]   u_tile;
  logic         u_row_first;
  logic         u_row_last;
  logic         u_row_odd;
  logic [143:0] analyzer_sums;

  dsr_analyzer u_an (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .slot_start(slot_start), .slot_y(slot_y),
    .win_valid(win_valid), .win_first(win_first), .win_last(win_last), .win_pix('0), .fetch(fetch), .fetch_tile(fetch_tile),
    .u_valid(u_valid), .u_tile(u_tile), .u_row_first(u_row_first), .u_row_last(u_row_last), .u_row_odd(u_row_odd),
    .u_sums(analyzer_sums));

  // columns of the analyzer's first three stages
  logic [12:0] column_1, column_2, column_3;

  always_ff @(posedge clk) begin
    column_1 <= column_now;
    column_2 <= column_1;
    column_3 <= column_2;
  end

  always_comb begin
    if (rst_n) begin
      if (in_row) assert (u_an.valid1 && !u_an.last1 && in_count == column_1 + 13'd1);
      if (u_an.valid1 && !u_an.last1) assert (in_row);
      if (u_an.valid1 && !u_an.first1) assert (u_an.valid2 && !u_an.last2 && column_1 == column_2 + 13'd1);
      if (u_an.valid2 && !u_an.first2) assert (u_an.valid3 && !u_an.last3 && column_2 == column_3 + 13'd1);
      if (u_an.valid1 && u_an.first1) assert (column_1 == '0);
      if (u_an.valid2 && u_an.first2) assert (column_2 == '0);
      if (u_an.valid3 && u_an.first3) assert (column_3 == '0);
      if (u_an.valid1 && u_an.last1) assert (column_1 >= 13'd63);
      if (u_an.valid2 && u_an.last2) assert (column_2 >= 13'd63);
      if (u_an.valid3 && u_an.last3) assert (column_3 >= 13'd63);
      if (u_an.valid3) assert (u_an.column_next == column_3);
    end
  end

  // A tile is live once its u values have come since the last reset. The
  // analyzer reads only live tiles, because every page starts with its row 0
  // over all of its tiles.
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (soft_reset) begin
      live <= 1'b0;
    end else if (u_valid && u_tile == probe) begin
      live <= 1'b1;
    end
  end

  always_comb if (fetch && fetch_tile == probe) assume (live);

  // both sides
  logic         tile_done_a, tile_done_b;
  logic [8:0]   tile_done_index_a, tile_done_index_b;
  logic         tile_done_odd_a, tile_done_odd_b;
  logic [191:0] tile_sums_a, tile_sums_b;
  logic         req_a [3], req_b [3];
  logic         we_a [3], we_b [3];
  logic [8:0]   addr_a [3], addr_b [3];
  logic [63:0]  wdata_a [3], wdata_b [3];
  logic [63:0]  rdata_a [3], rdata_b [3];
  logic         bist_fail_a [3], bist_fail_b [3];

  dsr_tile_accum u_a (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .fetch(fetch), .fetch_tile(fetch_tile),
    .u_valid(u_valid), .u_tile(u_tile), .u_row_first(u_row_first), .u_row_last(u_row_last), .u_row_odd(u_row_odd),
    .u_sums(u_sums),
    .ts0_req(req_a[0]), .ts0_we(we_a[0]), .ts0_addr(addr_a[0]), .ts0_wdata(wdata_a[0]), .ts0_rdata(rdata_a[0]),
    .ts1_req(req_a[1]), .ts1_we(we_a[1]), .ts1_addr(addr_a[1]), .ts1_wdata(wdata_a[1]), .ts1_rdata(rdata_a[1]),
    .ts2_req(req_a[2]), .ts2_we(we_a[2]), .ts2_addr(addr_a[2]), .ts2_wdata(wdata_a[2]), .ts2_rdata(rdata_a[2]),
    .tile_done(tile_done_a), .tile_done_index(tile_done_index_a), .tile_done_odd(tile_done_odd_a), .tile_sums(tile_sums_a));
  dsr_tile_accum_mutant u_b (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .fetch(fetch), .fetch_tile(fetch_tile),
    .u_valid(u_valid), .u_tile(u_tile), .u_row_first(u_row_first), .u_row_last(u_row_last), .u_row_odd(u_row_odd),
    .u_sums(u_sums),
    .ts0_req(req_b[0]), .ts0_we(we_b[0]), .ts0_addr(addr_b[0]), .ts0_wdata(wdata_b[0]), .ts0_rdata(rdata_b[0]),
    .ts1_req(req_b[1]), .ts1_we(we_b[1]), .ts1_addr(addr_b[1]), .ts1_wdata(wdata_b[1]), .ts1_rdata(rdata_b[1]),
    .ts2_req(req_b[2]), .ts2_we(we_b[2]), .ts2_addr(addr_b[2]), .ts2_wdata(wdata_b[2]), .ts2_rdata(rdata_b[2]),
    .tile_done(tile_done_b), .tile_done_index(tile_done_index_b), .tile_done_odd(tile_done_odd_b), .tile_sums(tile_sums_b));

  // SRAMs out of shift mode
  dsr_sram_512x64_0 u_ts0_a (.clk(clk), .rst_n(rst_n), .shift_mode(1'b0), .req(req_a[0]), .we(we_a[0]), .addr(addr_a[0]),
    .wdata(wdata_a[0]), .rdata(rdata_a[0]), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(bist_fail_a[0]));
  dsr_sram_512x64_1 u_ts1_a (.clk(clk), .rst_n(rst_n), .shift_mode(1'b0), .req(req_a[1]), .we(we_a[1]), .addr(addr_a[1]),
    .wdata(wdata_a[1]), .rdata(rdata_a[1]), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(bist_fail_a[1]));
  dsr_sram_512x64_2 u_ts2_a (.clk(clk), .rst_n(rst_n), .shift_mode(1'b0), .req(req_a[2]), .we(we_a[2]), .addr(addr_a[2]),
    .wdata(wdata_a[2]), .rdata(rdata_a[2]), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(bist_fail_a[2]));
  dsr_sram_512x64_0 u_ts0_b (.clk(clk), .rst_n(rst_n), .shift_mode(1'b0), .req(req_b[0]), .we(we_b[0]), .addr(addr_b[0]),
    .wdata(wdata_b[0]), .rdata(rdata_b[0]), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(bist_fail_b[0]));
  dsr_sram_512x64_1 u_ts1_b (.clk(clk), .rst_n(rst_n), .shift_mode(1'b0), .req(req_b[1]), .we(we_b[1]), .addr(addr_b[1]),
    .wdata(wdata_b[1]), .rdata(rdata_b[1]), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(bist_fail_b[1]));
  dsr_sram_512x64_2 u_ts2_b (.clk(clk), .rst_n(rst_n), .shift_mode(1'b0), .req(req_b[2]), .we(we_b[2]), .addr(addr_b[2]),
    .wdata(wdata_b[2]), .rdata(rdata_b[2]), .bist_mode(bist_mode), .bist_req(bist_req), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_check(bist_check), .bist_clear(bist_clear), .bist_fail(bist_fail_b[2]));

  // outputs to the classifier, which takes the sums only with tile_done
  always_comb begin
    assert (tile_done_a == tile_done_b);
    if (tile_done_a) begin
      assert (tile_done_index_a == tile_done_index_b);
      assert (tile_done_odd_a == tile_done_odd_b);
      assert (tile_sums_a == tile_sums_b);
    end
    for (int k = 0; k < 3; k++) assert (bist_fail_a[k] == bist_fail_b[k]);
  end

  // Ghost state. seen is set by the first u values ever, after which both
  // result registers agree. issued_a and issued_b tell that the side has put
  // the write of its result register on the port since the last u values.
  // same_dout is set by the first read.
  logic seen;
  logic issued_a, issued_b;
  logic same_dout, same_rdata;
  logic request_a, request_b;

  assign request_a = u_a.write_pending && !fetch;
  assign request_b = u_b.write_pending && !fetch;

  logic clocked;
  logic same_word;
  logic macro_read;

  assign macro_read = u_ts0_a.u_macro.enable && u_ts0_a.u_macro.read;

  assign same_word = u_ts0_a.u_macro.word == u_ts0_b.u_macro.word && u_ts1_a.u_macro.word == u_ts1_b.u_macro.word
                  && u_ts2_a.u_macro.word == u_ts2_b.u_macro.word;

  initial begin
    clocked    = 1'b0;
    seen       = 1'b0;
    same_dout  = 1'b0;
    same_rdata = 1'b0;
  end

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    if (u_valid) seen <= 1'b1;
    if (macro_read) same_dout <= (u_ts0_a.u_macro.address != probe) || same_word;
    same_rdata <= same_dout;
  end

  logic owed_a, owed_b;
  logic fetch_before;

  always_ff @(posedge clk) fetch_before <= fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_a <= 1'b0;
      owed_b <= 1'b0;
    end else if (soft_reset) begin
      owed_a <= 1'b0;
      owed_b <= 1'b0;
    end else if (u_valid) begin
      owed_a <= 1'b1;
      owed_b <= 1'b1;
    end else begin
      owed_a <= owed_a && !request_a;
      owed_b <= owed_b && !request_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_a <= 1'b0;
      issued_b <= 1'b0;
    end else if (u_valid || soft_reset) begin
      issued_a <= 1'b0;
      issued_b <= 1'b0;
    end else begin
      issued_a <= issued_a || request_a;
      issued_b <= issued_b || request_b;
    end
  end

  // the word each side will hold at the probe once its writes have landed
  logic [63:0] pending_a [3], pending_b [3];
  logic [63:0] logical_a [3], logical_b [3];

  always_comb begin
    pending_a[0] = (u_ts0_a.wen_q && u_ts0_a.addr_q == probe) ? u_ts0_a.wdata_q : u_ts0_a.u_macro.word;
    pending_a[1] = (u_ts1_a.wen_q && u_ts1_a.addr_q == probe) ? u_ts1_a.wdata_q : u_ts1_a.u_macro.word;
    pending_a[2] = (u_ts2_a.wen_q && u_ts2_a.addr_q == probe) ? u_ts2_a.wdata_q : u_ts2_a.u_macro.word;
    pending_b[0] = (u_ts0_b.wen_q && u_ts0_b.addr_q == probe) ? u_ts0_b.wdata_q : u_ts0_b.u_macro.word;
    pending_b[1] = (u_ts1_b.wen_q && u_ts1_b.addr_q == probe) ? u_ts1_b.wdata_q : u_ts1_b.u_macro.word;
    pending_b[2] = (u_ts2_b.wen_q && u_ts2_b.addr_q == probe) ? u_ts2_b.wdata_q : u_ts2_b.u_macro.word;
    for (int k = 0; k < 3; k++) begin
      logical_a[k] = (seen && u_a.result_tile == probe) ? tile_sums_a[64*k +: 64] : pending_a[k];
      logical_b[k] = (seen && u_b.result_tile == probe) ? tile_sums_b[64*k +: 64] : pending_b[k];
    end
  end

  always_comb begin
    assert (u_a.tile_done == u_b.tile_done);
    if (seen) begin
      assert (u_a.result_tile == u_b.result_tile);
      assert (tile_sums_a == tile_sums_b);
      assert (tile_done_odd_a == tile_done_odd_b);
    end
    if (live) for (int k = 0; k < 3; k++) assert (logical_a[k] == logical_b[k]);
    if (issued_a && u_a.result_tile == probe) for (int k = 0; k < 3; k++) assert (pending_a[k] == tile_sums_a[64*k +: 64]);
    if (issued_b && u_b.result_tile == probe) for (int k = 0; k < 3; k++) assert (pending_b[k] == tile_sums_b[64*k +: 64]);
    if (live && u_valid && u_a.result_tile == probe) assert ((issued_a || request_a) && (issued_b || request_b));
    if (live) assert (seen);
    if (rst_n && owed_a) assert (u_a.write_pending);
    if (rst_n && owed_b) assert (u_b.write_pending || fetch_before);
    if (rst_n && live && u_a.result_tile == probe) assert ((owed_a || issued_a) && (owed_b || issued_b));
  end

  // read path, in step on both sides
  always_comb begin
    assert (u_ts1_a.men_q == u_ts0_a.men_q && u_ts2_a.men_q == u_ts0_a.men_q);
    assert (u_ts1_a.wen_q == u_ts0_a.wen_q && u_ts2_a.wen_q == u_ts0_a.wen_q);
    assert (u_ts1_a.ren_q == u_ts0_a.ren_q && u_ts2_a.ren_q == u_ts0_a.ren_q);
    if (clocked) assert (u_ts1_a.addr_q == u_ts0_a.addr_q && u_ts2_a.addr_q == u_ts0_a.addr_q);
    assert (u_ts1_b.men_q == u_ts0_b.men_q && u_ts2_b.men_q == u_ts0_b.men_q);
    assert (u_ts1_b.wen_q == u_ts0_b.wen_q && u_ts2_b.wen_q == u_ts0_b.wen_q);
    assert (u_ts1_b.ren_q == u_ts0_b.ren_q && u_ts2_b.ren_q == u_ts0_b.ren_q);
    if (clocked) assert (u_ts1_b.addr_q == u_ts0_b.addr_q && u_ts2_b.addr_q == u_ts0_b.addr_q);
    if (same_dout) begin
      assert (u_ts0_a.dout == u_ts0_b.dout);
      assert (u_ts1_a.dout == u_ts1_b.dout);
      assert (u_ts2_a.dout == u_ts2_b.dout);
    end
    if (same_rdata) for (int k = 0; k < 3; k++) assert (rdata_a[k] == rdata_b[k]);
    assert ((u_ts0_a.men_q && u_ts0_a.ren_q) == (u_ts0_b.men_q && u_ts0_b.ren_q));
    if (u_ts0_a.ren_q && u_ts0_a.men_q) assert (u_ts0_a.addr_q == u_ts0_b.addr_q);
    assert (macro_read == (u_ts0_b.u_macro.enable && u_ts0_b.u_macro.read));
    if (macro_read) assert (u_ts0_a.u_macro.address == u_ts0_b.u_macro.address);
    assert (!(u_ts0_a.u_macro.enable && u_ts0_a.u_macro.read && u_ts0_a.u_macro.write));
    assert (!(u_ts0_b.u_macro.enable && u_ts0_b.u_macro.read && u_ts0_b.u_macro.write));
    if (rst_n && u_an.tile_end5 && !u_an.tags5[0]) begin
      assert (u_ts0_a.men_q && u_ts0_a.ren_q && u_ts0_a.addr_q == u_an.tile5);
      if (u_an.tile5 == probe) assert (live && same_word);
    end
    if (rst_n && u_an.tile_end6 && !u_an.tags6[0]) assert (same_dout);
    if (macro_read && !u_ts0_a.u_macro.write && u_ts0_a.bist_en_q) assert (u_ts0_a.u_macro.address != probe || bist_wrote);
    if (rst_n && u_valid && !u_row_first) assert (same_rdata);
  end

  // BIST. The controller's phases, the BIST pins of every wrapper in step,
  // the functional side quiet from the third settle cycle to the end, and
  // the probe word the same on both sides once the run has written it.
  logic busy_before;
  logic mode_before;
  logic bist_wrote;
  logic quiet;
  logic silent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
      mode_before <= 1'b0;
      bist_wrote  <= 1'b0;
    end else begin
      busy_before <= bist_busy;
      mode_before <= bist_mode;
      if (u_mbist.phase == 3'd0 && bist_start) begin
        bist_wrote <= 1'b0;
      end else if (u_ts0_a.bist_en_q && u_ts0_a.bist_men_q && u_ts0_a.bist_wen_q && u_ts0_a.bist_addr_q == probe) begin
        bist_wrote <= 1'b1;
      end
    end
  end

  assign quiet  = (u_mbist.phase == 3'd1 && u_mbist.timer >= 3'd2) || (u_mbist.phase >= 3'd2 && u_mbist.phase <= 3'd5);
  assign silent = (u_mbist.phase == 3'd1 && u_mbist.timer >= 3'd3) || (u_mbist.phase >= 3'd2 && u_mbist.phase <= 3'd5);

  always_comb begin
    if (rst_n) begin
      assert (u_mbist.phase <= 3'd5);
      assert (bist_busy == (u_mbist.phase != 3'd0));
      assert (bist_mode == (u_mbist.phase >= 3'd2 && u_mbist.phase <= 3'd4));
      if (u_mbist.phase == 3'd1) assert (u_mbist.timer <= 3'd7);
      if (u_mbist.phase == 3'd2 || u_mbist.phase >= 3'd4) assert (u_mbist.timer <= 3'd1);
      if (u_mbist.phase == 3'd3) assert (u_mbist.element <= 3'd5);
      if (u_mbist.phase != 3'd0 && !(u_mbist.phase == 3'd1 && u_mbist.timer == 3'd0)) assert (busy_before);
      if (busy_before) assert (soft_reset);
      if (quiet) assert (!u_a.write_pending && !u_b.write_pending && !u_an.tile_end4 && !live);
      if (silent) begin
        assert (!u_ts0_a.men_q && !u_ts1_a.men_q && !u_ts2_a.men_q);
        assert (!u_ts0_b.men_q && !u_ts1_b.men_q && !u_ts2_b.men_q);
      end
      if (u_mbist.phase == 3'd3 && u_mbist.element == 3'd0 && u_mbist.bist_addr >= 10'(probe) + 10'd2) assert (bist_wrote);
      if (u_mbist.phase == 3'd3 && u_mbist.element == 3'd0 && u_mbist.bist_addr == 10'(probe) + 10'd1) begin
        assert (bist_wrote || (u_ts0_a.bist_men_q && u_ts0_a.bist_wen_q && u_ts0_a.bist_addr_q == probe));
      end
      if (u_mbist.phase == 3'd3 && u_mbist.element != 3'd0) assert (bist_wrote);
      if (u_mbist.phase >= 3'd4 && u_mbist.phase <= 3'd5) assert (bist_wrote);
      if (bist_wrote && u_mbist.phase != 3'd0) assert (same_word);
    end
    assert (u_ts0_a.bist_en_q == mode_before);
    assert (u_ts1_a.bist_en_q == mode_before && u_ts2_a.bist_en_q == mode_before);
    assert (u_ts0_b.bist_en_q == mode_before && u_ts1_b.bist_en_q == mode_before && u_ts2_b.bist_en_q == mode_before);
    assert (u_ts1_a.bist_men_q == u_ts0_a.bist_men_q && u_ts2_a.bist_men_q == u_ts0_a.bist_men_q);
    assert (u_ts0_b.bist_men_q == u_ts0_a.bist_men_q && u_ts1_b.bist_men_q == u_ts0_a.bist_men_q && u_ts2_b.bist_men_q == u_ts0_a.bist_men_q);
    assert (u_ts1_a.bist_wen_q == u_ts0_a.bist_wen_q && u_ts2_a.bist_wen_q == u_ts0_a.bist_wen_q);
    assert (u_ts0_b.bist_wen_q == u_ts0_a.bist_wen_q && u_ts1_b.bist_wen_q == u_ts0_a.bist_wen_q && u_ts2_b.bist_wen_q == u_ts0_a.bist_wen_q);
    assert (u_ts1_a.bist_ren_q == u_ts0_a.bist_ren_q && u_ts2_a.bist_ren_q == u_ts0_a.bist_ren_q);
    assert (u_ts0_b.bist_ren_q == u_ts0_a.bist_ren_q && u_ts1_b.bist_ren_q == u_ts0_a.bist_ren_q && u_ts2_b.bist_ren_q == u_ts0_a.bist_ren_q);
    assert (u_ts0_b.check_pipe == u_ts0_a.check_pipe && u_ts1_a.check_pipe == u_ts0_a.check_pipe);
    assert (u_ts1_b.check_pipe == u_ts0_a.check_pipe && u_ts2_a.check_pipe == u_ts0_a.check_pipe && u_ts2_b.check_pipe == u_ts0_a.check_pipe);
    if (clocked) begin
      assert (u_ts1_a.bist_addr_q == u_ts0_a.bist_addr_q && u_ts2_a.bist_addr_q == u_ts0_a.bist_addr_q);
      assert (u_ts0_b.bist_addr_q == u_ts0_a.bist_addr_q && u_ts1_b.bist_addr_q == u_ts0_a.bist_addr_q && u_ts2_b.bist_addr_q == u_ts0_a.bist_addr_q);
      assert (u_ts0_b.bist_data_q == u_ts0_a.bist_data_q && u_ts1_a.bist_data_q == u_ts0_a.bist_data_q);
      assert (u_ts1_b.bist_data_q == u_ts0_a.bist_data_q && u_ts2_a.bist_data_q == u_ts0_a.bist_data_q && u_ts2_b.bist_data_q == u_ts0_a.bist_data_q);
    end
    for (int k = 0; k < 3; k++) begin
      if (u_ts0_a.check_pipe[k]) begin
        assert (u_ts0_a.expect_pipe[k] == u_ts0_b.expect_pipe[k] && u_ts1_a.expect_pipe[k] == u_ts1_b.expect_pipe[k]);
        assert (u_ts2_a.expect_pipe[k] == u_ts2_b.expect_pipe[k]);
      end
    end
    if (u_ts0_a.check_pipe[0]) assert (u_ts0_a.bist_en_q && u_ts0_a.bist_men_q && u_ts0_a.bist_ren_q);
    if (u_ts0_a.check_pipe[1]) assert (same_dout);
    if (u_ts0_a.check_pipe[2]) assert (same_rdata);
  end

`ifdef COVER
  // reachability of a BIST write of the probe and of a read of a live probe tile
`ifdef COVER_BAD
  always_comb assume (!bist_start && !u_valid);
`endif
  always_comb begin
    cover (rst_n && bist_wrote && u_mbist.phase == 3'd3);
    cover (rst_n && u_valid && !u_row_first && live && u_tile == probe);
  end
`endif

endmodule
