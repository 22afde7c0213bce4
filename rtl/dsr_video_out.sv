// Video output registers, placed beside the east pads
module dsr_video_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_reset,

  input  logic [1:0] out_level,
  input  logic       out_tag,
  input  logic       out_valid,
  input  logic       out_lsync,
  input  logic       out_psync,

  output logic [1:0] vout_pix,
  output logic       vout_tag,
  output logic       vout_valid,
  output logic       vout_lsync,
  output logic       vout_psync
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_pix   <= 2'd0;
      vout_tag   <= 1'b0;
      vout_valid <= 1'b0;
      vout_lsync <= 1'b0;
      vout_psync <= 1'b0;
    end else if (soft_reset) begin
      vout_pix   <= 2'd0;
      vout_tag   <= 1'b0;
      vout_valid <= 1'b0;
      vout_lsync <= 1'b0;
      vout_psync <= 1'b0;
    end else begin
      vout_pix   <= out_valid ? out_level : 2'd0;
      vout_tag   <= out_valid && out_tag;
      vout_valid <= out_valid;
      vout_lsync <= out_valid && out_lsync;
      vout_psync <= out_valid && out_psync;
    end
  end

endmodule
