// Memory BIST controller
//
// A start pulse raises bist_busy, which holds the soft reset, and after the
// functional enables have drained the controller raises bist_mode and runs
// March C- {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}
// over a 10-bit address on every wrapper at once, one operation per cycle.
// Each wrapper compares its own read data and keeps a sticky fail, and the 13
// fails are copied to bist_result when the run ends. The 512-word wrappers
// drop the upper half of the range themselves.
//
// With the start pulse in cycle s, bist_busy is high in cycles s+1 to s+10254
// (8 settle, 2 enter, 10,240 march, 2 drain and 2 leave cycles) and bist_done
// pulses in cycle s+10255, so a run takes exactly 10,255 cycles from start to
// done. bist_mode is high in cycles s+9 to s+10252.
module dsr_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic [12:0] bist_fail,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [12:0] bist_result,
  output logic        bist_mode,
  output logic        bist_req,
  output logic        bist_we,
  output logic [9:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SETTLE = 3'd1;
  localparam logic [2:0] ENTER  = 3'd2;
  localparam logic [2:0] MARCH  = 3'd3;
  localparam logic [2:0] DRAIN  = 3'd4;
  localparam logic [2:0] LEAVE  = 3'd5;

  // The soft reset register follows bist_busy one cycle later, and the
  // functional units drop their requests one cycle after that. Eight settle
  // cycles leave the macro pins idle for at least four cycles before
  // A_BIST_EN rises, two more than the SRAM needs, as margin for a unit that
  // takes a cycle longer to drop its request.
  localparam logic [2:0] SETTLE_LAST = 3'd7;

  logic [2:0] phase;
  logic [2:0] timer;
  logic [2:0] element;
  logic       second_op;
  logic       last_op;
  logic       last_address;
  logic       descending;

  // march position
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (bist_addr == 10'd0) : (bist_addr == 10'd1023);
  assign last_op      = (element == 3'd0) | (element == 3'd5) | second_op;

  // operation decode
  always_comb begin
    bist_req   = (phase == MARCH);
    bist_we    = (element == 3'd0) | second_op;
    bist_check = ~bist_we;
    case (element)
      3'd1, 3'd3: bist_data = second_op;
      3'd2, 3'd4: bist_data = ~second_op;
      default:    bist_data = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      timer       <= 3'd0;
      element     <= 3'd0;
      second_op   <= 1'b0;
      bist_addr   <= 10'd0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      bist_mode   <= 1'b0;
      bist_clear  <= 1'b0;
      bist_result <= 13'd0;
    end else begin
      bist_done  <= 1'b0;
      bist_clear <= 1'b0;
      timer      <= timer + 3'd1;
      case (phase)
        IDLE: begin
          if (bist_start) begin
            phase       <= SETTLE;
            timer       <= 3'd0;
            bist_busy   <= 1'b1;
            bist_clear  <= 1'b1;
            bist_result <= 13'd0;
          end
        end
        SETTLE: begin
          if (timer == SETTLE_LAST) begin
            phase     <= ENTER;
            timer     <= 3'd0;
            bist_mode <= 1'b1;
          end
        end
        ENTER: begin
          if (timer == 3'd1) begin
            phase     <= MARCH;
            element   <= 3'd0;
            second_op <= 1'b0;
            bist_addr <= 10'd0;
          end
        end
        MARCH: begin
          timer <= 3'd0;
          if (last_op) begin
            second_op <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                phase <= DRAIN;
              end
              // elements 3 and 4 run downwards
              bist_addr <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end else begin
              bist_addr <= descending ? bist_addr - 10'd1 : bist_addr + 10'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
        end
        DRAIN: begin
          if (timer == 3'd1) begin
            phase     <= LEAVE;
            timer     <= 3'd0;
            bist_mode <= 1'b0;
          end
        end
        LEAVE: begin
          if (timer == 3'd1) begin
            phase       <= IDLE;
            bist_busy   <= 1'b0;
            bist_done   <= 1'b1;
            bist_result <= bist_fail;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
