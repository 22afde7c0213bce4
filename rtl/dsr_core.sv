// Cashewen-DSR core: units, memories, clocks and resets
module dsr_core #(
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

  // clocks and resets
  logic [3:0] clk_group;
  logic       clk;
  logic       clk_spi;
  logic       shift_mode;
  logic       rst_core_n;

  dsr_clock_ctrl u_clock_ctrl (
    .pclk       (vin_clk),
    .sclk       (spi_sclk),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_group  (clk_group),
    .clk_spi    (clk_spi),
    .shift_mode (shift_mode)
  );

  // Every PCLK register starts on group 0; the layout flow moves each one to
  // the group mux of its stripe, so the other three outputs have no load yet.
  assign clk = clk_group[0];

  dsr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // forwarded clock
  assign vout_clk = clk;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // registers and SPI
  logic         req_toggle;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [15:0]  req_wdata;
  logic         probe_toggle;
  logic         ack_toggle;
  logic         probe_echo;
  logic [15:0]  ack_rdata;
  logic [12:0]  cfg_line_length;
  logic [13:0]  cfg_page_lines;
  logic [3:0]   cfg_default_set;
  logic [63:0]  cfg_class_map;
  logic [14:0]  cfg_screen_level;
  logic [13:0]  cfg_edge_level;
  logic [7:0]   cfg_edge_gain;
  logic         soft_reset;
  logic         coef_we;
  logic [3:0]   coef_set;
  logic [4:0]   coef_tap;
  logic [11:0]  coef_wdata;
  logic [3:0]   coef_rd_set;
  logic [4:0]   coef_rd_tap;
  logic [15:0]  coef_rd_data;
  logic         ev_long_line;
  logic         ev_short_line;
  logic         ev_pixel_gap;
  logic         ev_no_page;
  logic         ev_flush_conflict;
  logic         ev_flush_done;
  logic         page_active;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [12:0]  bist_result;

  dsr_spi u_spi (
    .clk_spi      (clk_spi),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .probe_toggle (probe_toggle),
    .ack_toggle   (ack_toggle),
    .probe_echo   (probe_echo),
    .ack_rdata    (ack_rdata)
  );

  dsr_regs #(
    .KERNEL_SETS (KERNEL_SETS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .probe_toggle      (probe_toggle),
    .ack_toggle        (ack_toggle),
    .probe_echo        (probe_echo),
    .ack_rdata         (ack_rdata),
    .cfg_line_length   (cfg_line_length),
    .cfg_page_lines    (cfg_page_lines),
    .cfg_default_set   (cfg_default_set),
    .cfg_class_map     (cfg_class_map),
    .cfg_screen_level  (cfg_screen_level),
    .cfg_edge_level    (cfg_edge_level),
    .cfg_edge_gain     (cfg_edge_gain),
    .soft_reset        (soft_reset),
    .coef_we           (coef_we),
    .coef_set          (coef_set),
    .coef_tap          (coef_tap),
    .coef_wdata        (coef_wdata),
    .coef_rd_set       (coef_rd_set),
    .coef_rd_tap       (coef_rd_tap),
    .coef_rd_data      (coef_rd_data),
    .ev_long_line      (ev_long_line),
    .ev_short_line     (ev_short_line),
    .ev_pixel_gap      (ev_pixel_gap),
    .ev_no_page        (ev_no_page),
    .ev_flush_conflict (ev_flush_conflict),
    .ev_flush_done     (ev_flush_done),
    .page_active       (page_active),
    .irq               (irq),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_result       (bist_result)
  );

  // memory BIST
  logic [12:0]  bist_fail;
  logic         bist_mode;
  logic         bist_req;
  logic         bist_we;
  logic [9:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_clear;

  dsr_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bist_start  (bist_start),
    .bist_fail   (bist_fail),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_result (bist_result),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear)
  );

  // video input and line buffers
  logic         lb_rd;
  logic [9:0]   lb_rd_addr;
  logic         lb_load;
  logic [2:0]   lb_byte;
  logic [5:0]   lb_we;
  logic [9:0]   lb_wr_addr;
  logic [63:0]  lb_wdata;
  logic [7:0]   live_pix;
  logic [20:0]  row_sel;
  logic         col_valid;
  logic         col_first;
  logic         col_last;
  logic         col_top;
  logic [1:0]   col_left;
  logic [1:0]   col_right;
  logic         slot_start;
  logic [13:0]  slot_y;
  logic [12:0]  slot_width;
  logic [47:0]  lb_pix;

  dsr_video_in u_video_in (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .soft_reset        (soft_reset),
    .vin_data          (vin_data),
    .vin_valid         (vin_valid),
    .vin_lsync         (vin_lsync),
    .vin_psync         (vin_psync),
    .cfg_line_length   (cfg_line_length),
    .cfg_page_lines    (cfg_page_lines),
    .lb_rd             (lb_rd),
    .lb_rd_addr        (lb_rd_addr),
    .lb_load           (lb_load),
    .lb_byte           (lb_byte),
    .lb_we             (lb_we),
    .lb_wr_addr        (lb_wr_addr),
    .lb_wdata          (lb_wdata),
    .live_pix          (live_pix),
    .row_sel           (row_sel),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_last          (col_last),
    .col_top           (col_top),
    .col_left          (col_left),
    .col_right         (col_right),
    .slot_start        (slot_start),
    .slot_y            (slot_y),
    .slot_width        (slot_width),
    .page_active       (page_active),
    .ev_long_line      (ev_long_line),
    .ev_short_line     (ev_short_line),
    .ev_pixel_gap      (ev_pixel_gap),
    .ev_no_page        (ev_no_page),
    .ev_flush_conflict (ev_flush_conflict),
    .ev_flush_done     (ev_flush_done)
  );

  // line buffer 0
  logic         lb0_req;
  logic         lb0_we;
  logic [9:0]   lb0_addr;
  logic [63:0]  lb0_wdata;
  logic [63:0]  lb0_rdata;

  dsr_line_port u_line_port0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rd         (lb_rd),
    .rd_addr    (lb_rd_addr),
    .load       (lb_load),
    .byte_sel   (lb_byte),
    .we         (lb_we[0]),
    .wr_addr    (lb_wr_addr),
    .wdata      (lb_wdata),
    .sram_req   (lb0_req),
    .sram_we    (lb0_we),
    .sram_addr  (lb0_addr),
    .sram_wdata (lb0_wdata),
    .sram_rdata (lb0_rdata),
    .pix        (lb_pix[7:0])
  );

  // line buffer 1
  logic         lb1_req;
  logic         lb1_we;
  logic [9:0]   lb1_addr;
  logic [63:0]  lb1_wdata;
  logic [63:0]  lb1_rdata;

  dsr_line_port u_line_port1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rd         (lb_rd),
    .rd_addr    (lb_rd_addr),
    .load       (lb_load),
    .byte_sel   (lb_byte),
    .we         (lb_we[1]),
    .wr_addr    (lb_wr_addr),
    .wdata      (lb_wdata),
    .sram_req   (lb1_req),
    .sram_we    (lb1_we),
    .sram_addr  (lb1_addr),
    .sram_wdata (lb1_wdata),
    .sram_rdata (lb1_rdata),
    .pix        (lb_pix[15:8])
  );

  // line buffer 2
  logic         lb2_req;
  logic         lb2_we;
  logic [9:0]   lb2_addr;
  logic [63:0]  lb2_wdata;
  logic [63:0]  lb2_rdata;

  dsr_line_port u_line_port2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rd         (lb_rd),
    .rd_addr    (lb_rd_addr),
    .load       (lb_load),
    .byte_sel   (lb_byte),
    .we         (lb_we[2]),
    .wr_addr    (lb_wr_addr),
    .wdata      (lb_wdata),
    .sram_req   (lb2_req),
    .sram_we    (lb2_we),
    .sram_addr  (lb2_addr),
    .sram_wdata (lb2_wdata),
    .sram_rdata (lb2_rdata),
    .pix        (lb_pix[23:16])
  );

  // line buffer 3
  logic         lb3_req;
  logic         lb3_we;
  logic [9:0]   lb3_addr;
  logic [63:0]  lb3_wdata;
  logic [63:0]  lb3_rdata;

  dsr_line_port u_line_port3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rd         (lb_rd),
    .rd_addr    (lb_rd_addr),
    .load       (lb_load),
    .byte_sel   (lb_byte),
    .we         (lb_we[3]),
    .wr_addr    (lb_wr_addr),
    .wdata      (lb_wdata),
    .sram_req   (lb3_req),
    .sram_we    (lb3_we),
    .sram_addr  (lb3_addr),
    .sram_wdata (lb3_wdata),
    .sram_rdata (lb3_rdata),
    .pix        (lb_pix[31:24])
  );

  // line buffer 4
  logic         lb4_req;
  logic         lb4_we;
  logic [9:0]   lb4_addr;
  logic [63:0]  lb4_wdata;
  logic [63:0]  lb4_rdata;

  dsr_line_port u_line_port4 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rd         (lb_rd),
    .rd_addr    (lb_rd_addr),
    .load       (lb_load),
    .byte_sel   (lb_byte),
    .we         (lb_we[4]),
    .wr_addr    (lb_wr_addr),
    .wdata      (lb_wdata),
    .sram_req   (lb4_req),
    .sram_we    (lb4_we),
    .sram_addr  (lb4_addr),
    .sram_wdata (lb4_wdata),
    .sram_rdata (lb4_rdata),
    .pix        (lb_pix[39:32])
  );

  // line buffer 5
  logic         lb5_req;
  logic         lb5_we;
  logic [9:0]   lb5_addr;
  logic [63:0]  lb5_wdata;
  logic [63:0]  lb5_rdata;

  dsr_line_port u_line_port5 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rd         (lb_rd),
    .rd_addr    (lb_rd_addr),
    .load       (lb_load),
    .byte_sel   (lb_byte),
    .we         (lb_we[5]),
    .wr_addr    (lb_wr_addr),
    .wdata      (lb_wdata),
    .sram_req   (lb5_req),
    .sram_we    (lb5_we),
    .sram_addr  (lb5_addr),
    .sram_wdata (lb5_wdata),
    .sram_rdata (lb5_rdata),
    .pix        (lb_pix[47:40])
  );

  // window
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic         win_top;
  logic [391:0] win_pix;
  logic [3:0]   win_set;

  dsr_window u_window (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .soft_reset (soft_reset),
    .live_pix   (live_pix),
    .lb_pix     (lb_pix),
    .row_sel    (row_sel),
    .col_valid  (col_valid),
    .col_first  (col_first),
    .col_last   (col_last),
    .col_top    (col_top),
    .col_left   (col_left),
    .col_right  (col_right),
    .win_valid  (win_valid),
    .win_first  (win_first),
    .win_last   (win_last),
    .win_top    (win_top),
    .win_pix    (win_pix)
  );

  // screen analyzer
  logic         fetch;
  logic [8:0]   fetch_tile;
  logic         u_valid;
  logic [8:0]   u_tile;
  logic         u_row_first;
  logic         u_row_last;
  logic         u_row_odd;
  logic [143:0] u_sums;
  logic         tile_done;
  logic [8:0]   tile_done_index;
  logic         tile_done_odd;
  logic [191:0] tile_sums;

  logic         ts0_req;
  logic         ts0_we;
  logic [8:0]   ts0_addr;
  logic [63:0]  ts0_wdata;
  logic [63:0]  ts0_rdata;

  logic         ts1_req;
  logic         ts1_we;
  logic [8:0]   ts1_addr;
  logic [63:0]  ts1_wdata;
  logic [63:0]  ts1_rdata;

  logic         ts2_req;
  logic         ts2_we;
  logic [8:0]   ts2_addr;
  logic [63:0]  ts2_wdata;
  logic [63:0]  ts2_rdata;

  logic         cl0_req;
  logic         cl0_we;
  logic [8:0]   cl0_addr;
  logic [15:0]  cl0_wdata;
  logic [15:0]  cl0_rdata;

  logic         cl1_req;
  logic         cl1_we;
  logic [8:0]   cl1_addr;
  logic [15:0]  cl1_wdata;
  logic [15:0]  cl1_rdata;

  dsr_analyzer u_analyzer (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .soft_reset  (soft_reset),
    .slot_start  (slot_start),
    .slot_y      (slot_y),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_pix     (win_pix),
    .fetch       (fetch),
    .fetch_tile  (fetch_tile),
    .u_valid     (u_valid),
    .u_tile      (u_tile),
    .u_row_first (u_row_first),
    .u_row_last  (u_row_last),
    .u_row_odd   (u_row_odd),
    .u_sums      (u_sums)
  );

  dsr_tile_accum u_tile_accum (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .soft_reset      (soft_reset),
    .fetch           (fetch),
    .fetch_tile      (fetch_tile),
    .u_valid         (u_valid),
    .u_tile          (u_tile),
    .u_row_first     (u_row_first),
    .u_row_last      (u_row_last),
    .u_row_odd       (u_row_odd),
    .u_sums          (u_sums),
    .ts0_req         (ts0_req),
    .ts0_we          (ts0_we),
    .ts0_addr        (ts0_addr),
    .ts0_wdata       (ts0_wdata),
    .ts0_rdata       (ts0_rdata),
    .ts1_req         (ts1_req),
    .ts1_we          (ts1_we),
    .ts1_addr        (ts1_addr),
    .ts1_wdata       (ts1_wdata),
    .ts1_rdata       (ts1_rdata),
    .ts2_req         (ts2_req),
    .ts2_we          (ts2_we),
    .ts2_addr        (ts2_addr),
    .ts2_wdata       (ts2_wdata),
    .ts2_rdata       (ts2_rdata),
    .tile_done       (tile_done),
    .tile_done_index (tile_done_index),
    .tile_done_odd   (tile_done_odd),
    .tile_sums       (tile_sums)
  );

  dsr_classifier u_classifier (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .soft_reset       (soft_reset),
    .slot_start       (slot_start),
    .slot_y           (slot_y),
    .slot_width       (slot_width),
    .cfg_default_set  (cfg_default_set),
    .cfg_class_map    (cfg_class_map),
    .cfg_screen_level (cfg_screen_level),
    .tile_done        (tile_done),
    .tile_done_index  (tile_done_index),
    .tile_done_odd    (tile_done_odd),
    .tile_sums        (tile_sums),
    .cl0_req          (cl0_req),
    .cl0_we           (cl0_we),
    .cl0_addr         (cl0_addr),
    .cl0_wdata        (cl0_wdata),
    .cl0_rdata        (cl0_rdata),
    .cl1_req          (cl1_req),
    .cl1_we           (cl1_we),
    .cl1_addr         (cl1_addr),
    .cl1_wdata        (cl1_wdata),
    .cl1_rdata        (cl1_rdata),
    .win_set          (win_set)
  );

  // descreen filter and edge map
  logic [11:0]  center_coef;
  logic [239:0] pair_coef;
  logic [7:0]   filt_pix;
  logic         edge_tag;
  logic [6:0]   edge_offset;

  dsr_coef_table #(
    .KERNEL_SETS (KERNEL_SETS)
  ) u_coef_table (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .shift_mode   (shift_mode),
    .coef_we      (coef_we),
    .coef_set     (coef_set),
    .coef_tap     (coef_tap),
    .coef_wdata   (coef_wdata),
    .coef_rd_set  (coef_rd_set),
    .coef_rd_tap  (coef_rd_tap),
    .coef_rd_data (coef_rd_data),
    .win_set      (win_set),
    .center_coef  (center_coef),
    .pair_coef    (pair_coef)
  );

  dsr_filter u_filter (
    .clk         (clk),
    .win_pix     (win_pix),
    .center_coef (center_coef),
    .pair_coef   (pair_coef),
    .filt_pix    (filt_pix)
  );

  dsr_edge u_edge (
    .clk            (clk),
    .win_pix        (win_pix),
    .cfg_edge_level (cfg_edge_level),
    .cfg_edge_gain  (cfg_edge_gain),
    .edge_tag       (edge_tag),
    .edge_offset    (edge_offset)
  );

  // rescreen and video output
  logic         er_req;
  logic         er_we;
  logic [9:0]   er_addr;
  logic [127:0] er_wdata;
  logic [127:0] er_rdata;
  logic [1:0]   out_level;
  logic         out_tag;
  logic         out_valid;
  logic         out_lsync;
  logic         out_psync;

  dsr_rescreen u_rescreen (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .soft_reset  (soft_reset),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_top     (win_top),
    .filt_pix    (filt_pix),
    .edge_tag    (edge_tag),
    .edge_offset (edge_offset),
    .er_req      (er_req),
    .er_we       (er_we),
    .er_addr     (er_addr),
    .er_wdata    (er_wdata),
    .er_rdata    (er_rdata),
    .out_level   (out_level),
    .out_tag     (out_tag),
    .out_valid   (out_valid),
    .out_lsync   (out_lsync),
    .out_psync   (out_psync)
  );

  dsr_video_out u_video_out (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .soft_reset (soft_reset),
    .out_level  (out_level),
    .out_tag    (out_tag),
    .out_valid  (out_valid),
    .out_lsync  (out_lsync),
    .out_psync  (out_psync),
    .vout_pix   (vout_pix),
    .vout_tag   (vout_tag),
    .vout_valid (vout_valid),
    .vout_lsync (vout_lsync),
    .vout_psync (vout_psync)
  );

  // memories

  dsr_sram_1024x64 u_lb0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (lb0_req),
    .we         (lb0_we),
    .addr       (lb0_addr),
    .wdata      (lb0_wdata),
    .rdata      (lb0_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  dsr_sram_1024x64 u_lb1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (lb1_req),
    .we         (lb1_we),
    .addr       (lb1_addr),
    .wdata      (lb1_wdata),
    .rdata      (lb1_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  dsr_sram_1024x64 u_lb2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (lb2_req),
    .we         (lb2_we),
    .addr       (lb2_addr),
    .wdata      (lb2_wdata),
    .rdata      (lb2_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  dsr_sram_1024x64 u_lb3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (lb3_req),
    .we         (lb3_we),
    .addr       (lb3_addr),
    .wdata      (lb3_wdata),
    .rdata      (lb3_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  dsr_sram_1024x64 u_lb4 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (lb4_req),
    .we         (lb4_we),
    .addr       (lb4_addr),
    .wdata      (lb4_wdata),
    .rdata      (lb4_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  dsr_sram_1024x64 u_lb5 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (lb5_req),
    .we         (lb5_we),
    .addr       (lb5_addr),
    .wdata      (lb5_wdata),
    .rdata      (lb5_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5])
  );

  dsr_sram_512x64 u_ts0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (ts0_req),
    .we         (ts0_we),
    .addr       (ts0_addr),
    .wdata      (ts0_wdata),
    .rdata      (ts0_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6])
  );

  dsr_sram_512x64 u_ts1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (ts1_req),
    .we         (ts1_we),
    .addr       (ts1_addr),
    .wdata      (ts1_wdata),
    .rdata      (ts1_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7])
  );

  dsr_sram_512x64 u_ts2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (ts2_req),
    .we         (ts2_we),
    .addr       (ts2_addr),
    .wdata      (ts2_wdata),
    .rdata      (ts2_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[8])
  );

  dsr_sram_512x16 u_cl0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (cl0_req),
    .we         (cl0_we),
    .addr       (cl0_addr),
    .wdata      (cl0_wdata),
    .rdata      (cl0_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[9])
  );

  dsr_sram_512x16 u_cl1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (cl1_req),
    .we         (cl1_we),
    .addr       (cl1_addr),
    .wdata      (cl1_wdata),
    .rdata      (cl1_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[10])
  );

  dsr_sram_1024x64 u_er0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (er_req),
    .we         (er_we),
    .addr       (er_addr),
    .wdata      (er_wdata[63:0]),
    .rdata      (er_rdata[63:0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[11])
  );

  dsr_sram_1024x64 u_er1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .shift_mode (shift_mode),
    .req        (er_req),
    .we         (er_we),
    .addr       (er_addr),
    .wdata      (er_wdata[127:64]),
    .rdata      (er_rdata[127:64]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[12])
  );

endmodule
