// Kernel coefficient table and per-pixel set select.
// We keep KERNEL_SETS sets of 25 taps, each tap clocked through its own clock
// gate so that a register write needs no feedback mux. The set of each pixel is
// taken three cycles before its window, and the kernel leaves through a mux
// register and a transport register, so it reaches the filter one cycle after
// the window, in step with the pair sums.
module dsr_coef_table #(
  parameter int KERNEL_SETS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift_mode,

  input  logic         coef_we,
  input  logic [3:0]   coef_set,
  input  logic [4:0]   coef_tap,
  input  logic [11:0]  coef_wdata,

  input  logic [3:0]   coef_rd_set,
  input  logic [4:0]   coef_rd_tap,
  output logic [15:0]  coef_rd_data,

  input  logic [3:0]   win_set,
  output logic [11:0]  center_coef,
  output logic [239:0] pair_coef
);

  localparam int PAIRS = 24;

  logic [11:0] center [KERNEL_SETS];
  logic [9:0]  pair   [KERNEL_SETS][PAIRS];

  // coefficient registers
  for (genvar s = 0; s < KERNEL_SETS; s++) begin : g_set
    logic        center_write;
    logic        center_clk;
    logic [11:0] center_value;

    assign center_write = coef_we && coef_set == 4'(s) && coef_tap == 5'd0;

    dsr_clock_gate u_center_gate (
      .clk         (clk),
      .enable      (center_write),
      .test_enable (shift_mode),
      .gclk        (center_clk)
    );

    always_ff @(posedge center_clk or negedge rst_n) begin
      if (!rst_n) begin
        center_value <= 12'd1024;
      end else begin
        center_value <= coef_wdata;
      end
    end

    assign center[s] = center_value;

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair
      logic       pair_write;
      logic       pair_clk;
      logic [9:0] pair_value;

      assign pair_write = coef_we && coef_set == 4'(s) && coef_tap == 5'(k + 1);

      dsr_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_write),
        .test_enable (shift_mode),
        .gclk        (pair_clk)
      );

      always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_value <= 10'd0;
        end else begin
          pair_value <= coef_wdata[9:0];
        end
      end

      assign pair[s][k] = pair_value;
    end
  end

  // register read port
  always_comb begin
    coef_rd_data = 16'd0;
    for (int s = 0; s < KERNEL_SETS; s++) begin
      if (coef_rd_set == 4'(s)) begin
        if (coef_rd_tap == 5'd0) begin
          coef_rd_data = {{4{center[s][11]}}, center[s]};
        end
        for (int k = 0; k < PAIRS; k++) begin
          if (coef_rd_tap == 5'(k + 1)) begin
            coef_rd_data = {{6{pair[s][k][9]}}, pair[s][k]};
          end
        end
      end
    end
  end

  // set select, cycles S+6 and S+7
  logic [3:0] set_taken;
  logic       zero_taken;
  logic [3:0] select_set;
  logic       select_zero;

  always_ff @(posedge clk) begin
    set_taken   <= win_set;
    zero_taken  <= win_set >= 4'(KERNEL_SETS);
    select_set  <= set_taken;
    select_zero <= zero_taken;
  end

  // kernel mux, cycle S+8
  // The table is padded to 16 entries of zeros so that the mux index never
  // leaves the array, whatever KERNEL_SETS is.
  logic [11:0] center_padded [16];
  logic [9:0]  pair_padded   [16][PAIRS];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      center_padded[s] = 12'd0;
      for (int k = 0; k < PAIRS; k++) begin
        pair_padded[s][k] = 10'd0;
      end
    end
    for (int s = 0; s < KERNEL_SETS; s++) begin
      center_padded[s] = center[s];
      for (int k = 0; k < PAIRS; k++) begin
        pair_padded[s][k] = pair[s][k];
      end
    end
  end

  logic [11:0]  center_muxed;
  logic [239:0] pair_muxed;

  always_ff @(posedge clk) begin
    center_muxed <= select_zero ? 12'd0 : center_padded[select_set];
    for (int k = 0; k < PAIRS; k++) begin
      pair_muxed[10*k +: 10] <= select_zero ? 10'd0 : pair_padded[select_set][k];
    end
  end

  // transport stage to the filter, cycle S+9
  always_ff @(posedge clk) begin
    center_coef <= center_muxed;
    pair_coef   <= pair_muxed;
  end

endmodule
