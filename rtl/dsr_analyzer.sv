// Screen analyzer, window side. We take the 7x7 window of each output pixel,
// remove its mean, and multiply the centre's deviation with twelve neighbours
// (four directions, lags 1 to 3) in sign-magnitude. The products of the
// pixels of one tile in the row are summed at full width and rounded once
// into the u values that dsr_tile_accum adds to the stored tile sums.
module dsr_analyzer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         slot_start,
  input  logic [13:0]  slot_y,
  input  logic         win_valid,
  input  logic         win_first,
  input  logic         win_last,
  input  logic [391:0] win_pix,
  output logic         fetch,
  output logic [8:0]   fetch_tile,
  output logic         u_valid,
  output logic [8:0]   u_tile,
  output logic         u_row_first,
  output logic         u_row_last,
  output logic         u_row_odd,
  output logic [143:0] u_sums
);

  // Row tags {odd tile row, y mod 16 = 15, y mod 16 = 0}. The next slot starts
  // before the current row has left the window bus, so the tags wait in
  // next_tags until the row's first window and then travel with the pixels.
  logic [2:0] next_tags;
  logic [2:0] row_tags;
  logic [2:0] pixel_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tags <= '0;
      row_tags  <= '0;
    end else if (soft_reset) begin
      next_tags <= '0;
      row_tags  <= '0;
    end else begin
      if (slot_start) begin
        next_tags <= {slot_y[4], slot_y[3:0] == 4'd15, slot_y[3:0] == 4'd0};
      end
      if (win_valid && win_first) begin
        row_tags <= next_tags;
      end
    end
  end

  assign pixel_tags = win_first ? next_tags : row_tags;

  // Pipeline valids and row flags
  logic       valid1, valid2, valid3;
  logic       first1, first2, first3;
  logic       last1, last2, last3;
  logic [2:0] tags1, tags2, tags3, tags4, tags5, tags6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (soft_reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= win_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= win_first;
    first2 <= first1;
    first3 <= first2;
    last1  <= win_last;
    last2  <= last1;
    last3  <= last2;
    tags1  <= pixel_tags;
    tags2  <= tags1;
    tags3  <= tags2;
    tags4  <= tags3;
    tags5  <= tags4;
    tags6  <= tags5;
  end

  // Centre and neighbour pixels, index 0 is the centre and 1 + i feeds q[i]
  logic [7:0] pixel0 [13];
  logic [7:0] pixel1 [13];
  logic [7:0] pixel2 [13];
  logic [7:0] pixel3 [13];

  assign pixel0[0] = win_pix[8*24 +: 8];

  for (genvar a = 0; a < 4; a++) begin : g_direction
    localparam int STEP = (a == 0) ? 1 : (a == 1) ? -6 : (a == 2) ? 7 : 8;
    for (genvar lag = 1; lag <= 3; lag++) begin : g_lag
      assign pixel0[1 + 3*a + lag - 1] = win_pix[8*(24 + lag*STEP) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    pixel1 <= pixel0;
    pixel2 <= pixel1;
    pixel3 <= pixel2;
  end

  // Stage 1: row sums of the window
  logic [10:0] row_sum0 [7];
  logic [10:0] row_sum1 [7];

  for (genvar r = 0; r < 7; r++) begin : g_row
    assign row_sum0[r] = 11'(win_pix[8*(7*r)     +: 8]) + 11'(win_pix[8*(7*r + 1) +: 8])
                       + 11'(win_pix[8*(7*r + 2) +: 8]) + 11'(win_pix[8*(7*r + 3) +: 8])
                       + 11'(win_pix[8*(7*r + 4) +: 8]) + 11'(win_pix[8*(7*r + 5) +: 8])
                       + 11'(win_pix[8*(7*r + 6) +: 8]);
  end

  always_ff @(posedge clk) begin
    row_sum1 <= row_sum0;
  end

  // Stage 2: window sum
  logic [13:0] window_sum2;

  always_ff @(posedge clk) begin
    window_sum2 <= 14'(row_sum1[0]) + 14'(row_sum1[1]) + 14'(row_sum1[2]) + 14'(row_sum1[3])
                 + 14'(row_sum1[4]) + 14'(row_sum1[5]) + 14'(row_sum1[6]);
  end

  // Stage 3: mean
  logic [24:0] scaled_sum;
  logic [7:0]  mean3;

  assign scaled_sum = 25'(window_sum2) * 25'd1337 + 25'd32768;

  always_ff @(posedge clk) begin
    mean3 <= scaled_sum[23:16];
  end

  // Stage 3: tile position of the pixel leaving this stage
  logic [12:0] column;
  logic [12:0] column_next;
  logic        tile_start4;
  logic        tile_end4;
  logic [8:0]  tile4;

  assign column_next = first3 ? 13'd0 : column + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column    <= '0;
      tile_end4 <= 1'b0;
    end else if (soft_reset) begin
      column    <= '0;
      tile_end4 <= 1'b0;
    end else begin
      if (valid3) begin
        column <= column_next;
      end
      tile_end4 <= valid3 && (column_next[3:0] == 4'd15 || last3);
    end
  end

  always_ff @(posedge clk) begin
    tile_start4 <= column_next[3:0] == 4'd0;
    tile4       <= column_next[12:4];
  end

  // dsr_tile_accum reads the stored sums on fetch and adds u three cycles
  // later, so fetch must lead u_valid of the same tile by exactly three.
  assign fetch      = tile_end4 && !tags4[0];
  assign fetch_tile = tile4;

  // Stage 4: deviations from the mean in sign-magnitude
  logic       negative4 [13];
  logic [7:0] magnitude4 [13];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 13; k++) begin
      negative4[k]  <= pixel3[k] < mean3;
      magnitude4[k] <= (pixel3[k] < mean3) ? mean3 - pixel3[k] : pixel3[k] - mean3;
    end
  end

  // Stage 5: products. The tile start flag is kept once per sum so that
  // no single net drives all 252 accumulator bits.
  logic        negative5 [12];
  logic [15:0] product5 [12];
  logic [11:0] tile_start5;
  logic        tile_end5;
  logic [8:0]  tile5;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      negative5[i] <= negative4[0] ^ negative4[i + 1];
      product5[i]  <= magnitude4[0] * magnitude4[i + 1];
    end
    tile_start5 <= {12{tile_start4}};
    tile5       <= tile4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_end5 <= 1'b0;
    end else if (soft_reset) begin
      tile_end5 <= 1'b0;
    end else begin
      tile_end5 <= tile_end4;
    end
  end

  // Stage 6: partial sums over the tile, cleared at its first pixel
  logic [20:0] partial6 [12];
  logic        tile_end6;
  logic [8:0]  tile6;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      partial6[i] <= (tile_start5[i] ? 21'd0 : partial6[i])
                   + ({5'd0, product5[i]} ^ {21{negative5[i]}})
                   + 21'(negative5[i]);
    end
    tile6 <= tile5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_end6 <= 1'b0;
    end else if (soft_reset) begin
      tile_end6 <= 1'b0;
    end else begin
      tile_end6 <= tile_end5;
    end
  end

  // Stage 7: round half away from zero. For negative P, (P + 255) >>> 9
  // equals -((|P| + 256) >> 9), so one adder serves both signs.
  logic [20:0] rounded [12];

  for (genvar i = 0; i < 12; i++) begin : g_round
    assign rounded[i] = partial6[i] + 21'd255 + 21'(!partial6[i][20]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      u_sums[12*i +: 12] <= rounded[i][20:9];
    end
    u_tile      <= tile6;
    u_row_first <= tags6[0];
    u_row_last  <= tags6[1];
    u_row_odd   <= tags6[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else if (soft_reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= tile_end6;
    end
  end

endmodule
