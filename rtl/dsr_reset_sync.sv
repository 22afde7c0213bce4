// Reset synchronizer, asynchronous assert and synchronous release
module dsr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A kept mux cell, because synthesis rebuilt a plain select with an extra
  // rst_n & stage2 term that lets the raw reset reach every register.
  dsr_clock_mux u_bypass (
    .clk0    (stage2),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (rst_out_n)
  );

endmodule
