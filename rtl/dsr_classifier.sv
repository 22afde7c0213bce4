// Tile classifier and set lookup. In the last row of a tile row we pick the
// largest of each tile's twelve sums, turn it into a class and a kernel set,
// and write both into the class SRAM of that tile row (CL0 for even tile
// rows, CL1 for odd ones). Meanwhile the rows of each tile row read the other
// class SRAM once per tile and hand its set to the filter as win_set.
module dsr_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         slot_start,
  input  logic [13:0]  slot_y,
  input  logic [12:0]  slot_width,
  input  logic [3:0]   cfg_default_set,
  input  logic [63:0]  cfg_class_map,
  input  logic [14:0]  cfg_screen_level,
  input  logic         tile_done,
  input  logic [8:0]   tile_done_index,
  input  logic         tile_done_odd,
  input  logic [191:0] tile_sums,
  output logic         cl0_req,
  output logic         cl0_we,
  output logic [8:0]   cl0_addr,
  output logic [15:0]  cl0_wdata,
  input  logic [15:0]  cl0_rdata,
  output logic         cl1_req,
  output logic         cl1_we,
  output logic [8:0]   cl1_addr,
  output logic [15:0]  cl1_wdata,
  input  logic [15:0]  cl1_rdata,
  output logic [3:0]   win_set
);

  // Class of sum i, 4 L + a with a = i / 3 and L = i mod 3 + 1
  function automatic logic [3:0] class_of(input int i);
    return 4'(4*(i % 3 + 1) + i / 3);
  endfunction

  function automatic logic [15:0] sum_of(input logic [191:0] sums, input int i);
    return sums[16*i +: 16];
  endfunction

  // Stage 1: pairs
  logic [15:0] best1 [6];
  logic [3:0]  class1 [6];
  logic [14:0] screen_level;
  logic [8:0]  tile1;
  logic        odd1;
  logic        valid1;

  // The level is registered again here, beside the sums. Its register in
  // dsr_regs was placed 1.5 mm away, and that wire took 4.6 ns of the path
  // into stage 1 (18 stages, +1.27 ns at 110 MHz after placement). The copy
  // holds the level that stage 1 used to read, and stage 2 tests the six
  // pair maxima against it. The larger of a pair reaches the level exactly
  // when one of the pair does, so screen2 is the same as before.
  always_ff @(posedge clk) begin
    screen_level <= cfg_screen_level;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if ($signed(sum_of(tile_sums, 2*p + 1)) > $signed(sum_of(tile_sums, 2*p))) begin
        best1[p]  <= sum_of(tile_sums, 2*p + 1);
        class1[p] <= class_of(2*p + 1);
      end else begin
        best1[p]  <= sum_of(tile_sums, 2*p);
        class1[p] <= class_of(2*p);
      end
    end
    tile1   <= tile_done_index;
    odd1    <= tile_done_odd;
  end

  // Stage 2: pairs of pairs, and whether any sum reaches the screen level
  logic [15:0] best2 [3];
  logic [3:0]  class2 [3];
  logic        screen2;
  logic [8:0]  tile2;
  logic        odd2;
  logic        valid2;
  logic [5:0]  reaches;

  for (genvar p = 0; p < 6; p++) begin : g_level
    assign reaches[p] = $signed(best1[p]) >= $signed({1'b0, screen_level});
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if ($signed(best1[2*p + 1]) > $signed(best1[2*p])) begin
        best2[p]  <= best1[2*p + 1];
        class2[p] <= class1[2*p + 1];
      end else begin
        best2[p]  <= best1[2*p];
        class2[p] <= class1[2*p];
      end
    end
    screen2 <= |reaches;
    tile2   <= tile1;
    odd2    <= odd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else if (soft_reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= tile_done;
      valid2 <= valid1;
    end
  end

  // Stage 3: last three, class and set. The earliest sum wins a tie.
  logic       second_beats_first;
  logic       third_beats_first;
  logic       third_beats_second;
  logic [3:0] best_class;
  logic [3:0] tile_class;
  logic [3:0] tile_set;

  assign second_beats_first = $signed(best2[1]) > $signed(best2[0]);
  assign third_beats_first  = $signed(best2[2]) > $signed(best2[0]);
  assign third_beats_second = $signed(best2[2]) > $signed(best2[1]);

  always_comb begin
    if (!second_beats_first && !third_beats_first) begin
      best_class = class2[0];
    end else if (second_beats_first && !third_beats_second) begin
      best_class = class2[1];
    end else begin
      best_class = class2[2];
    end
  end

  assign tile_class = screen2 ? best_class : 4'd0;
  assign tile_set   = cfg_class_map[4*tile_class +: 4];

  // Write queue. Reads have fixed times and take the port first, so a class
  // write can wait; two entries cover a read on each side of a row boundary.
  logic       head_valid;
  logic [8:0] head_tile;
  logic       head_odd;
  logic [7:0] head_word;
  logic       tail_valid;
  logic [8:0] tail_tile;
  logic       tail_odd;
  logic [7:0] tail_word;
  logic       read_now;
  logic       write_now;

  assign write_now = head_valid && !read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (soft_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (write_now || !head_valid) begin
      head_valid <= tail_valid || valid2;
      tail_valid <= tail_valid && valid2;
    end else begin
      tail_valid <= tail_valid || valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now || !head_valid) begin
      if (tail_valid) begin
        head_tile <= tail_tile;
        head_odd  <= tail_odd;
        head_word <= tail_word;
      end else begin
        head_tile <= tile2;
        head_odd  <= odd2;
        head_word <= {tile_class, tile_set};
      end
    end
    if (valid2 && (tail_valid || (head_valid && !write_now))) begin
      tail_tile <= tile2;
      tail_odd  <= odd2;
      tail_word <= {tile_class, tile_set};
    end
  end

  // Read sequence, one tile every 16 cycles from the cycle after slot_start
  // A row of W pixels reads W / 16 whole tiles (reads_left) and then one
  // partial tile if W mod 16 is not 0 (read_partial). Rounding W up to
  // whole tiles put a 9-bit carry chain at the end of the slot start logic
  // of the video input (head_k to reads_left, 37 stages, +1.47 ns at
  // 110 MHz after placement), so the partial tile is kept as a flag.
  logic [8:0] reads_left;
  logic       read_partial;
  logic       reads_pending;
  logic [3:0] read_phase;
  logic [8:0] read_tile;
  logic       read_default;
  logic       read_cl1;
  logic       read_slot;

  assign reads_pending = reads_left != 9'd0 || read_partial;
  assign read_slot     = reads_pending && read_phase == 4'd0;
  assign read_now      = read_slot && !read_default;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left   <= '0;
      read_partial <= 1'b0;
      read_phase   <= '0;
      read_tile    <= '0;
      read_default <= 1'b0;
      read_cl1     <= 1'b0;
    end else if (soft_reset) begin
      reads_left   <= '0;
      read_partial <= 1'b0;
      read_phase   <= '0;
      read_tile    <= '0;
      read_default <= 1'b0;
      read_cl1     <= 1'b0;
    end else if (slot_start) begin
      reads_left   <= slot_width[12:4];
      read_partial <= slot_width[3:0] != 4'd0;
      read_phase   <= '0;
      read_tile    <= '0;
      read_default <= slot_y[13:4] == 10'd0;
      read_cl1     <= !slot_y[4];
    end else if (reads_pending) begin
      read_phase <= read_phase + 4'd1;
      if (read_phase == 4'd0) begin
        read_tile <= read_tile + 9'd1;
        if (reads_left != 9'd0) begin
          reads_left <= reads_left - 9'd1;
        end else begin
          read_partial <= 1'b0;
        end
      end
    end
  end

  // Read data returns three cycles after the request
  logic [2:0] load;
  logic [2:0] load_default;
  logic [2:0] load_cl1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= '0;
    end else if (soft_reset) begin
      load <= '0;
    end else begin
      load <= {load[1:0], read_slot};
    end
  end

  always_ff @(posedge clk) begin
    load_default <= {load_default[1:0], read_default};
    load_cl1     <= {load_cl1[1:0], read_cl1};
    if (load[2]) begin
      if (load_default[2]) begin
        win_set <= cfg_default_set;
      end else if (load_cl1[2]) begin
        win_set <= cl1_rdata[3:0];
      end else begin
        win_set <= cl0_rdata[3:0];
      end
    end
  end

  // SRAM ports
  assign cl0_req   = read_now ? !read_cl1 : (head_valid && !head_odd);
  assign cl0_we    = !read_now;
  assign cl0_addr  = read_now ? read_tile : head_tile;
  assign cl0_wdata = {8'd0, head_word};
  assign cl1_req   = read_now ? read_cl1 : (head_valid && head_odd);
  assign cl1_we    = !read_now;
  assign cl1_addr  = read_now ? read_tile : head_tile;
  assign cl1_wdata = {8'd0, head_word};

endmodule
