// 7x7 window former. Each window row is a seven-pixel shift register fed by
// the source that the row select names (the live row or one of LB0..LB5), so
// rows above or below the page are replicated on entry. Columns outside the
// row are replicated by the border select, whose result is registered to
// drive the window bus.
module dsr_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic [7:0]   live_pix,
  input  logic [47:0]  lb_pix,
  input  logic [20:0]  row_sel,
  input  logic         col_valid,
  input  logic         col_first,
  input  logic         col_last,
  input  logic         col_top,
  input  logic [1:0]   col_left,
  input  logic [1:0]   col_right,
  output logic         win_valid,
  output logic         win_first,
  output logic         win_last,
  output logic         win_top,
  output logic [391:0] win_pix
);

  logic [7:0] source [7];
  logic [7:0] entry  [7];
  logic [7:0] tap    [7][7];
  logic [7:0] border [7][7];

  // Row sources
  always_comb begin
    source[0] = live_pix;
    for (int i = 1; i < 7; i++) begin
      source[i] = lb_pix[8 * (i - 1) +: 8];
    end
    for (int r = 0; r < 7; r++) begin
      entry[r] = source[0];
      for (int i = 1; i < 7; i++) begin
        if (row_sel[3 * r +: 3] == 3'(i)) begin
          entry[r] = source[i];
        end
      end
    end
  end

  // Pixel array, column 6 newest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 7; r++) begin
        for (int k = 0; k < 7; k++) begin
          tap[r][k] <= '0;
        end
      end
    end else begin
      for (int r = 0; r < 7; r++) begin
        for (int k = 0; k < 6; k++) begin
          tap[r][k] <= tap[r][k + 1];
        end
        tap[r][6] <= entry[r];
      end
    end
  end

  // Column border select
  always_comb begin
    for (int r = 0; r < 7; r++) begin
      border[r][3] = tap[r][3];
      for (int d = 1; d < 4; d++) begin
        border[r][3 - d] = tap[r][3 - d];
        border[r][3 + d] = tap[r][3 + d];
        if (int'(col_left) < d) begin
          border[r][3 - d] = tap[r][3 - int'(col_left)];
        end
        if (int'(col_right) < d) begin
          border[r][3 + d] = tap[r][3 + int'(col_right)];
        end
      end
    end
  end

  // Window bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last  <= 1'b0;
      win_top   <= 1'b0;
    end else if (soft_reset) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last  <= 1'b0;
      win_top   <= 1'b0;
    end else begin
      win_valid <= col_valid;
      win_first <= col_valid & col_first;
      win_last  <= col_valid & col_last;
      win_top   <= col_valid & col_top;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pix <= '0;
    end else begin
      for (int r = 0; r < 7; r++) begin
        for (int k = 0; k < 7; k++) begin
          win_pix[8 * (7 * r + k) +: 8] <= border[r][k];
        end
      end
    end
  end

endmodule
