// Register file on PCLK with the PCLK side of the SPI register crossing
//
// The SPI holds one request word and flips req_toggle. The toggle is
// synchronized in two flops (edges E1 and E2) and its change, seen in the
// cycle that ends at E3, lands a write or captures the read value into
// ack_rdata at E3. ack_toggle changes at the same edge. The probe toggle is
// echoed through its own synchronizer, so neither answer comes back while
// PCLK is stopped or its domain is in reset.
module dsr_regs #(
  parameter int KERNEL_SETS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // SPI crossing
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [15:0] req_wdata,
  input  logic        probe_toggle,
  output logic        ack_toggle,
  output logic        probe_echo,
  output logic [15:0] ack_rdata,

  // configuration
  output logic [12:0] cfg_line_length,
  output logic [13:0] cfg_page_lines,
  output logic [3:0]  cfg_default_set,
  output logic [63:0] cfg_class_map,
  output logic [14:0] cfg_screen_level,
  output logic [13:0] cfg_edge_level,
  output logic [7:0]  cfg_edge_gain,
  output logic        soft_reset,

  // coefficient table
  output logic        coef_we,
  output logic [3:0]  coef_set,
  output logic [4:0]  coef_tap,
  output logic [11:0] coef_wdata,
  output logic [3:0]  coef_rd_set,
  output logic [4:0]  coef_rd_tap,
  input  logic [15:0] coef_rd_data,

  // status
  input  logic        ev_long_line,
  input  logic        ev_short_line,
  input  logic        ev_pixel_gap,
  input  logic        ev_no_page,
  input  logic        ev_flush_conflict,
  input  logic        ev_flush_done,
  input  logic        page_active,
  output logic        irq,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_result
);

  localparam logic [9:0] ADDR_CLASS_MAP    = 10'h140;
  localparam logic [9:0] ADDR_CONTROL      = 10'h150;
  localparam logic [9:0] ADDR_DEFAULT_SET  = 10'h151;
  localparam logic [9:0] ADDR_EDGE_LEVEL   = 10'h152;
  localparam logic [9:0] ADDR_EDGE_GAIN    = 10'h153;
  localparam logic [9:0] ADDR_LINE_LENGTH  = 10'h154;
  localparam logic [9:0] ADDR_PAGE_LINES   = 10'h155;
  localparam logic [9:0] ADDR_SCREEN_LEVEL = 10'h156;
  localparam logic [9:0] ADDR_STATUS       = 10'h158;
  localparam logic [9:0] ADDR_IRQ_MASK     = 10'h159;
  localparam logic [9:0] ADDR_BIST_RESULT  = 10'h15A;
  localparam logic [9:0] ADDR_ID           = 10'h15B;

  localparam logic [15:0] ID_VALUE = {12'hD52, 4'(KERNEL_SETS)};

  logic        req_sync;
  logic        probe_sync;
  logic        land;
  logic        land_write;
  logic        land_read;
  logic        coef_hit;
  logic        control_soft;
  logic        soft_next;
  logic [7:0]  status_sticky;
  logic [7:0]  status_events;
  logic [9:0]  status;
  logic [9:0]  irq_mask;
  logic [15:0] read_value;

  // request edge
  dsr_sync u_req_sync (.clk(clk), .rst_n(rst_n), .d(req_toggle), .q(req_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= req_sync;
    end
  end

  assign land       = req_sync ^ ack_toggle;
  assign land_write = land & req_write;
  assign land_read  = land & ~req_write;

  // probe echo
  dsr_sync u_probe_sync (.clk(clk), .rst_n(rst_n), .d(probe_toggle), .q(probe_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_echo <= 1'b0;
    end else begin
      probe_echo <= probe_sync;
    end
  end

  // coefficient port
  assign coef_hit   = (req_addr < 10'h140) && (req_addr[8:5] < 4'(KERNEL_SETS)) && (req_addr[4:0] < 5'd25);
  assign coef_set   = req_addr[8:5];
  assign coef_tap   = req_addr[4:0];
  assign coef_wdata = req_wdata[11:0];
  assign coef_we    = land_write & coef_hit;

  assign coef_rd_set = req_addr[8:5];
  assign coef_rd_tap = req_addr[4:0];

  // configuration registers
  assign soft_next = (land_write && req_addr == ADDR_CONTROL) ? req_wdata[0] : control_soft;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_class_map    <= 64'd0;
      control_soft     <= 1'b0;
      cfg_default_set  <= 4'd0;
      cfg_edge_level   <= 14'd16383;
      cfg_edge_gain    <= 8'd0;
      cfg_line_length  <= 13'd7168;
      cfg_page_lines   <= 14'd9921;
      cfg_screen_level <= 15'd64;
      irq_mask         <= 10'd0;
      soft_reset       <= 1'b0;
      bist_start       <= 1'b0;
    end else begin
      control_soft <= soft_next;
      soft_reset   <= soft_next | bist_busy;
      // A start is judged against the BIST at the landing edge, because the
      // controller is idle again in the cycle after its last busy one and
      // would take a pulse registered at that edge.
      bist_start   <= land_write && req_addr == ADDR_CONTROL && req_wdata[1] && !bist_busy && !bist_start;
      if (land_write) begin
        for (int entry = 0; entry < 16; entry++) begin
          if (req_addr == ADDR_CLASS_MAP + 10'(entry)) begin
            cfg_class_map[4 * entry +: 4] <= req_wdata[3:0];
          end
        end
        case (req_addr)
          ADDR_DEFAULT_SET:  cfg_default_set  <= req_wdata[3:0];
          ADDR_EDGE_LEVEL:   cfg_edge_level   <= req_wdata[13:0];
          ADDR_EDGE_GAIN:    cfg_edge_gain    <= req_wdata[7:0];
          ADDR_LINE_LENGTH:  cfg_line_length  <= req_wdata[12:0];
          ADDR_PAGE_LINES:   cfg_page_lines   <= req_wdata[13:0];
          ADDR_SCREEN_LEVEL: cfg_screen_level <= req_wdata[14:0];
          ADDR_IRQ_MASK:     irq_mask         <= req_wdata[9:0];
          default: ;
        endcase
      end
    end
  end

  // status, an event wins over a clear at the same edge
  assign status_events = {coef_we & page_active, ev_flush_conflict, ev_no_page, ev_pixel_gap,
                          ev_short_line, ev_long_line, bist_done, ev_flush_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= 8'd0;
    end else if (land_write && req_addr == ADDR_STATUS) begin
      status_sticky <= (status_sticky & ~req_wdata[9:2]) | status_events;
    end else begin
      status_sticky <= status_sticky | status_events;
    end
  end

  assign status = {status_sticky, bist_busy, page_active};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_mask);
    end
  end

  // read value at the landing edge
  always_comb begin
    read_value = 16'd0;
    if (req_addr < 10'h140) begin
      read_value = coef_hit ? coef_rd_data : 16'd0;
    end else if (req_addr[9:4] == ADDR_CLASS_MAP[9:4]) begin
      read_value = {12'd0, cfg_class_map[4 * req_addr[3:0] +: 4]};
    end else begin
      case (req_addr)
        ADDR_CONTROL:      read_value = {15'd0, control_soft};
        ADDR_DEFAULT_SET:  read_value = {12'd0, cfg_default_set};
        ADDR_EDGE_LEVEL:   read_value = {2'd0, cfg_edge_level};
        ADDR_EDGE_GAIN:    read_value = {8'd0, cfg_edge_gain};
        ADDR_LINE_LENGTH:  read_value = {3'd0, cfg_line_length};
        ADDR_PAGE_LINES:   read_value = {2'd0, cfg_page_lines};
        ADDR_SCREEN_LEVEL: read_value = {1'd0, cfg_screen_level};
        ADDR_STATUS:       read_value = {6'd0, status};
        ADDR_IRQ_MASK:     read_value = {6'd0, irq_mask};
        ADDR_BIST_RESULT:  read_value = {3'd0, bist_result};
        ADDR_ID:           read_value = ID_VALUE;
        default:           read_value = 16'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (land_read) begin
      ack_rdata <= read_value;
    end
  end

endmodule
