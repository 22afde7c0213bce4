// Tile-sum accumulator. Each tile's twelve 16-bit sums sit at address t of
// TS0 to TS2 and get one read-modify-write per row. The analyzer announces a
// tile three cycles before its u values arrive, so we read then and add the
// u values to the read data with saturation as they come. In the last row of
// a tile row the finished sums also go to the classifier.
module dsr_tile_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         fetch,
  input  logic [8:0]   fetch_tile,
  input  logic         u_valid,
  input  logic [8:0]   u_tile,
  input  logic         u_row_first,
  input  logic         u_row_last,
  input  logic         u_row_odd,
  input  logic [143:0] u_sums,
  output logic         ts0_req,
  output logic         ts0_we,
  output logic [8:0]   ts0_addr,
  output logic [63:0]  ts0_wdata,
  input  logic [63:0]  ts0_rdata,
  output logic         ts1_req,
  output logic         ts1_we,
  output logic [8:0]   ts1_addr,
  output logic [63:0]  ts1_wdata,
  input  logic [63:0]  ts1_rdata,
  output logic         ts2_req,
  output logic         ts2_we,
  output logic [8:0]   ts2_addr,
  output logic [63:0]  ts2_wdata,
  input  logic [63:0]  ts2_rdata,
  output logic         tile_done,
  output logic [8:0]   tile_done_index,
  output logic         tile_done_odd,
  output logic [191:0] tile_sums
);

  // Add and saturate. The first row of a tile row takes the u values alone,
  // selected after the adders because u_row_first drives all 192 bits.
  logic [191:0] stored;
  logic [191:0] updated;

  assign stored = {ts2_rdata, ts1_rdata, ts0_rdata};

  for (genvar i = 0; i < 12; i++) begin : g_sum
    logic [15:0] unit;
    logic [16:0] total;
    logic [15:0] saturated;

    assign unit  = {{4{u_sums[12*i + 11]}}, u_sums[12*i +: 12]};
    assign total = {stored[16*i + 15], stored[16*i +: 16]} + {unit[15], unit};

    always_comb begin
      if (total[16] != total[15]) begin
        saturated = total[16] ? 16'h8000 : 16'h7fff;
      end else begin
        saturated = total[15:0];
      end
    end

    assign updated[16*i +: 16] = u_row_first ? unit : saturated;
  end

  // Result register, which is also the write data
  logic [8:0] result_tile;
  logic       write_pending;

  always_ff @(posedge clk) begin
    if (u_valid) begin
      tile_sums     <= updated;
      result_tile   <= u_tile;
      tile_done_odd <= u_row_odd;
    end
  end

  assign tile_done_index = result_tile;

  // A read takes the port first. The write then goes one cycle later, which
  // is before the next u values can arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      tile_done     <= 1'b0;
    end else if (soft_reset) begin
      write_pending <= 1'b0;
      tile_done     <= 1'b0;
    end else begin
      write_pending <= u_valid || (write_pending && fetch);
      tile_done     <= u_valid && u_row_last;
    end
  end

  // SRAM ports
  logic       access;
  logic       write;
  logic [8:0] address;

  assign access  = fetch || write_pending;
  assign write   = !fetch;
  assign address = fetch ? fetch_tile : result_tile;

  assign ts0_req   = access;
  assign ts0_we    = write;
  assign ts0_addr  = address;
  assign ts0_wdata = tile_sums[63:0];
  assign ts1_req   = access;
  assign ts1_we    = write;
  assign ts1_addr  = address;
  assign ts1_wdata = tile_sums[127:64];
  assign ts2_req   = access;
  assign ts2_we    = write;
  assign ts2_addr  = address;
  assign ts2_wdata = tile_sums[191:128];

endmodule
