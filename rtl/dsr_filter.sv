// 7x7 descreen filter with point-symmetric kernel.
// Each pair tap first adds its two window pixels, so 25 multiplies cover the 49
// positions. The kernel arrives one cycle after the window, with the pair sums.
// The products are summed in two registered steps, and the sum is rounded half
// to even at 1/1024 and clipped to a pixel. The result is held two more cycles
// so that it meets the edge map and the error row terms.
module dsr_filter (
  input  logic         clk,
  input  logic [391:0] win_pix,
  input  logic [11:0]  center_coef,
  input  logic [239:0] pair_coef,
  output logic [7:0]   filt_pix
);

  localparam int PAIRS = 24;
  localparam int GROUPS = 5;

  // pair sums, cycle S+9
  logic [7:0] center_pix;
  logic [8:0] pair_sum [PAIRS];

  always_ff @(posedge clk) begin
    center_pix <= win_pix[8*24 +: 8];
    for (int k = 0; k < PAIRS; k++) begin
      pair_sum[k] <= {1'b0, win_pix[8*k +: 8]} + {1'b0, win_pix[8*(48 - k) +: 8]};
    end
  end

  // multiply, cycle S+10
  logic signed [19:0] product [PAIRS + 1];

  always_ff @(posedge clk) begin
    product[0] <= $signed({1'b0, center_pix}) * $signed(center_coef);
    for (int k = 0; k < PAIRS; k++) begin
      product[k + 1] <= 20'($signed({1'b0, pair_sum[k]}) * $signed(pair_coef[10*k +: 10]));
    end
  end

  // group sums, cycle S+11
  logic signed [22:0] group_sum [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= 23'(product[5*g]) + 23'(product[5*g + 1]) + 23'(product[5*g + 2])
                      + 23'(product[5*g + 3]) + 23'(product[5*g + 4]);
    end
  end

  // kernel sum, cycle S+12
  logic signed [23:0] kernel_sum;

  always_ff @(posedge clk) begin
    kernel_sum <= 24'(group_sum[0]) + 24'(group_sum[1]) + 24'(group_sum[2])
                  + 24'(group_sum[3]) + 24'(group_sum[4]);
  end

  // round half to even and clip, cycle S+13
  logic signed [13:0] quotient;
  logic               round_up;
  logic signed [14:0] rounded;
  logic [7:0]         clipped;

  always_comb begin
    quotient = kernel_sum[23:10];
    round_up = kernel_sum[9] && (kernel_sum[8:0] != 9'd0 || kernel_sum[10]);
    rounded  = 15'(quotient) + 15'(round_up);
    if (rounded < 0) begin
      clipped = 8'd0;
    end else if (rounded > 255) begin
      clipped = 8'd255;
    end else begin
      clipped = rounded[7:0];
    end
  end

  // balance to the rescreen, cycles S+14 and S+15
  logic [7:0] pix_delay [3];

  always_ff @(posedge clk) begin
    pix_delay[0] <= clipped;
    pix_delay[1] <= pix_delay[0];
    pix_delay[2] <= pix_delay[1];
  end

  assign filt_pix = pix_delay[2];

endmodule
