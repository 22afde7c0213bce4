// Video input and line slot control. The input register feeds the row rules,
// which count columns, fill pixel gaps and pack each stored row into 8-pixel
// words. Every stored row starts a line slot or joins a flush slot that a
// timer started. Every slot reads LB0..LB5 once per eight columns for the
// window, and a stored row overwrites the buffer that holds the oldest row,
// after that buffer's read of each word. A page that ends queues a flush slot
// for each of its last three rows, and the queued slots start in page order
// at the next row or by the timer.
module dsr_video_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [7:0]  vin_data,
  input  logic        vin_valid,
  input  logic        vin_lsync,
  input  logic        vin_psync,
  input  logic [12:0] cfg_line_length,
  input  logic [13:0] cfg_page_lines,
  output logic        lb_rd,
  output logic [9:0]  lb_rd_addr,
  output logic        lb_load,
  output logic [2:0]  lb_byte,
  output logic [5:0]  lb_we,
  output logic [9:0]  lb_wr_addr,
  output logic [63:0] lb_wdata,
  output logic [7:0]  live_pix,
  output logic [20:0] row_sel,
  output logic        col_valid,
  output logic        col_first,
  output logic        col_last,
  output logic        col_top,
  output logic [1:0]  col_left,
  output logic [1:0]  col_right,
  output logic        slot_start,
  output logic [13:0] slot_y,
  output logic [12:0] slot_width,
  output logic        page_active,
  output logic        ev_long_line,
  output logic        ev_short_line,
  output logic        ev_pixel_gap,
  output logic        ev_no_page,
  output logic        ev_flush_conflict,
  output logic        ev_flush_done
);

  localparam int CountBits = 24;

  // Input register
  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_lsync;
  logic        in_psync;
  logic [12:0] in_width;
  logic [13:0] in_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_lsync <= 1'b0;
      in_psync <= 1'b0;
    end else if (soft_reset) begin
      in_valid <= 1'b0;
      in_lsync <= 1'b0;
      in_psync <= 1'b0;
    end else begin
      in_valid <= vin_valid;
      in_lsync <= vin_lsync;
      in_psync <= vin_psync;
    end
  end

  // The page registers are sampled with the pixel, so a write that lands at
  // the edge sampling vin_psync leaves the new page with the old value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_width <= 13'd7168;
      in_lines <= 14'd1;
    end else begin
      in_data <= vin_data;
      if (cfg_line_length < 13'd64) begin
        in_width <= 13'd64;
      end else if (cfg_line_length > 13'd7168) begin
        in_width <= 13'd7168;
      end else begin
        in_width <= cfg_line_length;
      end
      if (cfg_page_lines == '0) begin
        in_lines <= 14'd1;
      end else begin
        in_lines <= cfg_page_lines;
      end
    end
  end

  // State declarations
  logic                 row_busy;
  logic [12:0]          row_left;
  logic [12:0]          row_col;
  logic                 row_keep;

  logic                 page_open;
  logic                 have_page;
  logic [12:0]          page_w;
  logic [13:0]          page_lines;
  logic [13:0]          page_rows;
  logic [1:0]           page_first;
  logic [13:0]          page_y;
  logic [CountBits-1:0] page_period;
  logic [2:0]           write_ptr;
  logic [CountBits-1:0] gap_count;

  logic                 queue_valid   [3];
  logic [12:0]          queue_w       [3];
  logic [13:0]          queue_h       [3];
  logic [CountBits-1:0] queue_p       [3];
  logic [2:0]           queue_newer   [3];
  logic [CountBits-1:0] queue_age     [3];
  logic [1:0]           queue_k       [3];
  logic [13:0]          queue_y       [3];
  logic                 queue_started [3];

  logic                 slot_busy;
  logic [12:0]          slot_left;
  logic [12:0]          slot_col;
  logic                 slot_row;
  logic                 slot_flush;
  logic                 slot_final;
  logic [CountBits-1:0] ref_count;

  logic [12:0]          param_w;
  logic [13:0]          param_y;
  logic                 param_out;
  logic                 param_top;
  logic [2:0]           param_base;
  logic [2:0]           param_hi;
  logic [3:0]           param_off;
  logic [2:0]           param_ptr;

  // Row rules
  logic row_begin;
  logic no_page;
  logic conflict;
  logic take;
  logic pair;
  logic [12:0] ignored_w;

  assign row_begin = in_valid & in_lsync & ~row_busy & ~soft_reset;
  assign no_page   = row_begin & ~in_psync & ~page_open;
  assign conflict  = row_begin & ~no_page & slot_busy & slot_flush & slot_row;
  assign take      = row_begin & ~no_page & ~conflict;
  assign pair      = take & slot_busy;
  assign ignored_w = have_page ? page_w : in_width;

  // Width of a new page, cut to the last queued or cut page. That page is
  // the last one taken, so its width is still in page_w.
  logic        limit_on;
  logic        width_cut;
  logic [12:0] new_w;

  assign limit_on  = page_open | queue_valid[0];
  assign width_cut = limit_on & (in_width > page_w);
  assign new_w     = width_cut ? page_w : in_width;

  // Row index and length of a starting row
  logic [13:0] row_index;
  logic [12:0] row_w;
  logic        row_closes;

  always_comb begin
    if (in_psync) begin
      row_index  = '0;
      row_closes = (in_lines == 14'd1);
    end else begin
      row_index  = page_rows;
      row_closes = (page_rows + 14'd1 == page_lines);
    end
    if (take) begin
      row_w = in_psync ? new_w : page_w;
    end else begin
      row_w = ignored_w;
    end
  end

  // Flush queue with this cycle's closing pages appended. Each entry counts
  // the rows stored after the page's last row, which locates its rows in the
  // line buffers, and the age of that last row for the first flush timer.
  // Its slot index starts at the page's first flush slot, which is 3 - H for
  // a page of one or two rows, since only the page's own rows are flushed,
  // and the slot's output row is kept beside it.
  // The ages are stepped before they enter the list, which keeps the 24-bit
  // increment off the path from the row rules to the queue.
  logic                 push_cut;
  logic                 push_end;
  logic [1:0]           end_first;
  logic [13:0]          end_y;
  logic [CountBits-1:0] age_next [3];
  logic [CountBits-1:0] cut_age;
  logic                 list_valid   [5];
  logic [12:0]          list_w       [5];
  logic [13:0]          list_h       [5];
  logic [CountBits-1:0] list_p       [5];
  logic [2:0]           list_newer   [5];
  logic [CountBits-1:0] list_age     [5];
  logic [1:0]           list_k       [5];
  logic [13:0]          list_y       [5];
  logic                 list_started [5];
  logic                 list_own     [5];
  logic                 placed;

  assign push_cut  = take & in_psync & page_open;
  assign push_end  = take & row_closes;
  assign end_first = in_psync ? 2'd2 : ((page_first == 2'd0) ? 2'd0 : page_first - 2'd1);
  assign end_y     = (!in_psync && page_first == 2'd0) ? page_y + 14'd1 : '0;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      age_next[i] = queue_age[i] + CountBits'((queue_age[i] != '1) ? 1 : 0);
    end
    cut_age = gap_count + CountBits'((gap_count != '1) ? 1 : 0);
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      list_valid[i]   = 1'b0;
      list_w[i]       = '0;
      list_h[i]       = '0;
      list_p[i]       = '0;
      list_newer[i]   = '0;
      list_age[i]     = '0;
      list_k[i]       = '0;
      list_y[i]       = '0;
      list_started[i] = 1'b0;
      list_own[i]     = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      list_valid[i]   = queue_valid[i];
      list_w[i]       = queue_w[i];
      list_h[i]       = queue_h[i];
      list_p[i]       = queue_p[i];
      list_newer[i]   = queue_newer[i];
      list_age[i]     = age_next[i];
      list_k[i]       = queue_k[i];
      list_y[i]       = queue_y[i];
      list_started[i] = queue_started[i];
    end
    placed = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (push_cut && !placed && !list_valid[i]) begin
        placed        = 1'b1;
        list_valid[i] = 1'b1;
        list_w[i]     = page_w;
        list_h[i]     = page_rows;
        list_p[i]     = page_period;
        list_newer[i] = '0;
        list_age[i]   = cut_age;
        list_k[i]     = page_first;
        list_y[i]     = page_y;
      end
    end
    placed = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (push_end && !placed && !list_valid[i]) begin
        placed        = 1'b1;
        list_valid[i] = 1'b1;
        list_w[i]     = in_psync ? new_w : page_w;
        list_h[i]     = in_psync ? 14'd1 : page_lines;
        list_p[i]     = in_psync ? CountBits'(new_w) : gap_count;
        list_newer[i] = '0;
        list_age[i]   = CountBits'(1);
        list_k[i]     = end_first;
        list_y[i]     = end_y;
        list_own[i]   = 1'b1;
      end
    end
  end

  // Slot start
  logic go_row;
  logic go_timer;
  logic go;
  logic go_flush;
  logic pop;

  assign go_row   = take & ~slot_busy;
  // A page's first flush slot is timed from its last row, later slots from
  // the reference of the slot before. A timer that expires while another
  // page's slot is still active waits for it to end.
  logic [CountBits-1:0] timer;
  logic [1:0]           flush_k;

  assign timer    = queue_started[0] ? ref_count : queue_age[0];
  assign go_timer = ~take & ~slot_busy & ~soft_reset & queue_valid[0] & (timer >= queue_p[0]);
  assign go       = go_row | go_timer;
  assign go_flush = go_timer | (go_row & (queue_valid[0] | push_cut));
  assign pop      = go_flush & (flush_k == 2'd2);

  // Parameters of a starting slot
  logic [12:0] next_w;
  logic [13:0] next_y;
  logic        next_out;
  logic        next_top;
  logic [2:0]  next_base;
  logic [2:0]  next_hi;
  logic [3:0]  next_off;

  // Page of a flush slot
  // A flush slot starts only from a queued page or from the page that this
  // row cuts, so its page is taken from the registers here. Entry 0 of the
  // list gives the same page whenever go_flush is high, but it also waits on
  // this cycle's row rules (push_cut, and push_end with its compare of
  // page_rows and page_lines). Through it the slot start and its row
  // reached the classifier in 34 stages (page_rows to read_default,
  // +0.89 ns at 110 MHz after placement).
  logic [12:0] flush_w;
  logic [13:0] flush_h;
  logic [2:0]  flush_newer;
  logic [13:0] flush_y;

  assign flush_w     = queue_valid[0] ? queue_w[0] : page_w;
  assign flush_h     = queue_valid[0] ? queue_h[0] : page_rows;
  assign flush_newer = queue_valid[0] ? queue_newer[0] : 3'd0;
  assign flush_k     = queue_valid[0] ? queue_k[0] : page_first;
  assign flush_y     = queue_valid[0] ? queue_y[0] : page_y;

  always_comb begin
    if (go_flush) begin
      next_w    = flush_w;
      next_y    = flush_y;
      next_out  = 1'b1;
      next_top  = (flush_y == '0);
      next_base = 3'd5 - 3'(flush_k);
      next_hi   = (flush_h >= 14'd7) ? 3'd6 : flush_h[2:0] - 3'd1;
      next_off  = {1'b0, flush_newer} + 4'd1;
    end else begin
      next_w    = row_w;
      next_y    = row_index - 14'd3;
      next_out  = (row_index >= 14'd3);
      next_top  = (row_index == 14'd3);
      next_base = 3'd6;
      next_hi   = (row_index >= 14'd6) ? 3'd6 : row_index[2:0];
      next_off  = '0;
    end
  end

  assign slot_start = go & next_out;
  assign slot_y     = go ? next_y : param_y;
  assign slot_width = go ? next_w : param_w;

  // Input row state
  logic        row_last;
  logic [12:0] column;
  logic        store;
  logic [7:0]  pixel;
  logic [7:0]  live_1;
  logic [7:0]  live_2;
  logic [7:0]  live_3;

  assign row_last = row_busy & (row_left == 13'd1);
  assign column   = row_begin ? '0 : row_col;
  assign store    = take | (row_busy & row_keep);
  assign pixel    = (row_busy & ~in_valid) ? live_1 : in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= 1'b0;
      row_left <= '0;
      row_col  <= '0;
      row_keep <= 1'b0;
    end else if (soft_reset) begin
      row_busy <= 1'b0;
      row_left <= '0;
      row_col  <= '0;
      row_keep <= 1'b0;
    end else if (row_begin) begin
      row_busy <= 1'b1;
      row_left <= row_w - 13'd1;
      row_col  <= 13'd1;
      row_keep <= take;
    end else if (row_busy) begin
      row_busy <= ~row_last;
      row_left <= row_left - 13'd1;
      row_col  <= row_col + 13'd1;
    end
  end

  // Live row, delayed to meet the line buffer streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_1 <= '0;
      live_2 <= '0;
      live_3 <= '0;
    end else begin
      live_1 <= pixel;
      live_2 <= live_1;
      live_3 <= live_2;
    end
  end

  assign live_pix = live_3;

  // Page state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_open   <= 1'b0;
      have_page   <= 1'b0;
      page_w      <= '0;
      page_lines  <= '0;
      page_rows   <= '0;
      page_first  <= '0;
      page_y      <= '0;
      page_period <= '0;
      gap_count   <= '0;
    end else if (soft_reset) begin
      page_open   <= 1'b0;
      have_page   <= 1'b0;
      page_rows   <= '0;
    end else begin
      if (take && in_psync) begin
        page_open   <= ~row_closes;
        have_page   <= 1'b1;
        page_w      <= new_w;
        page_lines  <= in_lines;
        page_rows   <= 14'd1;
        page_first  <= 2'd2;
        page_y      <= '0;
        page_period <= CountBits'(new_w);
      end else if (take) begin
        page_open   <= ~row_closes;
        page_rows   <= page_rows + 14'd1;
        page_first  <= end_first;
        page_y      <= end_y;
        page_period <= gap_count;
      end
      if (take) begin
        gap_count <= CountBits'(1);
      end else if (gap_count != '1) begin
        gap_count <= gap_count + CountBits'(1);
      end
    end
  end

  // Flush queue
  logic queue_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        queue_valid[i]   <= 1'b0;
        queue_w[i]       <= '0;
        queue_h[i]       <= '0;
        queue_p[i]       <= '0;
        queue_newer[i]   <= '0;
        queue_age[i]     <= '0;
        queue_k[i]       <= '0;
        queue_y[i]       <= '0;
        queue_started[i] <= 1'b0;
      end
    end else if (soft_reset) begin
      for (int i = 0; i < 3; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (pop) begin
          queue_valid[i]   <= list_valid[i + 1];
          queue_w[i]       <= list_w[i + 1];
          queue_h[i]       <= list_h[i + 1];
          queue_p[i]       <= list_p[i + 1];
          queue_newer[i]   <= list_newer[i + 1] + 3'((take && list_valid[i + 1] && !list_own[i + 1] && list_newer[i + 1] != 3'd7) ? 1 : 0);
          queue_age[i]     <= list_age[i + 1];
          queue_k[i]       <= list_k[i + 1];
          queue_y[i]       <= list_y[i + 1];
          queue_started[i] <= list_started[i + 1];
        end else begin
          queue_valid[i]   <= list_valid[i];
          queue_w[i]       <= list_w[i];
          queue_h[i]       <= list_h[i];
          queue_p[i]       <= list_p[i];
          queue_newer[i]   <= list_newer[i] + 3'((take && list_valid[i] && !list_own[i] && list_newer[i] != 3'd7) ? 1 : 0);
          queue_age[i]     <= list_age[i];
          queue_k[i]       <= list_k[i];
          queue_y[i]       <= list_y[i];
          queue_started[i] <= list_started[i];
        end
      end
      if (go_flush && !pop) begin
        queue_k[0]       <= flush_k + 2'd1;
        queue_y[0]       <= flush_y + 14'd1;
        queue_started[0] <= 1'b1;
      end
    end
  end

  // At most three flush slots wait, and every queued page has one of them, so
  // a fourth page can never queue (functional specification, Flush queue).
  // Should one close all the same, it is dropped and counts as a flush
  // conflict.
  assign queue_overflow = pop ? list_valid[4] : list_valid[3];

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy  <= 1'b0;
      slot_left  <= '0;
      slot_col   <= '0;
      slot_row   <= 1'b0;
      slot_flush <= 1'b0;
      slot_final <= 1'b0;
      ref_count  <= '0;
    end else if (soft_reset) begin
      slot_busy  <= 1'b0;
      slot_left  <= '0;
      slot_col   <= '0;
      slot_row   <= 1'b0;
      slot_flush <= 1'b0;
      slot_final <= 1'b0;
      ref_count  <= '0;
    end else begin
      if (go) begin
        slot_busy  <= 1'b1;
        slot_left  <= next_w - 13'd1;
        slot_col   <= 13'd1;
        slot_row   <= go_row;
        slot_flush <= go_flush;
        slot_final <= pop;
      end else if (slot_busy) begin
        slot_busy <= (slot_left != 13'd1);
        slot_left <= slot_left - 13'd1;
        slot_col  <= slot_col + 13'd1;
        if (pair) begin
          slot_row <= 1'b1;
        end
      end
      if (go || pair) begin
        ref_count <= CountBits'(1);
      end else if (ref_count != '1) begin
        ref_count <= ref_count + CountBits'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_w    <= '0;
      param_y    <= '0;
      param_out  <= 1'b0;
      param_top  <= 1'b0;
      param_base <= '0;
      param_hi   <= '0;
      param_off  <= '0;
      param_ptr  <= '0;
    end else if (go) begin
      param_w    <= next_w;
      param_y    <= next_y;
      param_out  <= next_out;
      param_top  <= next_top;
      param_base <= next_base;
      param_hi   <= next_hi;
      param_off  <= next_off;
      param_ptr  <= write_ptr;
    end
  end

  // Line buffer reads, one word per eight columns from S+1
  assign lb_rd      = go | (slot_busy & (slot_col[2:0] == 3'd0));
  assign lb_rd_addr = go ? '0 : slot_col[12:3];

  logic [2:0] go_delay;
  logic [2:0] read_delay;
  logic [2:0] window_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_delay     <= '0;
      window_delay <= '0;
      read_delay   <= '0;
    end else if (soft_reset) begin
      go_delay     <= '0;
      window_delay <= '0;
      read_delay   <= '0;
    end else begin
      go_delay     <= {go_delay[1:0], go};
      window_delay <= {window_delay[1:0], go_delay[2]};
      read_delay   <= {read_delay[1:0], lb_rd};
    end
  end

  assign lb_load = read_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_byte <= '0;
    end else if (lb_load) begin
      lb_byte <= 3'd1;
    end else begin
      lb_byte <= lb_byte + 3'd1;
    end
  end

  // Row writes. A stored row goes to the buffer that holds the oldest row,
  // and the write pointer steps once per stored row.
  logic [2:0] row_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      row_target <= '0;
    end else if (soft_reset) begin
      write_ptr  <= '0;
    end else if (take) begin
      write_ptr  <= (write_ptr == 3'd5) ? 3'd0 : write_ptr + 3'd1;
      row_target <= write_ptr;
    end
  end

  // Packing into 8-pixel words. A row whose last word holds a single pixel
  // completes it one cycle after the word before, which may still wait behind
  // a read, so the writes queue in two entries.
  logic [63:0] pack;
  logic [63:0] pack_next;
  logic        word_done;
  logic        write_pending;
  logic        write_go;
  logic [2:0]  write_target;
  logic        spare_pending;
  logic [63:0] spare_wdata;
  logic [9:0]  spare_addr;
  logic [2:0]  spare_target;

  // Byte lanes are written by a constant index, because Yosys's SystemVerilog
  // front end kept only byte 0 of a variable part-select on the left.
  always_comb begin
    pack_next = pack;
    for (int lane = 0; lane < 8; lane++) begin
      if (column[2:0] == 3'(lane)) begin
        pack_next[8 * lane +: 8] = pixel;
      end
    end
  end

  assign word_done   = store & ((column[2:0] == 3'd7) | row_last);
  assign write_go    = write_pending & ~lb_rd;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      lb_we[i] = write_go & (write_target == 3'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else if (store) begin
      pack <= pack_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      spare_pending <= 1'b0;
    end else if (soft_reset) begin
      write_pending <= 1'b0;
      spare_pending <= 1'b0;
    end else if (write_go || !write_pending) begin
      write_pending <= spare_pending | word_done;
      spare_pending <= spare_pending & word_done;
    end else begin
      spare_pending <= spare_pending | word_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_wdata     <= '0;
      lb_wr_addr   <= '0;
      write_target <= '0;
      spare_wdata  <= '0;
      spare_addr   <= '0;
      spare_target <= '0;
    end else begin
      if (write_go || !write_pending) begin
        lb_wdata     <= spare_pending ? spare_wdata : pack_next;
        lb_wr_addr   <= spare_pending ? spare_addr : column[12:3];
        write_target <= spare_pending ? spare_target : row_target;
      end
      if (word_done) begin
        spare_wdata  <= pack_next;
        spare_addr   <= column[12:3];
        spare_target <= row_target;
      end
    end
  end

  // Window row sources, from S+4. Window row r takes the stored row m back
  // from the slot's row (m = 0 is the live row), which sits in buffer
  // (write pointer - m) mod 6.
  logic signed [4:0] back [7];
  logic        [3:0] offset [7];
  logic signed [4:0] buffer [7];
  logic        [2:0] source_ahead [7];

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      back[r] = 5'(param_base) - 5'(r);
      if (back[r] < 0) begin
        back[r] = '0;
      end
      if (back[r] > 5'(param_hi)) begin
        back[r] = 5'(param_hi);
      end
      offset[r] = 4'(back[r]) + param_off;
      if (offset[r] > 4'd6) begin
        offset[r] = 4'd6;
      end
      buffer[r] = 5'(param_ptr) - 5'(offset[r]);
      if (buffer[r] < 0) begin
        buffer[r] = buffer[r] + 5'sd6;
      end
      source_ahead[r] = (offset[r] == '0) ? 3'd0 : 3'(buffer[r]) + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sel <= '0;
    end else if (go_delay[1]) begin
      for (int r = 0; r < 7; r++) begin
        row_sel[3 * r +: 3] <= source_ahead[r];
      end
    end
  end

  // Column control of the window, from S+8
  logic        column_run;
  logic        column_out;
  logic [12:0] column_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_run  <= 1'b0;
      column_out  <= 1'b0;
      column_left <= '0;
      col_first   <= 1'b0;
      col_top     <= 1'b0;
      col_left    <= '0;
    end else if (soft_reset) begin
      column_run <= 1'b0;
      column_out <= 1'b0;
      col_first  <= 1'b0;
    end else if (window_delay[2]) begin
      column_run  <= 1'b1;
      column_out  <= param_out;
      column_left <= param_w - 13'd1;
      col_first   <= 1'b1;
      col_top     <= param_top;
      col_left    <= '0;
    end else if (column_run) begin
      column_run  <= ~col_last;
      column_left <= column_left - 13'd1;
      col_first   <= 1'b0;
      if (col_left != 2'd3) begin
        col_left <= col_left + 2'd1;
      end
    end
  end

  assign col_valid = column_run & column_out;
  assign col_last  = (column_left == '0);
  assign col_right = (column_left < 13'd3) ? column_left[1:0] : 2'd3;

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_long_line      <= 1'b0;
      ev_short_line     <= 1'b0;
      ev_pixel_gap      <= 1'b0;
      ev_no_page        <= 1'b0;
      ev_flush_conflict <= 1'b0;
      ev_flush_done     <= 1'b0;
    end else if (soft_reset) begin
      ev_long_line      <= 1'b0;
      ev_short_line     <= 1'b0;
      ev_pixel_gap      <= 1'b0;
      ev_no_page        <= 1'b0;
      ev_flush_conflict <= 1'b0;
      ev_flush_done     <= 1'b0;
    end else begin
      ev_long_line      <= in_valid & ~in_lsync & ~row_busy;
      ev_short_line     <= in_valid & in_lsync & row_busy;
      ev_pixel_gap      <= row_busy & ~in_valid;
      ev_no_page        <= no_page;
      ev_flush_conflict <= conflict | (take & in_psync & width_cut) | (take & queue_overflow);
      ev_flush_done     <= slot_busy & slot_final & (slot_left == 13'd1);
    end
  end

  // A row that opens a page counts from its first cycle, because page_open
  // rises only at its end and the flush before may have ended just then.
  assign page_active = page_open | queue_valid[0] | (slot_busy & slot_flush) | (row_begin & in_psync);

endmodule
