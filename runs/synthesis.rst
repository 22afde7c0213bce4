First synthesis and the choice of KERNEL_SETS
=============================================

The first synthesis of the whole chip was run at six, eight and ten kernel
sets, at the slow corner with the platform LEFs (no wire-load model),
registers kept and the functional constraints. Counts are of standard cells
without the 13 macros and 64 pads; buffers and ties are the synthesis tool's
own.

.. list-table::
   :header-rows: 1

   * - ``KERNEL_SETS``
     - Cells
     - Buffers
     - Ties
     - Logic cells
     - ``dsr_coef_table`` logic cells
   * - 6
     - 49,173
     - 2,253
     - 2
     - 46,918
     - 3,371
   * - 8
     - 50,812
     - 2,226
     - 2
     - 48,584
     - 4,253
   * - 10
     - 53,138
     - 2,639
     - 2
     - 50,497
     - 5,409

The table costs only about 430 logic cells a set, because each coefficient
is a bank of flops behind its own clock gate. The count is dominated by the
filter and the analyzer, which do not depend on the number of sets:

.. list-table::
   :header-rows: 1

   * - Unit (six sets)
     - Logic cells
     - Plan
   * - ``dsr_filter``
     - 13,522
     - 18,000 with the table
   * - ``dsr_analyzer``, ``dsr_tile_accum``, ``dsr_classifier``
     - 11,322
     - 6,000
   * - ``dsr_coef_table``
     - 3,371
     -
   * - ``dsr_video_in``
     - 3,244
     - 600
   * - ``dsr_window``
     - 2,320
     - 1,500
   * - ``dsr_rescreen``
     - 2,259
     - 1,500
   * - ``dsr_regs``, ``dsr_spi``
     - 2,490
     - 1,200
   * - ``dsr_edge``
     - 1,707
     - 900
   * - line ports and SRAM wrappers
     - 4,450
     - 2,500

Six sets is the setting nearest the planned 32,000 cells, so ``KERNEL_SETS``
is 6. Even there the count is 46,900 logic cells, 47% over the estimate.
Nothing was added or cut to move it. The cell area is 0.84 mm2 before scan,
inside the plan's 0.9 to 1.1 mm2 after scan and repair, because most of the
extra cells are small gates of the multipliers and adder trees (the kit has
no full adder).

The unit figures come from the trial runs at each setting. The figures of
the current netlist are printed by ``make synth`` into
``build/synth/reports/units.txt``.

Cells by structure at the frozen RTL
====================================

The frozen RTL (commit 33bf1f4, unchanged in commit 26ad9a3) was counted in
two runs at six kernel sets, both with the libraries, constraints and
options of ``make synth``:

* ``make synth`` writes the flat netlist that the layout takes.
* ``make cell-structure`` synthesizes the RTL again with every module kept
  whole, so that no logic is shared or moved across a module border, and
  writes the netlist by module. ``scripts/cell_structure.py`` then charges
  each combinational cell to the registers and module outputs that it feeds,
  in equal shares where it feeds several, and sorts the registers of
  ``dsr_video_in``, ``dsr_window``, ``dsr_analyzer``, ``dsr_tile_accum`` and
  ``dsr_classifier`` into functions and structure classes. It also counts
  the register bits of the RTL declarations and fails if they differ from
  the flops of the netlist. A second synthesis in the same target may drop
  registers that are constant or equal to another bit, and lists them.

A logic cell here is any standard cell but the buffers and ties that
synthesis adds, so flops, clock gates, clock muxes and delay cells count.
Macros and pads do not.

.. list-table:: Chip totals
   :header-rows: 1

   * - Run
     - Standard cells
     - Buffers and ties
     - Logic cells
     - Flops
   * - ``make synth``, flat
     - 49,175
     - 2,166
     - 47,009
     - 9,411
   * - ``make cell-structure``, modules whole
     - 50,779
     - 2,563
     - 48,216
     - 9,412
   * - the same, free to drop registers
     - 50,006
     - 2,561
     - 47,445
     - 9,238

The flat netlist has 47,009 logic cells, 47% over the estimate of 32,000.
The first synthesis above measured 46,918 before the last RTL change (the
row packer) and the later changes to the synthesis script. The flat netlist is 2.5% smaller than the sum of the
whole modules because synthesis shares and simplifies logic across module
borders there, and in doing so it leaves 2,116 logic cells in the top level
that belong to no unit. The unit figures below are therefore taken from the
run with whole modules, where every cell comes from the RTL of its own
module. The 9,412 flops of that run match the 9,412 register bits of the RTL.
The flat netlist has one flop fewer, an unused bit of the SPI request word.

Units against the plan
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Whole modules
     - Flat netlist
   * - ``dsr_video_in``
     - 600
     - 3,992
     - 3,306
   * - ``dsr_line_port`` (x6)
     - 2,500
     - 1,680
     - 1,152
   * - ``dsr_window``
     - 1,500
     - 1,970
     - 2,310
   * - ``dsr_analyzer``, ``dsr_tile_accum``, ``dsr_classifier``
     - 6,000
     - 12,529
     - 11,285
   * - ``dsr_coef_table`` with its 150 clock gates, ``dsr_filter``
     - 18,000 at 8 sets
     - 18,510
     - 17,006
   * - ``dsr_edge``
     - 900
     - 2,723
     - 1,730
   * - ``dsr_rescreen``
     - 1,500
     - 2,586
     - 2,260
   * - ``dsr_video_out``
     - 100
     - 12
     - 6
   * - ``dsr_spi``, ``dsr_regs``
     - 1,200
     - 1,032
     - 2,484
   * - ``dsr_mbist``
     - 2,500
     - 204
     - 195
   * - SRAM wrappers (x13)
     - not estimated
     - 2,948
     - 3,130
   * - ``dsr_clock_ctrl``, ``dsr_reset_sync``
     - 100
     - 30
     - 29
   * - top level, no unit
     -
     - 0
     - 2,116
   * - total
     - 34,900
     - 48,216
     - 47,009

The whole modules exceed the plan by 13,300 cells. The video input and the
analyzer group account for 9,900 of them, the edge map and the rescreen for
2,900, and the SRAM wrappers, whose pin registers, read data registers and
BIST compare had no estimate, for 2,948. The BIST controller and the line
ports come out 3,100 cells under their estimates, and the coefficient table
and the filter are within 3% of theirs.

By structure
------------

In the five units below every cell is charged to a group of registers. A
group's cells are the logic that computes it, so the group gets the class of
the operator that dominates that logic. A group whose input logic is a
compare followed by a select counts as comparators, for example.

.. list-table:: Logic cells by structure class (modules whole)
   :header-rows: 1

   * - Unit
     - Flops
     - Adders and subtractors
     - Comparators
     - Multipliers
     - Multiplexers
     - Other logic
     - Total
   * - ``dsr_video_in``
     - 721
     - 1,572
     - 219
     - 0
     - 1,387
     - 93
     - 3,992
   * - ``dsr_window``
     - 788
     - 0
     - 0
     - 0
     - 1,178
     - 4
     - 1,970
   * - ``dsr_analyzer``
     - 1,230
     - 4,320
     - 163
     - 3,373
     - 0
     - 53
     - 9,139
   * - ``dsr_tile_accum``
     - 204
     - 1,451
     - 0
     - 0
     - 39
     - 11
     - 1,705
   * - ``dsr_classifier``
     - 279
     - 101
     - 1,185
     - 0
     - 96
     - 24
     - 1,685
   * - total
     - 3,222
     - 7,444
     - 1,567
     - 3,373
     - 2,700
     - 185
     - 18,491

The kit has no full adder and no flop with an enable, and synthesis picks
the kit's mux cell only once in the chip, apart from the clock muxes that
the RTL places. Each adder bit is therefore built from XOR, XNOR, NAND and
AND-OR cells, each select from AND-OR and NAND cells, and every register
that holds its value when not loaded needs a select in front of each bit.
Of the 9,139 cells of the analyzer, for example, 1,756 are XOR or XNOR
cells, 2,523 AND-OR or OR-AND cells and 3,098 NAND or NOR cells.

Video input
~~~~~~~~~~~

.. list-table:: ``dsr_video_in``
   :header-rows: 1

   * - Function
     - Registers (bits)
     - Flops
     - Gates
     - Main class
   * - input register and gap fill
     - ``in_data`` (8), ``in_width`` (13), ``in_lines`` (14), ``live_1`` to
       ``live_3`` (3 x 8), three input flags
     - 62
     - 33
     - comparators
   * - row, slot and column counters
     - ``row_left``, ``row_col``, ``slot_left``, ``slot_col``,
       ``column_left`` (5 x 13), ``col_left`` (2), ten flags
     - 77
     - 470
     - adders
   * - page state and line period
     - ``page_w`` (13), ``page_lines``, ``page_rows`` (2 x 14),
       ``page_period``, ``gap_count``, ``ref_count`` (3 x 24), two flags
     - 115
     - 393
     - adders, multiplexers
   * - flush queue
     - two entries of ``queue_valid``, ``queue_w`` (13), ``queue_h`` (14),
       ``queue_p`` (24), ``queue_newer`` (3), ``queue_age`` (24), and
       ``head_k`` (2)
     - 160
     - 889
     - adders, multiplexers
   * - slot start
     - ``param_w`` (13), ``param_y`` (14), ``param_base``, ``param_hi``,
       ``param_ptr`` (3 x 3), ``param_off`` (4), two flags
     - 42
     - 421
     - comparators, multiplexers, adders
   * - window row sources
     - ``row_sel`` (7 x 3), ``go_delay``, ``window_delay`` (2 x 3)
     - 27
     - 338
     - adders
   * - row packer and line buffer writes
     - ``pack``, ``lb_wdata``, ``spare_wdata`` (3 x 64), ``lb_wr_addr``,
       ``spare_addr`` (2 x 10), three targets, ``write_ptr``, ``lb_byte``,
       ``read_delay`` (5 x 3), two flags
     - 232
     - 696
     - multiplexers
   * - status events
     - six event flags
     - 6
     - 31
     - comparators
   * - total
     -
     - 721
     - 3,271
     -

The function behind each row comes from the functional specification
(Video stream) and the implementation plan (Units):

* The input register clamps ``LINE_LENGTH`` to 64 to 7,168 and
  ``PAGE_LINES`` to at least 1 and holds the last pixel, which fills a pixel
  gap. The live row is delayed by three cycles to meet the line buffer
  reads.
* A row occupies exactly ``W`` cycles whatever ``vin_valid`` does, and a
  slot outputs exactly ``W`` pixels on its own timing, since a flush slot can
  run with no row or with a row of the next page. The window columns follow
  a few cycles later on their own count. Each of the three needs a 13-bit
  countdown, and the input row and the slot each need a 13-bit column.
* A flush slot starts at the earlier of the next row and ``R_prev + P``.
  That needs the measured line period ``P``, the cycles since the last row
  and the cycles since the slot's reference cycle, each in a saturating
  24-bit counter. The specification puts no bound on ``P``, and 24 bits
  cover line periods up to 168 ms.
* At most two pages can have flush slots waiting, and a row can close one
  page and cut another in the same cycle. The queue keeps ``W``, ``H``,
  ``P``, the rows stored since and the age of the last row for each page,
  and appends up to two pages and pops one in the same cycle. The ages are
  24-bit saturating counters of their own, which makes ``queue_age`` the
  largest single group (48 flops and 383 gates).
* A starting slot takes its row length, output row, top flag and line buffer
  window (newest row, offset and write pointer) from either the flush queue
  or the starting row.
* The line buffers rotate, so each of the seven window rows finds its buffer
  as ``(pointer - m) mod 6``, clamped to the rows that the page has
  (implementation plan, Units). That is seven small subtract, clamp and
  wrap circuits, 338 gates in all.
* Each stored row is packed into 64-bit words, and a word waits for a cycle
  without a read in a queue of two words (implementation plan, Memories).
  Three 64-bit registers with their byte and word selects make this the
  second largest function.

Window
~~~~~~

.. list-table:: ``dsr_window``
   :header-rows: 1

   * - Function
     - Registers (bits)
     - Flops
     - Gates
     - Main class
   * - pixel array and row sources
     - ``tap`` (7 x 7 x 8)
     - 392
     - 371
     - multiplexers
   * - border select and window bus
     - ``win_pix`` (49 x 8)
     - 392
     - 807
     - multiplexers
   * - window flags
     - four flags
     - 4
     - 4
     - other logic

Each window row enters from one of seven sources (the live row or one of
the six line buffers), which is an 8-bit, seven-way select per row. The
border select replicates the end pixels for up to three columns on either
side, and the window bus is registered because the analyzer, the filter and
the edge map all read it (implementation plan, Latency: window array and
border select, two cycles).

Analyzer
~~~~~~~~

.. list-table:: ``dsr_analyzer``
   :header-rows: 1

   * - Function
     - Registers (bits)
     - Flops
     - Gates
     - Main class
   * - window sum and mean
     - ``row_sum1`` (7 x 11), ``window_sum2`` (14), ``mean3`` (8)
     - 99
     - 2,121
     - adders, one constant multiplier
   * - pixels held for the mean
     - ``pixel1`` to ``pixel3`` (3 x 13 x 8)
     - 312
     - 0
     - registers
   * - deviations
     - ``negative4`` (13 x 1), ``magnitude4`` (13 x 8)
     - 117
     - 619
     - subtractors, comparators
   * - products
     - ``product5`` (12 x 16), ``negative5`` (12 x 1)
     - 204
     - 3,167
     - multipliers
   * - tile partial sums and rounding
     - ``partial6`` (12 x 21), ``u_sums`` (12 x 12)
     - 396
     - 1,896
     - adders
   * - tile position and row tags
     - ``column`` (13), tile indices (4 x 9), row tags (7 x 3), pipeline
       flags
     - 102
     - 106
     - other logic
   * - total
     -
     - 1,230
     - 7,909
     -

The analyzer computes, for every pixel, the twelve products of the
functional specification (Screen analyzer, Products) at one pixel per
cycle:

* The mean ``m = (s49 * 1337 + 32768) >> 16`` needs the sum of all 49
  pixels, built as seven row sums of seven pixels and a sum of the seven
  rows, and one multiplication by the constant 1,337.
* The mean is ready three cycles after the window, so the centre and its
  twelve neighbours wait in three 13-pixel stages.
* Each deviation ``d = w - m`` is carried in sign-magnitude (13 compares
  and 13 pairs of 8-bit subtractions with a select).
* Twelve 8 x 8 multipliers give the products, 263 gates each. They are the
  largest single structure of the analyzer group.
* Each product is added at full width into its tile's 21-bit partial sum,
  negated on the way when its sign is negative, and each partial sum is
  rounded once (Tile sums). Twelve accumulators and twelve rounding adders
  of 21 bits come to 1,896 gates.

Tile sums and classifier
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``dsr_tile_accum`` and ``dsr_classifier``
   :header-rows: 1

   * - Function
     - Registers (bits)
     - Flops
     - Gates
     - Main class
   * - saturating tile sums
     - ``tile_sums`` (12 x 16)
     - 192
     - 1,451
     - adders
   * - tile-sum memory access
     - ``result_tile`` (9), three flags
     - 12
     - 50
     - multiplexers
   * - largest of twelve sums
     - ``best1`` (6 x 16), ``class1`` (6 x 4), ``best2`` (3 x 16),
       ``class2`` (3 x 4), ``head_word``, ``tail_word`` (2 x 8), tile
       index and flags (22)
     - 218
     - 904
     - comparators
   * - screen level test
     - ``screen1``, ``screen2``
     - 2
     - 277
     - comparators
   * - class write queue
     - ``head_tile``, ``tail_tile`` (2 x 9), four flags
     - 22
     - 92
     - multiplexers
   * - class reads and set
     - ``reads_left``, ``read_tile`` (2 x 9), ``read_phase`` (4),
       ``win_set`` (4), read flags (11)
     - 37
     - 133
     - adders
   * - total
     -
     - 483
     - 2,907
     -

Twelve 16-bit saturating adders update the stored tile sums as the u values
arrive (Tile sums), and their result register is also the write data of
``TS0`` to ``TS2``. The classifier finds the largest of the twelve sums in
three registered rounds of signed 16-bit compares (six, three and three),
with the first sum winning a tie, and tests all twelve sums against
``SCREEN_LEVEL`` in parallel with the first round (Classification). The
class write queue and the read sequence serve ``CL0`` and ``CL1`` at one
access per tile (implementation plan, Memories).

Registers that repeat others
----------------------------

The synthesis that may drop registers finds 174 register bits that are
constant or equal to another bit. The flow keeps them all, since scan
insertion, the equivalence check and the sign-off register comparison
expect every register of the RTL under its own name.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Why
   * - ``dsr_window`` ``tap[r][2]``
     - 56
     - equal to the centre column of ``win_pix``, one cycle later on the
       same data
   * - ``dsr_rescreen`` bias and threshold words, ``row_term``
     - 57
     - bits equal across the four levels or to the bit below, and two
       constant bits
   * - ``dsr_filter`` ``product``, ``group_sum``
     - 29
     - the top bit of each word equals the bit below it
   * - ``dsr_classifier`` ``class1``, ``class2``
     - 21
     - class codes chosen from constants
   * - ``dsr_analyzer`` ``tile_start5``
     - 11
     - copies of one flag, kept on purpose so that no single net drives all
       252 accumulator bits

In the analyzer group one structure repeats work done elsewhere. The seven
row sums of the analyzer (77 flops and 1,581 gates with whole modules) add
the same 48 pixels that the eight block sums of ``dsr_edge`` add in the same
cycle, so the window sum could be taken from those block sums and the centre
pixel, which saved 599 logic cells in a trial synthesis of a changed copy.
The row sums do serve the function, since the mean of the window is taken
from them, so they are no reason for a change of the frozen RTL, and they stay
in the count. Sharing them is left to a later revision.

The same holds for the ``word`` registers of the six line ports (6 x 64
bits), which hold the last word read from each line SRAM while the SRAM
wrapper's read data register holds it too. Reading the wrapper's register in
their place saved 748 logic cells in a trial, but only if the macro keeps its
output through a write, which its behavioural model does and its data sheet
was not checked for. Both trials passed the ``screens``, ``lines``,
``workload`` and ``pages`` runs of the testbench, and neither copy is kept.

Classifier paths at the 110 MHz grade
=====================================

At 9.0909 ns the synthesis estimate of commit 326c1f0 put the latest path
from ``page_rows`` in the video input to ``read_default`` in the classifier,
34 cells and +0.041 ns, with ``page_open`` to ``reads_left`` next at
+0.083 ns. On the placed layout of the same commit, with ideal clocks at the
slow corner, the paths into the classifier were the worst register paths
after the SRAM reads:

.. code-block:: text

   u_core.u_video_in.page_rows[1] -> u_core.u_classifier.read_default    +0.888 ns
   u_core.u_regs.cfg_screen_level[7] -> u_core.u_classifier.screen1      +1.267 ns

The first path went from ``page_rows`` through the compare that closes a
page (``page_rows + 1 == page_lines``), into entry 0 of the flush list and
through the flush row adder to the slot start, and the classifier then
rounded the row width up to whole tiles with a 9-bit carry chain. The flush
list entry is only read when a flush slot starts, and then it always holds
the queue head or the page cut in that cycle, so the video input now takes
those from the registers. The classifier counts whole tiles and keeps the
partial tile as a flag. The second path was mostly wire, 4.6 ns of buffers
over the 1.5 mm from the register file, so the classifier now keeps its own
copy of the level and tests the pair maxima of its second round against it.
The implementation plan (Budgets) explains why each function is unchanged.

.. list-table:: Placed, slow corner, 110 MHz, ideal clocks
   :header-rows: 1

   * - Path
     - Commit 326c1f0
     - Commit 51b8e45
   * - into ``read_default``
     - +0.89 ns
     - +2.34 ns
   * - into ``read_tile``
     - +1.16 ns
     - +2.21 ns
   * - into ``reads_left``
     - +1.47 ns
     - +2.30 ns
   * - into ``read_partial``
     - not present
     - +2.14 ns
   * - into the screen flag
     - +1.27 ns
     - +1.98 ns
   * - worst into the classifier
     - +0.89 ns
     - +1.35 ns (its own third round into ``head_word``)

``make synth`` of commit 51b8e45 gives 49,576 cells, of which 2,064 are
buffers and 2 ties, so 47,510 logic cells and 9,426 flops. Commit 326c1f0
gave 46,952 logic cells at the same grade and release 1.1 46,900. The
classifier went from 1,620 to 1,559 logic cells and the video input from
3,271 to 3,461. The rest of the difference lies in units whose RTL did not
change. The filter alone moved by 234 cells between commit 6b5493d and
commit 51b8e45, which differ only in one constant flop of the classifier,
so counts at this grade move by a few hundred cells with any change that
shifts the latest path.

The pins' behaviour was compared run by run. Every run of the testbench, at
9.0909 and at 10 ns, gave the same trace of every output pin, edge for edge,
with the RTL of commit 326c1f0 and of commit 51b8e45. The equivalence
checker proved both the synthesized and the placed netlist equal to the RTL,
and the mutant proofs of the testbench still close. The sign-off checks
lock, design, bench, coverage and mutants pass at both grades (lines 97.1%,
branches 95.4%, mutants 27 of 30 and 19 of 20). One survivor was new: bit 2
of ``best1`` stuck at 1 in the screen compare (pair 4, sums 8 and 9), which
changes the class only of a tile whose largest sum lies just under
``SCREEN_LEVEL`` with bit 2 clear. No case had such a tile, and the screens
case cannot have one at its level of 96, since 92 to 95 all have bit 2 set.
Commit 397285b places two screens in the kernels case (level 300) whose sum
9 peaks at 299 and at exactly 300, tuned with the reference model. The
``screens`` run now catches the mutant with 161 output errors in tile row 2
of that case. With it, ``signoff run --only
lock,design,bench,coverage,mutants`` passes at both grades with mutants 28
of 30 and 19 of 20, the same draw and no other verdict changed, and lines
and branches as before. The simulation time of the runs was 17.0 s at
110 MHz and 13.2 s at 100 MHz. Routing, the clock tree and sign-off timing
were not run for this change.
