// Error diffusion to four levels with edge-moved thresholds.
// The error row of the previous output row is read from the error SRAMs one
// 12-pixel word at a time and unpacked into the three upper neighbours. Every
// term but 7*e(x-1,y) is folded into seven per-pixel constants before the loop,
// so the loop itself is one three-operand add per candidate, three sign tests
// and a 4:1 select. Rows that follow each other at a period under 20 cycles take
// the row above from a delay line, because its last word is not yet in the SRAM.
module dsr_rescreen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,

  input  logic         win_valid,
  input  logic         win_first,
  input  logic         win_last,
  input  logic         win_top,

  input  logic [7:0]   filt_pix,
  input  logic         edge_tag,
  input  logic [6:0]   edge_offset,

  output logic         er_req,
  output logic         er_we,
  output logic [9:0]   er_addr,
  output logic [127:0] er_wdata,
  input  logic [127:0] er_rdata,

  output logic [1:0]   out_level,
  output logic         out_tag,
  output logic         out_valid,
  output logic         out_lsync,
  output logic         out_psync
);

  localparam int FIRST_STAGE = 10;
  localparam int LAST_STAGE = 19;
  localparam int CHAIN = 15;
  localparam int SHORT_PERIOD = 19;

  function automatic logic [15:0] carry_save_add(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [15:0] sum_bits;
    logic [14:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    return sum_bits + {carry_bits, 1'b0};
  endfunction

  // Row control, indexed by the cycle after S in which it is valid
  logic valid_at [FIRST_STAGE:LAST_STAGE];
  logic first_at [FIRST_STAGE:LAST_STAGE];
  logic last_at  [FIRST_STAGE:LAST_STAGE];
  logic top_at   [FIRST_STAGE:LAST_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = FIRST_STAGE; c <= LAST_STAGE; c++) begin
        valid_at[c] <= 1'b0;
        first_at[c] <= 1'b0;
        last_at[c]  <= 1'b0;
        top_at[c]   <= 1'b0;
      end
    end else if (soft_reset) begin
      for (int c = FIRST_STAGE; c <= LAST_STAGE; c++) begin
        valid_at[c] <= 1'b0;
        first_at[c] <= 1'b0;
        last_at[c]  <= 1'b0;
        top_at[c]   <= 1'b0;
      end
    end else begin
      valid_at[FIRST_STAGE] <= win_valid;
      first_at[FIRST_STAGE] <= win_valid && win_first;
      last_at[FIRST_STAGE]  <= win_valid && win_last;
      top_at[FIRST_STAGE]   <= win_valid && win_top;
      for (int c = FIRST_STAGE + 1; c <= LAST_STAGE; c++) begin
        valid_at[c] <= valid_at[c - 1];
        first_at[c] <= first_at[c - 1];
        last_at[c]  <= last_at[c - 1];
        top_at[c]   <= top_at[c - 1];
      end
    end
  end

  // Error row reads, cycle S+12
  // Word 0 is read with pixel 0 and word j with pixel 12j-1, so that each word
  // sits in the wrapper's read register for exactly the 12 cycles of its use.
  logic [3:0] read_phase;
  logic [9:0] read_word;
  logic       read_now;
  logic [9:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 4'd0;
      read_word  <= 10'd0;
    end else if (soft_reset) begin
      read_phase <= 4'd0;
      read_word  <= 10'd0;
    end else begin
      if (first_at[11]) begin
        read_phase <= 4'd1;
      end else if (read_phase == 4'd11) begin
        read_phase <= 4'd0;
      end else begin
        read_phase <= read_phase + 4'd1;
      end
      if (read_now) begin
        read_word <= read_address + 10'd1;
      end
    end
  end

  assign read_now = valid_at[12] && (first_at[12] || (read_phase == 4'd0 && !last_at[12]));
  assign read_address = first_at[12] ? 10'd0 : read_word;

  // Row period
  logic [4:0] since_first;
  logic       chain_row;
  logic [1:0] chain_tap;
  logic       chain_now;
  logic [1:0] chain_tap_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first <= 5'd31;
      chain_row   <= 1'b0;
      chain_tap   <= 2'd0;
    end else if (soft_reset) begin
      since_first <= 5'd31;
      chain_row   <= 1'b0;
      chain_tap   <= 2'd0;
    end else begin
      if (first_at[15]) begin
        since_first <= 5'd1;
      end else if (since_first != 5'd31) begin
        since_first <= since_first + 5'd1;
      end
      chain_row <= chain_now;
      chain_tap <= chain_tap_now;
    end
  end

  assign chain_now     = first_at[15] ? since_first <= 5'(SHORT_PERIOD) : chain_row;
  assign chain_tap_now = first_at[15] ? 2'(since_first - 5'd16) : chain_tap;

  // Unpack the row above, cycle S+15
  logic [3:0]        unpack_phase;
  logic signed [9:0] error_chain [CHAIN];
  logic signed [9:0] word_right;
  logic signed [9:0] word_center;
  logic signed [9:0] chain_right;
  logic signed [9:0] chain_center;
  logic signed [9:0] above_right, above, above_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_phase <= 4'd0;
    end else if (soft_reset) begin
      unpack_phase <= 4'd0;
    end else if (first_at[14]) begin
      unpack_phase <= 4'd1;
    end else if (unpack_phase == 4'd11) begin
      unpack_phase <= 4'd0;
    end else begin
      unpack_phase <= unpack_phase + 4'd1;
    end
  end

  always_comb begin
    word_right = 10'sd0;
    for (int p = 0; p < 12; p++) begin
      if (unpack_phase == 4'(p)) begin
        word_right = er_rdata[10*p +: 10];
      end
    end
    word_center  = er_rdata[9:0];
    chain_right  = error_chain[10 + 32'(chain_tap_now)];
    chain_center = error_chain[11 + 32'(chain_tap_now)];
  end

  always_ff @(posedge clk) begin
    if (top_at[15] || last_at[15]) begin
      above_right <= 10'sd0;
    end else begin
      above_right <= chain_now ? chain_right : word_right;
    end
    if (!first_at[15]) begin
      above <= above_right;
    end else if (top_at[15]) begin
      above <= 10'sd0;
    end else begin
      above <= chain_now ? chain_center : word_center;
    end
    above_left <= first_at[15] ? 10'sd0 : above;
  end

  // Row term and level offsets, cycle S+16
  logic signed [14:0] row_term;
  logic signed [9:0]  level_base [4];
  logic signed [10:0] threshold_base [1:3];
  logic               tag_17;

  always_ff @(posedge clk) begin
    row_term <= 15'(above_right) * 3 + 15'(above) * 5 + 15'(above_left) + 15'sd8;
    for (int k = 0; k < 4; k++) begin
      level_base[k] <= $signed({2'b00, filt_pix}) - 10'sd85 * 10'(k);
    end
    for (int k = 1; k < 4; k++) begin
      if (filt_pix[7]) begin
        threshold_base[k] <= $signed({3'b000, filt_pix}) - 11'sd85 * 11'(k) + 11'sd42 + $signed({4'b0000, edge_offset});
      end else begin
        threshold_base[k] <= $signed({3'b000, filt_pix}) - 11'sd85 * 11'(k) + 11'sd42 - $signed({4'b0000, edge_offset});
      end
    end
    tag_17 <= edge_tag;
  end

  // Loop constants, cycle S+17
  // Candidate k is floor((7 e_left + candidate_bias[k] - 1) / 16) = v - 85k, and
  // v >= t_k exactly when 7 e_left + compare_bias[k] - 1 is not negative. The
  // extra 1 lets the loop form 7 e_left as 8 e_left plus the complement of e_left.
  logic signed [15:0] candidate_bias [4];
  logic signed [15:0] compare_bias [1:3];
  logic               tag_18;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      candidate_bias[k] <= 16'(row_term) + 16'(level_base[k]) * 16 + 16'sd1;
    end
    for (int k = 1; k < 4; k++) begin
      compare_bias[k] <= 16'(row_term) + 16'(threshold_base[k]) * 16 + 16'sd1;
    end
    tag_18 <= tag_17;
  end

  // Diffusion loop, cycle S+18
  // Each sum is written as one carry-save step and one carry-propagate add, so
  // the loop holds a single carry chain between error_reg and its input.
  logic signed [9:0]  error_reg;
  logic signed [9:0]  error_left;
  logic [15:0]        eight_left;
  logic [15:0]        not_left;
  logic [15:0]        candidate_sum [4];
  logic [15:0]        compare_sum [1:3];
  logic signed [9:0]  candidate [4];
  logic               at_least [1:3];
  logic [1:0]         level;
  logic signed [9:0]  error_next;

  always_comb begin
    error_left = first_at[18] ? 10'sd0 : error_reg;
    eight_left = {{3{error_left[9]}}, error_left, 3'b000};
    not_left   = ~16'(error_left);
    for (int k = 0; k < 4; k++) begin
      candidate_sum[k] = carry_save_add(eight_left, not_left, candidate_bias[k]);
      if (candidate_sum[k][15] && candidate_sum[k][14:13] != 2'b11) begin
        candidate[k] = -10'sd512;
      end else if (!candidate_sum[k][15] && candidate_sum[k][14:13] != 2'b00) begin
        candidate[k] = 10'sd511;
      end else begin
        candidate[k] = candidate_sum[k][13:4];
      end
    end
    for (int k = 1; k < 4; k++) begin
      compare_sum[k] = carry_save_add(eight_left, not_left, compare_bias[k]);
      at_least[k]    = !compare_sum[k][15];
    end
    if (at_least[3]) begin
      level      = 2'd3;
      error_next = candidate[3];
    end else if (at_least[2]) begin
      level      = 2'd2;
      error_next = candidate[2];
    end else if (at_least[1]) begin
      level      = 2'd1;
      error_next = candidate[1];
    end else begin
      level      = 2'd0;
      error_next = candidate[0];
    end
  end

  always_ff @(posedge clk) begin
    error_reg <= error_next;
    out_level <= level;
    out_tag   <= tag_18;
  end

  assign out_valid = valid_at[19];
  assign out_lsync = first_at[19];
  assign out_psync = first_at[19] && top_at[19];

  // Error row delay line, from cycle S+20
  always_ff @(posedge clk) begin
    error_chain[0] <= error_reg;
    for (int i = 1; i < CHAIN; i++) begin
      error_chain[i] <= error_chain[i - 1];
    end
  end

  // Error row writes, from cycle S+19
  // Word j is written when pixel 12j+11 is in error_reg, and a short last word
  // as many cycles later as if it were full, so the delay line holds it aligned.
  // A write that meets a read goes one cycle later with the line shifted by one.
  logic [3:0] write_phase;
  logic [9:0] write_word;
  logic       tail_active;
  logic [3:0] tail_phase;
  logic [9:0] tail_word;
  logic       late_write;
  logic [9:0] late_word;
  logic       write_due;
  logic [9:0] write_due_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 4'd0;
      write_word  <= 10'd0;
      tail_active <= 1'b0;
      tail_phase  <= 4'd0;
      tail_word   <= 10'd0;
      late_write  <= 1'b0;
      late_word   <= 10'd0;
    end else if (soft_reset) begin
      write_phase <= 4'd0;
      write_word  <= 10'd0;
      tail_active <= 1'b0;
      tail_phase  <= 4'd0;
      tail_word   <= 10'd0;
      late_write  <= 1'b0;
      late_word   <= 10'd0;
    end else begin
      if (first_at[18]) begin
        write_phase <= 4'd0;
        write_word  <= 10'd0;
      end else if (write_phase == 4'd11) begin
        write_phase <= 4'd0;
        write_word  <= write_word + 10'd1;
      end else begin
        write_phase <= write_phase + 4'd1;
      end

      if (valid_at[19] && last_at[19] && write_phase != 4'd11) begin
        tail_active <= 1'b1;
        tail_phase  <= write_phase + 4'd1;
        tail_word   <= write_word;
      end else if (tail_active && tail_phase == 4'd11) begin
        tail_active <= 1'b0;
      end else begin
        tail_phase <= tail_phase + 4'd1;
      end

      late_write <= write_due && read_now;
      late_word  <= write_due_word;
    end
  end

  always_comb begin
    write_due      = 1'b0;
    write_due_word = write_word;
    if (valid_at[19] && write_phase == 4'd11) begin
      write_due = 1'b1;
    end else if (tail_active && tail_phase == 4'd11) begin
      write_due      = 1'b1;
      write_due_word = tail_word;
    end
  end

  // SRAM request
  always_comb begin
    er_req   = 1'b0;
    er_we    = 1'b0;
    er_addr  = read_address;
    er_wdata = 128'd0;
    if (late_write) begin
      er_wdata[119:110] = error_chain[0];
      for (int p = 0; p < 11; p++) begin
        er_wdata[10*p +: 10] = error_chain[11 - p];
      end
    end else begin
      er_wdata[119:110] = error_reg;
      for (int p = 0; p < 11; p++) begin
        er_wdata[10*p +: 10] = error_chain[10 - p];
      end
    end
    if (read_now) begin
      er_req = 1'b1;
    end else if (late_write) begin
      er_req  = 1'b1;
      er_we   = 1'b1;
      er_addr = late_word;
    end else if (write_due) begin
      er_req  = 1'b1;
      er_we   = 1'b1;
      er_addr = write_due_word;
    end
  end

endmodule
