Cashewen-DSR implementation plan
================================

Cashewen-DSR is built as one flat sign-off level, ``dsr_chip``: the pad ring
around ``dsr_core``, which holds every unit, the 13 SRAM macros, the clock
and reset control and the test logic. This page explains how the
specification is built: the units, the pipeline and its latency, the use of
the memories, the floorplan, the clocks, scan and power, and the budgets that
the constraints carry. The function itself is in the functional and interface
specifications.

Units
-----

Everything but the SPI shift logic runs on PCLK. A pixel enters the input
register, is written into the line buffers, and enters the 7x7 window as
column ``x + 3`` of row ``y + 3``, so the window is centered on output pixel
``(x, y)``. The analyzer, the filter and the edge map read that window in the
same cycle.

The six line SRAMs form a rotating buffer rather than the chain of the first
plan. Each stored row is written into the SRAM that holds the oldest row,
word by word after that SRAM's read of the same word, and a write pointer
steps once per stored row. The window maps "m rows back" to SRAM
``(pointer - m) mod 6``. A chain would have to shift every row down in each
slot, also in a timer-started flush slot before it is known whether a row
will join it, and a slot that then carries no row would push the next page's
first row out one slot too early (review row R18).

Flush slots wait in a queue of three pages, the most that the flush rule
allows (specification, Flush queue). An entry holds the page's row length,
row count and line period, the age of its last row for the first timer, the
number of rows stored since that row, and the index of its next flush slot,
which starts at 2 for a page of one row, at 1 for a page of two rows and at
0 otherwise. Flush slot ``k`` reads the page's rows ``H - 6 + k`` to
``H - 1``. Every row stored after the page carried one of the at most ``k``
slots ahead of it, so those rows are still in the six SRAMs (review row U1).

.. list-table::
   :header-rows: 1
   :widths: 22 46 14 14

   * - Module
     - Function
     - Cells, estimated
     - Cells, measured
   * - ``dsr_video_in``
     - input register, row and page counters, line slots and flush slots,
       status events
     - 600
     - 3,992
   * - ``dsr_line_port`` (x6)
     - one port beside each line SRAM: reads a word per 8 pixels and unpacks
       it for the window, and writes the packed input row when its SRAM holds
       the oldest row
     - 2,500
     - 1,680
   * - ``dsr_window``
     - 7x7 register array and border replication
     - 1,500
     - 1,970
   * - ``dsr_analyzer``, ``dsr_tile_accum``, ``dsr_classifier``
     - mean-removed products in sign-magnitude, row partial sums, saturating
       tile sums, tile class and kernel set per tile
     - 6,000
     - 12,529
   * - ``dsr_coef_table``, ``dsr_filter``
     - ``KERNEL_SETS`` x 25 coefficients behind clock gates, set select,
       pair pre-adds, 25 multipliers, adder tree, rounding and clip
     - 18,000 at 8 sets
     - 18,510 at 6 sets
   * - ``dsr_edge``
     - box-sum gradient, edge tag and threshold offset
     - 900
     - 2,723
   * - ``dsr_rescreen``
     - error diffusion with the error row in two SRAMs
     - 1,500
     - 2,586
   * - ``dsr_video_out``
     - output registers and forwarded clock
     - 100
     - 12
   * - ``dsr_spi``, ``dsr_regs``
     - SPI slave on SCLK, register file on PCLK, request and probe
       handshakes
     - 1,200
     - 1,032
   * - ``dsr_mbist``
     - March C- on all 13 macros at once, compare beside each macro
     - 2,500
     - 204
   * - SRAM wrappers (x13)
     - pin registers, read data register and BIST compare of each macro
     - none
     - 2,948
   * - ``dsr_clock_ctrl``, ``dsr_reset_sync``
     - test clock muxes and shift clock delay line, reset synchronizer
     - 100
     - 30
   * - total
     -
     - 34,900
     - 48,216

The measured cells are logic cells (every standard cell but the buffers and
ties of synthesis) in a synthesis of the frozen RTL that keeps each module
whole, so every cell is counted in the module whose RTL it comes from. The
synthesis run record (section Cells by structure at the frozen RTL) breaks
them down by function and structure. The flat netlist that the layout takes
has 47,009 logic cells, 2.5% fewer, because synthesis shares logic across
module borders there. The estimates were made before the RTL and are kept
beside the measurement, which replaces them as the size of each module.

The SRAMs, clock gates, clock muxes and synchronizers are kit cells behind
the wrappers ``dsr_sram_1024x64``, ``dsr_sram_512x64``, ``dsr_sram_512x16``,
``dsr_clock_gate``, ``dsr_clock_mux`` and ``dsr_sync``. Each SRAM wrapper
registers the macro's inputs and its read data in flops beside the pins, so a
read requested in cycle ``t`` is seen in cycle ``t + 3``.

Latency
-------

The plan's first count of 16 cycles left out the registered SRAM read. The
window needs row ``y + 2`` to ``y - 3`` from the line SRAMs at the same time
as the live pixel, and a row's first word can only be requested once its
``vin_lsync`` is in the input register. The count is therefore:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - First pixel of the slot in cycle
   * - input register
     - 1
     - ``S + 1``
   * - line SRAM read through the pin registers
     - 3
     - ``S + 4``
   * - three columns of lookahead
     - 3
     - ``S + 7``
   * - window array and border select
     - 2
     - ``S + 9``
   * - filter, with the kernel set selected three cycles ahead
     - 7
     - ``S + 16``
   * - diffusion
     - 3
     - ``S + 19``
   * - output register
     - 1
     - ``S + 20``

The latency is 20 cycles on every row against the limit of 28, and it is a
constant of the design.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Kit macro
     - Use
     - Traffic
   * - ``LB0`` to ``LB5``
     - 1024x64
     - one row each, 8 pixels a word, 896 words at 7,168 pixels
     - one read per 8 pixels in each, and one write per 8 pixels in the one
       that takes the new row
   * - ``TS0`` to ``TS2``
     - 512x64
     - twelve 16-bit tile sums of a tile (four in each), 448 tiles
     - one read and one write per 16 pixels
   * - ``CL0``, ``CL1``
     - 512x16
     - tile class and set, written for the next tile row and read for this
       one, swapped at each tile-row boundary
     - one read or write per 16 pixels
   * - ``ER0``, ``ER1``
     - 1024x64
     - the error row as one 128-bit word of 12 pixels of 10 bits, 598 words
     - one read and one write per 12 pixels

Sum ``4 j + k`` of a tile sits in ``TSj`` bits ``16 k + 15`` to ``16 k``.
Tile row ``r`` writes its classes into ``CL[r mod 2]`` and reads those of the
row above from ``CL[(r - 1) mod 2]``. A class word is ``{8'd0, class, set}``.

Every macro has at most one request per cycle. A line SRAM is busy in at
most two of every eight cycles, so rows follow each other with no gap at any
length. The row write waits for the first cycle without a read (a queue of two
words), which also gives a row paired with a timer-started flush slot, whose
column phase differs, room for its writes.

Floorplan
---------

The 13 macros stand in two rows along the north and south edges of the core,
with their pins (all on one long edge, Metal2) facing the center. The band
between the rows holds all standard-cell logic, and data flows through it from
west to east, so neither the 25-tap window nor the coefficient mux crosses a
macro.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Orientation
   * - North
     - ``LB0``, ``LB1``, ``LB2``, ``TS0``, ``TS1``, ``TS2``
     - R0, pins south
   * - South
     - ``LB5``, ``LB4``, ``LB3``, ``CL0``, ``CL1``, ``ER0``, ``ER1``
     - MX, pins north

The window former sits in the band between the line SRAMs, so that its six
read buses are short and the shared 64-bit write bus from the input register
spans only the west half of the band.

The macro sizes come from the kit's LEF views: 784.48 x 336.46 um for
1024x64, 784.48 x 191.34 um for 512x64 and 236.8 x 191.34 um for 512x16. The
north row is six macros of 784.48 um, 4,707 um, plus a channel of about
100 um for the north pad signals, which sets the core width near 4.9 mm. The
macro area is 2.65 mm2. With 0.9 to 1.1 mm2 of standard cells after scan, the
clock tree and repair, 52% utilization (cells and macros over the core) needs
7.0 mm2 of core, so the core is about 5.0 mm by 1.4 mm and the band between
the two 336 um macro rows about 730 um high. The outline is fixed at RTL
freeze from the measured cell area.

Each side of the die adds the seal ring offset (70 um), the bond pads
(70 um), the pads (180 um) and 40 um for the core ring and its wiring, about
360 um, so the die is taller than the first estimate of 1.95 mm. The first
placement measured 1.071 mm2 of standard cells after scan swap and placement
repair, which gave this outline, fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - core
     - 4807.20
     - 1493.10
   * - die
     - 5527.20
     - 2218.86

The south row is 311 um shorter than the north row, which leaves a gap
between ``CL1`` and ``ER0``.

The video I/O registers stand at their pads. The first register behind each
video input pad (``in_data``, ``in_valid``, ``in_lsync`` and ``in_psync`` of
the video input, eleven flops) and the register that drives each video output
pad (six flops of the video output) are found from the pad nets and fixed on
the free site nearest the pad, just inside the core edge, before global
placement. The pads of ``vin_lsync`` and ``vin_psync`` lie beside ``LB0``, so
their registers take the top row of the band, about 100 um off. The floorplan
check holds every one of them within 150 um of its pad, with at most one cell
between an output register and its pad.

Spare cells
-----------

From release 2.1 the layout holds spare cells, so that a later change of
logic can be made in metal and vias alone. A spare group is one cluster of
cells that can build a small fix near where it is needed:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new register, already clocked, reset and in a scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - small logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``
     - 1 each
     - small logic
   * - ``sg13g2_buf_4``
     - 1
     - a long new net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold fix
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - the group's 25 tied inputs, at most 8 on a tie (the Liberty fanout
       limit)

That is 18 cells and 288 um2 a group. The standard-cell rows cover about
4.5 mm2 (the 7.18 mm2 core less 2.65 mm2 of macros), and one group on
every point of a 200 um grid over them gives about 113 groups. The grid is
centred on the band of full-width rows between the macro rows, where nearly
all logic stands, so no cell of the band is more than about 145 um from a
grid point. The grid leaves the mouths of the channels between the macros
on the core edge uncovered (the SPI cells in the north channel and the scan
retiming flops in the south one), so the global placement stage samples
every row and adds a group beside the sample farthest from any group until
none is more than 150 um away. On the release layout of 2.1 that gives
113 groups on the grid and 6 for reach, 119 in all, 2,142 cells and
0.034 mm2, about 4% of the cells. The farthest logic cell on the routed
layout is 146.2 um from its nearest group, and the mean distance is
78 um. Core utilization rises from 52.8% to 53.3% routed, within the
52% +/- 2 band.

The groups are inserted after global placement and before the PCLK
stripes are cut by flop count, so the 238 spare flops are counted,
assigned to a stripe and its two chains, clocked by its tree and reset by
the reset tree like any other flop. The chains stay eight and balanced
within one bit (1,208 to 1,209 flops before the retiming flop). A spare flop has ``D`` tied low, so
it holds 0 in func, bist and capture mode and passes the chain on in shift.
Every input of a spare gate is tied to one of its own group's ties and its
output is left open, so a fix only cuts and adds metal and vias. Spare
cells are named ``spare_gNNN_KIND_K`` (group, kind and index), and every
later stage and check finds them by the ``spare_`` prefix. No stage removes
one, and the final stage counts them by kind and stops on a shortfall.
Synthesis does not see them, so the synthesized cell count is unchanged.
The routed groups are listed with their place and nearest unit in
``doc/spare_groups.rst``, which ``make spare-table`` writes from the routed
layout.

Clocks
------

PCLK enters on the west and leaves on the east as ``vout_clk``, 4.8 mm away,
so its distribution is designed rather than left to the tree builder. A trunk
of ``sg13g2_buf_16`` buffers, about one every 500 um, runs east along the band
on Metal5 with double width and spacing. Each of the four clock groups has its
mux at its own trunk tap, and its tree is built below the mux. ``vout_clk``
is taken from the east group's tree, one level above the output registers.

.. list-table::
   :header-rows: 1

   * - Insertion from the ``vin_clk`` pad
     - Slow corner
   * - pad
     - 0.25 ns
   * - trunk
     - 1.6 ns
   * - group mux
     - 0.3 ns
   * - clock gate
     - 0.35 ns
   * - three tree levels
     - 0.7 ns
   * - total, against the limit of 3.5 ns
     - 3.2 ns

The four group trees are balanced to each other within 0.3 ns in the
functional mode. The west groups tap the trunk earlier, so their muxes drive
a few ``sg13g2_buf_8`` stages ahead of their trees. These stages are counted
on global routes, with the trunk's nets held to Metal4 and Metal5 so that the
estimate prices the trunk where it is routed. Balanced on an estimate that
laid the trunk on Metal3, the first routed pass left the east group 0.4 ns
early (0.352 ns of group skew).
The trunk ends at the east group's tap, about 4.1 mm from the west edge,
since buffers east of it would clock nothing. On the layout of commit
f8ed7e3 the own clock check measures 3.07 ns of insertion from the pad pin
and 0.27 ns between the group means at the slow corner.

The input registers hang on the west group's tree like their neighbours,
and the hold delay of the video inputs sits on the input paths. They get no
early branch of PCLK, because sign-off holds every register on a port path
within 0.5 ns of PCLK's mean arrival, and in capture the video, SPI and scan
inputs and the MISO flop share that mean.

The output registers have a leaf buffer of their own, hung on the east tree
net above their old leaves, and ``vout_clk`` leaves from that same net through
a ``buf_8`` beside its pad. The data therefore leaves after the clock by the
last tree level and the registers' clock to Q, and delay cells go on the data
where hold at the fast corner needs them. Clock and data pass through the same
16 mA pad into the same 10 pF, but the pad falls about 0.3 ns sooner than it
rises at the fast corner, so the falling data edge is held against the rising
clock and most of the offset there must come from delay cells. The clock tree
stage adds them, smallest first, until the fast-corner offset at the pads
reaches 0.5 ns on its own estimate. The nets from the output registers to
their pads are kept from the buffering of global placement and from the
repairs of later stages, so each output register drives its pad with no cell
but its delay cells. Their scan links leave through buffers of their own, so
that shift hold can still be repaired there.

The targets for the offset of data after clock at the pads are at least
0.45 ns at the fast corner (about 0.18 ns of output hold) and 1.1 to 1.5 ns at
the slow corner (1.8 to 2.3 ns of setup). The slow-corner range is missed, and
delay cells alone cannot meet it together with the fast one. Every cell on the data costs about 2.5 times its
fast-corner delay at the slow corner, and the pad's 0.3 ns between fall and
rise at the fast corner has no counterpart in the setup check, so 0.45 ns on
the falling edge at the fast corner comes with about 2 ns at the slow corner.
Hold is kept, and setup at the slow corner is about 1.2 ns.

The falling-edge MISO flop has 7 ns from its clock edge to the host's strobe
in the functional mode, and its 16 mA pad takes 4.5 ns of that into the
10 pF board load. Its clock inverter is therefore driven straight from the
SPI mux rather than from a leaf of the SPI tree.

Reset
-----

The chip reset leaves the bypass mux behind its synchronizer for about 3,900
registers across the die. The flow builds that tree itself after placement:
the loads are grouped by place, eight to a buffer, in three levels under one
``sg13g2_buf_16`` beside the mux. Its nets get double spacing, and the levels
above the leaves run on Metal4 and Metal5. The repairs leave the tree alone,
because they would buffer every reset net that switching neighbours could
flip, and left to them the net became a chain of some fifty buffers whose
last registers missed recovery by 0.1 ns at the slow corner.

Scan
----

Scan is inserted after synthesis: every flop becomes a scan flop after the
floorplan, and the chains are stitched after global placement. The flops are
split into four west-to-east stripes with equal flop counts, each with two of
the eight chains, balanced to within one flop. Each group's mux selects PCLK
or a tap of a ``tclk`` delay line. The east group shifts first, and each group
to the west 2.5 ns later at the typical corner, so the functional paths,
which mostly run west to east, gain hold margin in shift.

The delay line has seven cells a tap. Each segment lies in a row beside the
mux that takes its tap, and its last cell is sized up to a ``sg13g2_buf_8``
to drive the long wire to the next segment. Segments left to the placer
stretched over a millimetre, and their weak delay cells on those wires made
each step 3.4 ns at the typical corner. On the layout of commit f8ed7e3 the
steps are 2.54, 2.49 and 2.69 ns at the typical corner.

The SPI flops have a fifth mux of the same kind. Their falling-edge MISO flop
is the last flop of its chain, after one extra rising-edge scan flop, so that
the bit captured in the flop before it is not lost. The eight scan outputs
are retimed in flops on the undelayed ``tclk`` beside the south pads.

In shift mode every functional path between groups would carry a hold check
of up to three stagger steps. D is never sampled while ``scan_en`` is 1, so
the shift constraints set a hold false path to the scan flops' D pins, and
the scan shift simulation of every chain is its test. Scan inputs, macro pins
and ports keep their checks.

Power
-----

Standard-cell rails are on Metal1. The main grid is TopMetal1 (vertical) and
TopMetal2 (horizontal) with a core ring on both, fed from the twelve core
supply pads. Over each SRAM, Metal5 straps cross its Metal4 supply pins (VDD,
VDDARRAY, VSS) and join the TopMetal1 straps. Static IR drop is linear in
current, so the 2% limit at 1.25 times a load is 1.6% at that load, which is
the functional limit that sign-off checks. The scan-shift load is measured by
the project's own script on a shift simulation of the final netlist.

Fill and seal ring
------------------

The GDS takes the kit's seal ring and a fill of our own, drawn in tiles on
several threads, because the kit's flat fill had not finished the metal
layers after half an hour on this die. Metal1 to Metal5 get squares of 4, 2
and 1 um, 0.45 um from drawn metal and none over the SRAMs. The first fill,
of 3.5 and 1 um squares 0.6 um from drawn metal, left Metal2 at 29% of the
die against the kit's 35% and Metal1 at 20% in the windows over the band
against 25%. Activ gets the kit's 3.4 um squares at a 5 um pitch outside every
cell, so they land between the core and the pad ring, where the die had too
little Activ (32.7% against 35%). GatPoly, TopMetal1 and TopMetal2 reach their
densities from the cells and the grid without fill.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner with 5% OCV, 100 MHz
     - 110 MHz grade
   * - register to register
     - 10 ns less 0.3 ns setup uncertainty
     - 9.0909 ns less 0.273 ns setup uncertainty
   * - SRAM read
     - 7.35 ns clock to data, captured in the flops at the pins
     - the same, with at most 0.6 ns of wire
   * - diffusion loop
     - one cycle, about 9 ns of logic
     - one cycle, about 8.2 ns of logic
   * - ``vin_*``
     - input delay 4.5 ns against ``vin_clk`` at its pad, minimum 0, with the
       hold delay on the input paths
     - the same
   * - ``vout_*``
     - output delay 5.0 ns against ``vout_clk``, minimum 0, 10 pF board load
     - the same
   * - ``spi_*``
     - 40 ns each way against ``sclk``
     - the same
   * - ``scan_in*``, ``scan_out*``
     - 20 ns each way against the shift clock
     - the same
   * - ``spi_*``, ``scan_in*`` in capture
     - input delay 2 ns against PCLK, ``spi_miso`` strobed at the next falling
       edge, since the SPI inputs carry the hold delay of the SPI clock
     - the same
   * - PCLK insertion
     - 3.2 ns planned against 3.5 ns
     - the same

At 110 MHz an SRAM read has 9.0909 - 0.273 - 7.35 = 1.47 ns left for wire,
setup and clock skew, which is why its capture register must stay at the
macro pins. The macro's own delay also grows with its load. On the placed
layout of commit 51b8e45 the worst read (``LB4``) has 7.72 ns from clock to
data with 37 fF on the pin, 8 ps of wire and +0.73 ns of slack with ideal
clocks. The diffusion loop there is 26 stages from ``error_reg`` back to
itself, with the data at 6.56 ns and +1.90 ns of slack.

Three register paths into the classifier were cut for the 110 MHz grade,
each at its cause, and none of them changes a cycle of the function. The
classifier keeps its own copy of ``SCREEN_LEVEL``, because the register file
was placed 1.5 mm away and its wire took 4.6 ns of the path into the screen
flag. The copy is one cycle later than the register, so the screen test moves
from the first round of compares to the second and takes the six pair maxima
of that round. The larger of a pair reaches the level exactly when one of
the pair does, so the screen flag is the same in the same cycle. A flush slot
now takes its page straight from the queue head, or from the page that the
row cuts when the queue is empty. The flush list entry that it used before
holds the same page whenever a flush slot starts, but also waits on the row
rules of the cycle. The class reads count whole tiles and keep a partial last
tile as a flag, instead of rounding the row width up to whole tiles with a
carry chain in the slot start cycle. The classifier still reads one class
word per 16 pixels from the cycle after the slot starts.

On the placed layout at 110 MHz, with ideal clocks at the slow corner, the
worst path from the video input into the classifier went from +0.89 ns
(``page_rows`` to ``read_default``, 34 stages) to +2.14 ns (into
``read_partial``), and the screen flag from +1.27 ns to +1.98 ns. The synthesis run record (Classifier paths at
the 110 MHz grade) has the figures of each path. The classifier's own third
round of compares into its write queue, at +1.35 ns, is now its worst input.

The size was estimated at about 32,000 standard cells. Synthesis of the
frozen RTL at six kernel sets, the setting nearest the estimate, measures
49,175 standard cells, of which 47,009 are logic cells and 2,166 are the
buffers and ties of synthesis. That is 47% over the estimate, and the plan
takes the measurement as the size, with nothing added or removed to move
it. The Units section gives the count by module.

RTL freeze
----------

The RTL is frozen as of commit 33bf1f4, the last commit that changed it. Its
line coverage is 97.0% and its branch coverage 94.9%, and the mutant check
catches 26 of 30 mutants over all modules and 18 of 20 in control logic. From
now on an RTL change needs a reason from a report, a review or a failing
test, and it gets the review that the plan had.

The outline is fixed with it. The placed and repaired design measures
1.121 mm2 of standard cells and 2.652 mm2 of macros, which is 52.6% of the
core:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - core
     - 4807.20
     - 1493.10
   * - die
     - 5527.20
     - 2218.86

