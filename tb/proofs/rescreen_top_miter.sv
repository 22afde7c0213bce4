module miter_top (
  input logic         clk,
  input logic         rst_n,
  input logic         soft_reset,
  input logic         win_valid,
  input logic         win_first,
  input logic         win_last,
  input logic         win_top,
  input logic [7:0]   filt_pix,
  input logic         edge_tag,
  input logic [6:0]   edge_offset,
  input logic [127:0] er_rdata
);
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // window rows, as the window forms them
  logic       in_row;
  logic [6:0] in_count;
  logic [6:0] column_now;

  assign column_now = win_first ? 7'd0 : in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_row   <= 1'b0;
      in_count <= '0;
    end else if (soft_reset) begin
      in_row   <= 1'b0;
      in_count <= '0;
    end else begin
      in_row <= win_valid && !win_last;
      if (win_valid) in_count <= (column_now == '1) ? column_now : column_now + 7'd1;
    end
  end

  always_comb begin
    if (win_first || win_last || win_top) assume (win_valid);
    if (in_row) assume (win_valid && !win_first);
    if (win_valid && !in_row) assume (win_first);
    if (win_last) assume (column_now >= 7'd63);
  end

  logic [1:0]   out_level_a, out_level_b;
  logic         out_tag_a, out_tag_b;
  logic         out_valid_a, out_valid_b;
  logic         out_lsync_a, out_lsync_b;
  logic         out_psync_a, out_psync_b;
  logic         er_req_a, er_req_b;
  logic         er_we_a, er_we_b;
  logic [9:0]   er_addr_a, er_addr_b;
  logic [127:0] er_wdata_a, er_wdata_b;
  logic [1:0]   vout_pix_a, vout_pix_b;
  logic         vout_tag_a, vout_tag_b;
  logic         vout_valid_a, vout_valid_b;
  logic         vout_lsync_a, vout_lsync_b;
  logic         vout_psync_a, vout_psync_b;

  dsr_rescreen u_a (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .win_valid(win_valid), .win_first(win_first),
    .win_last(win_last), .win_top(win_top), .filt_pix(filt_pix), .edge_tag(edge_tag), .edge_offset(edge_offset),
    .er_req(er_req_a), .er_we(er_we_a), .er_addr(er_addr_a), .er_wdata(er_wdata_a), .er_rdata(er_rdata),
    .out_level(out_level_a), .out_tag(out_tag_a), .out_valid(out_valid_a), .out_lsync(out_lsync_a), .out_psync(out_psync_a));
  dsr_rescreen_mutant u_b (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .win_valid(win_valid), .win_first(win_first),
    .win_last(win_last), .win_top(win_top), .filt_pix(filt_pix), .edge_tag(edge_tag), .edge_offset(edge_offset),
    .er_req(er_req_b), .er_we(er_we_b), .er_addr(er_addr_b), .er_wdata(er_wdata_b), .er_rdata(er_rdata),
    .out_level(out_level_b), .out_tag(out_tag_b), .out_valid(out_valid_b), .out_lsync(out_lsync_b), .out_psync(out_psync_b));

  dsr_video_out u_out_a (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .out_level(out_level_a), .out_tag(out_tag_a),
    .out_valid(out_valid_a), .out_lsync(out_lsync_a), .out_psync(out_psync_a), .vout_pix(vout_pix_a), .vout_tag(vout_tag_a),
    .vout_valid(vout_valid_a), .vout_lsync(vout_lsync_a), .vout_psync(vout_psync_a));
  dsr_video_out u_out_b (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .out_level(out_level_b), .out_tag(out_tag_b),
    .out_valid(out_valid_b), .out_lsync(out_lsync_b), .out_psync(out_psync_b), .vout_pix(vout_pix_b), .vout_tag(vout_tag_b),
    .vout_valid(vout_valid_b), .vout_lsync(vout_lsync_b), .vout_psync(vout_psync_b));

  // pins and the error SRAM requests
  always_comb begin
    assert (vout_pix_a == vout_pix_b);
    assert (vout_tag_a == vout_tag_b);
    assert (vout_valid_a == vout_valid_b);
    assert (vout_lsync_a == vout_lsync_b);
    assert (vout_psync_a == vout_psync_b);
    assert (er_req_a == er_req_b);
    assert (er_we_a == er_we_b);
    if (er_req_a) assert (er_addr_a == er_addr_b);
    if (er_we_a) assert (er_wdata_a == er_wdata_b);
  end

  // Ghost state. clean is set once a first pixel has left stage 18 since the
  // chip reset. column_at follows the pixels down the stages, and chain_valid
  // and chain_clean follow the error delay line.
  logic       clean;
  logic [6:0] column_at [10:19];
  logic       chain_valid [15];
  logic       chain_clean [15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b0;
    end else if (!soft_reset && u_a.first_at[18]) begin
      clean <= 1'b1;
    end
  end

  initial begin
    for (int i = 0; i < 15; i++) begin
      chain_valid[i] = 1'b0;
      chain_clean[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    column_at[10] <= column_now;
    for (int c = 11; c <= 19; c++) column_at[c] <= column_at[c - 1];
    chain_valid[0] <= u_a.valid_at[19];
    chain_clean[0] <= clean;
    for (int i = 1; i < 15; i++) begin
      chain_valid[i] <= chain_valid[i - 1];
      chain_clean[i] <= chain_clean[i - 1];
    end
  end

  // rows in the stages
  for (genvar c = 10; c <= 19; c++) begin : g_stage
    always_comb begin
      if (rst_n) begin
        assert (u_a.valid_at[c] == u_b.valid_at[c]);
        assert (u_a.first_at[c] == u_b.first_at[c]);
        assert (u_a.last_at[c] == u_b.last_at[c]);
        if (u_a.first_at[c] || u_a.last_at[c] || u_a.top_at[c]) assert (u_a.valid_at[c]);
        if (u_a.first_at[c]) assert (column_at[c] == '0);
        if (u_a.last_at[c]) assert (column_at[c] >= 7'd63);
      end
    end
  end

  for (genvar c = 10; c < 19; c++) begin : g_behind
    always_comb begin
      if (rst_n && u_a.valid_at[c] && !u_a.first_at[c]) begin
        assert (u_a.valid_at[c + 1] && !u_a.last_at[c + 1]);
        assert (column_at[c] == ((column_at[c + 1] == '1) ? column_at[c + 1] : column_at[c + 1] + 7'd1));
      end
    end
  end

  for (genvar c = 11; c <= 19; c++) begin : g_ahead
    always_comb begin
      if (rst_n && u_a.valid_at[c] && !u_a.last_at[c]) begin
        assert (u_a.valid_at[c - 1] && !u_a.first_at[c - 1]);
        assert (column_at[c - 1] == ((column_at[c] == '1) ? column_at[c] : column_at[c] + 7'd1));
      end
    end
  end

  always_comb begin
    if (rst_n && u_a.valid_at[10] && !u_a.last_at[10]) begin
      assert (in_row);
      assert (in_count == ((column_at[10] == '1) ? column_at[10] : column_at[10] + 7'd1));
    end
    if (rst_n && in_row) assert (u_a.valid_at[10] && !u_a.last_at[10]);
  end

  // the stale top flag runs ahead of every pixel since the chip reset
  always_comb begin
    if (rst_n) begin
      assert (u_a.top_at[10] == u_b.top_at[10]);
      assert (u_a.top_at[11] == u_b.top_at[11]);
      if (u_a.top_at[12] != u_b.top_stale) begin
        assert (!clean);
        for (int d = 12; d <= 19; d++) assert (!u_a.valid_at[d]);
      end
    end
  end

  for (genvar c = 13; c <= 19; c++) begin : g_stale
    always_comb begin
      if (rst_n && u_a.top_at[c] != u_b.top_at[c]) begin
        assert (!clean);
        for (int d = c; d <= 19; d++) assert (!u_a.valid_at[d]);
      end
    end
  end

  // control registers
  always_comb begin
    if (rst_n) begin
      assert (u_a.read_phase == u_b.read_phase);
      assert (u_a.read_word == u_b.read_word);
      assert (u_a.since_first == u_b.since_first);
      assert (u_a.chain_row == u_b.chain_row);
      assert (u_a.chain_tap == u_b.chain_tap);
      assert (u_a.unpack_phase == u_b.unpack_phase);
      assert (u_a.write_phase == u_b.write_phase);
      assert (u_a.write_word == u_b.write_word);
      assert (u_a.tail_active == u_b.tail_active);
      assert (u_a.tail_phase == u_b.tail_phase);
      assert (u_a.tail_word == u_b.tail_word);
      assert (u_a.late_write == u_b.late_write);
      assert (u_a.late_word == u_b.late_word);
      assert (!u_a.chain_row);
      assert (u_a.since_first != 5'd0);
      assert (u_a.read_phase <= 4'd11 && u_a.unpack_phase <= 4'd11 && u_a.write_phase <= 4'd11);
      if (u_a.since_first != 5'd31) assert (u_a.valid_at[15] && column_at[15] == 7'(u_a.since_first));
      if (u_a.valid_at[19] && column_at[19] < 7'd12) assert (7'(u_a.write_phase) == column_at[19]);
      if (u_a.valid_at[19]) assert (clean);
      if (u_a.tail_active) assert (clean && u_a.tail_phase <= 4'd11);
    end
  end

  // data path, by stage
  always_comb begin
    if (rst_n && (clean || u_a.valid_at[16])) begin
      assert (u_a.above_right == u_b.above_right);
      assert (u_a.above == u_b.above);
      assert (u_a.above_left == u_b.above_left);
    end
    if (rst_n && (clean || u_a.valid_at[17])) begin
      assert (u_a.row_term == u_b.row_term);
      assert (u_a.level_base == u_b.level_base);
      assert (u_a.threshold_base == u_b.threshold_base);
      assert (u_a.tag_17 == u_b.tag_17);
    end
    if (rst_n && (clean || u_a.valid_at[18])) begin
      assert (u_a.candidate_bias == u_b.candidate_bias);
      assert (u_a.compare_bias == u_b.compare_bias);
      assert (u_a.tag_18 == u_b.tag_18);
    end
    if (rst_n && (clean || u_a.valid_at[19])) begin
      assert (u_a.error_reg == u_b.error_reg);
      assert (u_a.out_level == u_b.out_level);
      assert (u_a.out_tag == u_b.out_tag);
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_chain
    always_comb begin
      if (chain_valid[i]) assert (chain_clean[i]);
      if (chain_clean[i]) assert (u_a.error_chain[i] == u_b.error_chain[i]);
      if (rst_n && u_a.valid_at[19] && column_at[19] > 7'(i)) assert (chain_valid[i]);
      if (rst_n && u_a.tail_active) assert (chain_clean[i]);
      if (rst_n && u_a.late_write && i <= 11) assert (chain_clean[i]);
    end
  end

endmodule
