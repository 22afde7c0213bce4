module miter_top (
  input logic        clk,
  input logic        rst_n,
  input logic        soft_reset,
  input logic [7:0]  vin_data,
  input logic        vin_valid,
  input logic        vin_lsync,
  input logic        vin_psync,
  input logic [12:0] cfg_line_length,
  input logic [13:0] cfg_page_lines
);
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);
  logic  lb_rd_a;
  logic [9:0] lb_rd_addr_a;
  logic  lb_load_a;
  logic [2:0] lb_byte_a;
  logic [5:0] lb_we_a;
  logic [9:0] lb_wr_addr_a;
  logic [63:0] lb_wdata_a;
  logic [7:0] live_pix_a;
  logic [20:0] row_sel_a;
  logic  col_valid_a;
  logic  col_first_a;
  logic  col_last_a;
  logic  col_top_a;
  logic [1:0] col_left_a;
  logic [1:0] col_right_a;
  logic  slot_start_a;
  logic [13:0] slot_y_a;
  logic [12:0] slot_width_a;
  logic  page_active_a;
  logic  ev_long_line_a;
  logic  ev_short_line_a;
  logic  ev_pixel_gap_a;
  logic  ev_no_page_a;
  logic  ev_flush_conflict_a;
  logic  ev_flush_done_a;
  logic  lb_rd_b;
  logic [9:0] lb_rd_addr_b;
  logic  lb_load_b;
  logic [2:0] lb_byte_b;
  logic [5:0] lb_we_b;
  logic [9:0] lb_wr_addr_b;
  logic [63:0] lb_wdata_b;
  logic [7:0] live_pix_b;
  logic [20:0] row_sel_b;
  logic  col_valid_b;
  logic  col_first_b;
  logic  col_last_b;
  logic  col_top_b;
  logic [1:0] col_left_b;
  logic [1:0] col_right_b;
  logic  slot_start_b;
  logic [13:0] slot_y_b;
  logic [12:0] slot_width_b;
  logic  page_active_b;
  logic  ev_long_line_b;
  logic  ev_short_line_b;
  logic  ev_pixel_gap_b;
  logic  ev_no_page_b;
  logic  ev_flush_conflict_b;
  logic  ev_flush_done_b;
  dsr_video_in u_a (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .vin_data(vin_data), .vin_valid(vin_valid), .vin_lsync(vin_lsync), .vin_psync(vin_psync), .cfg_line_length(cfg_line_length), .cfg_page_lines(cfg_page_lines), .lb_rd(lb_rd_a), .lb_rd_addr(lb_rd_addr_a), .lb_load(lb_load_a), .lb_byte(lb_byte_a), .lb_we(lb_we_a), .lb_wr_addr(lb_wr_addr_a), .lb_wdata(lb_wdata_a), .live_pix(live_pix_a), .row_sel(row_sel_a), .col_valid(col_valid_a), .col_first(col_first_a), .col_last(col_last_a), .col_top(col_top_a), .col_left(col_left_a), .col_right(col_right_a), .slot_start(slot_start_a), .slot_y(slot_y_a), .slot_width(slot_width_a), .page_active(page_active_a), .ev_long_line(ev_long_line_a), .ev_short_line(ev_short_line_a), .ev_pixel_gap(ev_pixel_gap_a), .ev_no_page(ev_no_page_a), .ev_flush_conflict(ev_flush_conflict_a), .ev_flush_done(ev_flush_done_a));
  dsr_video_in_mutant u_b (.clk(clk), .rst_n(rst_n), .soft_reset(soft_reset), .vin_data(vin_data), .vin_valid(vin_valid), .vin_lsync(vin_lsync), .vin_psync(vin_psync), .cfg_line_length(cfg_line_length), .cfg_page_lines(cfg_page_lines), .lb_rd(lb_rd_b), .lb_rd_addr(lb_rd_addr_b), .lb_load(lb_load_b), .lb_byte(lb_byte_b), .lb_we(lb_we_b), .lb_wr_addr(lb_wr_addr_b), .lb_wdata(lb_wdata_b), .live_pix(live_pix_b), .row_sel(row_sel_b), .col_valid(col_valid_b), .col_first(col_first_b), .col_last(col_last_b), .col_top(col_top_b), .col_left(col_left_b), .col_right(col_right_b), .slot_start(slot_start_b), .slot_y(slot_y_b), .slot_width(slot_width_b), .page_active(page_active_b), .ev_long_line(ev_long_line_b), .ev_short_line(ev_short_line_b), .ev_pixel_gap(ev_pixel_gap_b), .ev_no_page(ev_no_page_b), .ev_flush_conflict(ev_flush_conflict_b), .ev_flush_done(ev_flush_done_b));
  always_comb begin
    assert (lb_rd_a == lb_rd_b);
    assert (lb_rd_addr_a == lb_rd_addr_b);
    assert (lb_load_a == lb_load_b);
    assert (lb_byte_a == lb_byte_b);
    assert (lb_we_a == lb_we_b);
    assert (lb_wr_addr_a == lb_wr_addr_b);
    assert (lb_wdata_a == lb_wdata_b);
    assert (live_pix_a == live_pix_b);
    assert (row_sel_a == row_sel_b);
    assert (col_valid_a == col_valid_b);
    assert (col_first_a == col_first_b);
    assert (col_last_a == col_last_b);
    assert (col_top_a == col_top_b);
    assert (col_left_a == col_left_b);
    assert (col_right_a == col_right_b);
    assert (slot_start_a == slot_start_b);
    assert (slot_y_a == slot_y_b);
    assert (slot_width_a == slot_width_b);
    assert (page_active_a == page_active_b);
    assert (ev_long_line_a == ev_long_line_b);
    assert (ev_short_line_a == ev_short_line_b);
    assert (ev_pixel_gap_a == ev_pixel_gap_b);
    assert (ev_no_page_a == ev_no_page_b);
    assert (ev_flush_conflict_a == ev_flush_conflict_b);
    assert (ev_flush_done_a == ev_flush_done_b);
  end

  // state of the two copies, slot_flush aside
  always_comb begin
    if (rst_n) begin
      assert (u_a.in_data == u_b.in_data);
      assert (u_a.in_valid == u_b.in_valid);
      assert (u_a.in_lsync == u_b.in_lsync);
      assert (u_a.in_psync == u_b.in_psync);
      assert (u_a.in_width == u_b.in_width);
      assert (u_a.in_lines == u_b.in_lines);
      assert (u_a.row_busy == u_b.row_busy);
      assert (u_a.row_left == u_b.row_left);
      assert (u_a.row_col == u_b.row_col);
      assert (u_a.row_keep == u_b.row_keep);
      assert (u_a.live_1 == u_b.live_1);
      assert (u_a.live_2 == u_b.live_2);
      assert (u_a.live_3 == u_b.live_3);
      assert (u_a.page_open == u_b.page_open);
      assert (u_a.have_page == u_b.have_page);
      assert (u_a.page_w == u_b.page_w);
      assert (u_a.page_lines == u_b.page_lines);
      assert (u_a.page_rows == u_b.page_rows);
      assert (u_a.page_period == u_b.page_period);
      assert (u_a.gap_count == u_b.gap_count);
      assert (u_a.page_first == u_b.page_first);
      assert (u_a.page_y == u_b.page_y);
      assert (u_a.slot_busy == u_b.slot_busy);
      assert (u_a.slot_left == u_b.slot_left);
      assert (u_a.slot_col == u_b.slot_col);
      assert (u_a.slot_row == u_b.slot_row);
      assert (u_a.slot_final == u_b.slot_final);
      assert (u_a.ref_count == u_b.ref_count);
      assert (u_a.param_w == u_b.param_w);
      assert (u_a.param_y == u_b.param_y);
      assert (u_a.param_out == u_b.param_out);
      assert (u_a.param_top == u_b.param_top);
      assert (u_a.param_base == u_b.param_base);
      assert (u_a.param_hi == u_b.param_hi);
      assert (u_a.param_off == u_b.param_off);
      assert (u_a.param_ptr == u_b.param_ptr);
      assert (u_a.go_delay == u_b.go_delay);
      assert (u_a.window_delay == u_b.window_delay);
      assert (u_a.read_delay == u_b.read_delay);
      assert (u_a.lb_byte == u_b.lb_byte);
      assert (u_a.write_ptr == u_b.write_ptr);
      assert (u_a.row_target == u_b.row_target);
      assert (u_a.pack == u_b.pack);
      assert (u_a.write_pending == u_b.write_pending);
      assert (u_a.spare_pending == u_b.spare_pending);
      assert (u_a.lb_wdata == u_b.lb_wdata);
      assert (u_a.lb_wr_addr == u_b.lb_wr_addr);
      assert (u_a.write_target == u_b.write_target);
      assert (u_a.spare_wdata == u_b.spare_wdata);
      assert (u_a.spare_addr == u_b.spare_addr);
      assert (u_a.spare_target == u_b.spare_target);
      assert (u_a.row_sel == u_b.row_sel);
      assert (u_a.column_run == u_b.column_run);
      assert (u_a.column_out == u_b.column_out);
      assert (u_a.column_left == u_b.column_left);
      assert (u_a.col_first == u_b.col_first);
      assert (u_a.col_top == u_b.col_top);
      assert (u_a.col_left == u_b.col_left);
      assert (u_a.ev_long_line == u_b.ev_long_line);
      assert (u_a.ev_short_line == u_b.ev_short_line);
      assert (u_a.ev_pixel_gap == u_b.ev_pixel_gap);
      assert (u_a.ev_no_page == u_b.ev_no_page);
      assert (u_a.ev_flush_conflict == u_b.ev_flush_conflict);
      assert (u_a.ev_flush_done == u_b.ev_flush_done);
      assert (u_a.queue_valid[0] == u_b.queue_valid[0]);
      assert (u_a.queue_valid[1] == u_b.queue_valid[1]);
      assert (u_a.queue_valid[2] == u_b.queue_valid[2]);
      assert (u_a.queue_w[0] == u_b.queue_w[0]);
      assert (u_a.queue_w[1] == u_b.queue_w[1]);
      assert (u_a.queue_w[2] == u_b.queue_w[2]);
      assert (u_a.queue_h[0] == u_b.queue_h[0]);
      assert (u_a.queue_h[1] == u_b.queue_h[1]);
      assert (u_a.queue_h[2] == u_b.queue_h[2]);
      assert (u_a.queue_p[0] == u_b.queue_p[0]);
      assert (u_a.queue_p[1] == u_b.queue_p[1]);
      assert (u_a.queue_p[2] == u_b.queue_p[2]);
      assert (u_a.queue_newer[0] == u_b.queue_newer[0]);
      assert (u_a.queue_newer[1] == u_b.queue_newer[1]);
      assert (u_a.queue_newer[2] == u_b.queue_newer[2]);
      assert (u_a.queue_age[0] == u_b.queue_age[0]);
      assert (u_a.queue_age[1] == u_b.queue_age[1]);
      assert (u_a.queue_age[2] == u_b.queue_age[2]);
      assert (u_a.queue_k[0] == u_b.queue_k[0]);
      assert (u_a.queue_k[1] == u_b.queue_k[1]);
      assert (u_a.queue_k[2] == u_b.queue_k[2]);
      assert (u_a.queue_y[0] == u_b.queue_y[0]);
      assert (u_a.queue_y[1] == u_b.queue_y[1]);
      assert (u_a.queue_y[2] == u_b.queue_y[2]);
      assert (u_a.queue_started[0] == u_b.queue_started[0]);
      assert (u_a.queue_started[1] == u_b.queue_started[1]);
      assert (u_a.queue_started[2] == u_b.queue_started[2]);
      if (u_b.slot_busy) assert (u_b.slot_flush);
      if (u_a.slot_busy && u_a.slot_flush) assert (u_b.slot_flush);
      if (u_a.slot_busy && !u_a.slot_flush) begin
        assert (u_a.slot_row);
        assert (u_a.row_busy && u_a.row_left == u_a.slot_left);
        assert (u_a.page_open || u_a.queue_valid[0]);
      end
    end
  end

endmodule
