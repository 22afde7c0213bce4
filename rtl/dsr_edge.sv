// Edge map from box sums across the whole window.
// We split the window around its center row and column into four 3x3 corner
// blocks and four 1x3 side blocks, so both gradients share the same eight block
// sums. The tag and the threshold offset leave in step with the filter result.
module dsr_edge (
  input  logic         clk,
  input  logic [391:0] win_pix,
  input  logic [13:0]  cfg_edge_level,
  input  logic [7:0]   cfg_edge_gain,
  output logic         edge_tag,
  output logic [6:0]   edge_offset
);

  function automatic logic [7:0] pixel(logic [391:0] window, int dx, int dy);
    return window[8*(7*(dy + 3) + dx + 3) +: 8];
  endfunction

  // block sums, cycle S+9
  logic [11:0] top_left, top_right, bottom_left, bottom_right;
  logic [9:0]  top_middle, bottom_middle, middle_left, middle_right;

  always_ff @(posedge clk) begin
    top_left      <= 12'(pixel(win_pix, -3, -3)) + 12'(pixel(win_pix, -2, -3)) + 12'(pixel(win_pix, -1, -3))
                     + 12'(pixel(win_pix, -3, -2)) + 12'(pixel(win_pix, -2, -2)) + 12'(pixel(win_pix, -1, -2))
                     + 12'(pixel(win_pix, -3, -1)) + 12'(pixel(win_pix, -2, -1)) + 12'(pixel(win_pix, -1, -1));
    top_right     <= 12'(pixel(win_pix, 1, -3)) + 12'(pixel(win_pix, 2, -3)) + 12'(pixel(win_pix, 3, -3))
                     + 12'(pixel(win_pix, 1, -2)) + 12'(pixel(win_pix, 2, -2)) + 12'(pixel(win_pix, 3, -2))
                     + 12'(pixel(win_pix, 1, -1)) + 12'(pixel(win_pix, 2, -1)) + 12'(pixel(win_pix, 3, -1));
    bottom_left   <= 12'(pixel(win_pix, -3, 1)) + 12'(pixel(win_pix, -2, 1)) + 12'(pixel(win_pix, -1, 1))
                     + 12'(pixel(win_pix, -3, 2)) + 12'(pixel(win_pix, -2, 2)) + 12'(pixel(win_pix, -1, 2))
                     + 12'(pixel(win_pix, -3, 3)) + 12'(pixel(win_pix, -2, 3)) + 12'(pixel(win_pix, -1, 3));
    bottom_right  <= 12'(pixel(win_pix, 1, 1)) + 12'(pixel(win_pix, 2, 1)) + 12'(pixel(win_pix, 3, 1))
                     + 12'(pixel(win_pix, 1, 2)) + 12'(pixel(win_pix, 2, 2)) + 12'(pixel(win_pix, 3, 2))
                     + 12'(pixel(win_pix, 1, 3)) + 12'(pixel(win_pix, 2, 3)) + 12'(pixel(win_pix, 3, 3));
    top_middle    <= 10'(pixel(win_pix, 0, -3)) + 10'(pixel(win_pix, 0, -2)) + 10'(pixel(win_pix, 0, -1));
    bottom_middle <= 10'(pixel(win_pix, 0, 1)) + 10'(pixel(win_pix, 0, 2)) + 10'(pixel(win_pix, 0, 3));
    middle_left   <= 10'(pixel(win_pix, -3, 0)) + 10'(pixel(win_pix, -2, 0)) + 10'(pixel(win_pix, -1, 0));
    middle_right  <= 10'(pixel(win_pix, 1, 0)) + 10'(pixel(win_pix, 2, 0)) + 10'(pixel(win_pix, 3, 0));
  end

  // gradients, cycle S+10
  logic signed [13:0] gradient_x, gradient_y;

  always_ff @(posedge clk) begin
    gradient_x <= 14'(top_right) + 14'(middle_right) + 14'(bottom_right)
                  - 14'(top_left) - 14'(middle_left) - 14'(bottom_left);
    gradient_y <= 14'(bottom_left) + 14'(bottom_middle) + 14'(bottom_right)
                  - 14'(top_left) - 14'(top_middle) - 14'(top_right);
  end

  // magnitude, cycle S+11
  logic [13:0] magnitude_x, magnitude_y;
  logic [13:0] gradient;

  assign magnitude_x = gradient_x < 0 ? 14'(-gradient_x) : 14'(gradient_x);
  assign magnitude_y = gradient_y < 0 ? 14'(-gradient_y) : 14'(gradient_y);

  always_ff @(posedge clk) begin
    gradient <= magnitude_x + magnitude_y;
  end

  // tag and gain, cycle S+12
  logic        tag_0;
  logic [21:0] gained;
  logic [13:0] scaled;

  assign gained = gradient * cfg_edge_gain;

  always_ff @(posedge clk) begin
    tag_0  <= gradient >= cfg_edge_level;
    scaled <= gained[21:8];
  end

  // offset limit, cycle S+13
  logic [6:0] offset_0;
  logic       tag_1;

  always_ff @(posedge clk) begin
    offset_0 <= scaled > 14'd127 ? 7'd127 : scaled[6:0];
    tag_1    <= tag_0;
  end

  // balance to the filter result, cycles S+14 and S+15
  logic [6:0] offset_1;
  logic       tag_2;

  always_ff @(posedge clk) begin
    offset_1    <= offset_0;
    tag_2       <= tag_1;
    edge_offset <= offset_1;
    edge_tag    <= tag_2;
  end

endmodule
