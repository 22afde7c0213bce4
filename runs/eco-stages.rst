ECO stages in the flow
======================

Release 1.1 changed its routed database in one ECO stage: the ``spi_miso``
launch clock, a faster pad drive from the MISO flop, the removal of cells
that drove nothing, and 82 antenna diodes at the gates of a list written
from the strict antenna check of release 1.0. A new layout from the RTL has
new cell names, and on the first 110 MHz layout that stage stopped at the
first gate of the list. Its work is now done by stages that find their
cells and nets by query, and no flow file names a cell of one layout.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Runs on
     - Does
   * - ``miso``
     - the database after the clock tree, ahead of repair
     - builds the MISO launch clock and pad drive
   * - ``antenna``
     - the routed database after ``route_repair``
     - removes cells that drive nothing, then adds diodes until no gate
       reads over 90% of an antenna limit
   * - ``final``
     - the database of ``antenna``
     - fails on a cell that drives nothing, writes the final database,
       netlist and routed timing

MISO launch clock
-----------------

The falling-edge MISO flop has 7 ns from the SCLK fall at the board to the
host's strobe, and the board driver and the two pads take about 6.35 ns of
that. The cells between the pads must therefore be as few as possible. The
``miso`` stage finds them from the netlist:

* the SPI mux is the ``mux2`` that loads the SCLK pad's ``p2c`` net, and the
  input on that net tells the functional select value (``spi_mux``);
* the MISO flop is found back from ``u_pad_spi_miso/c2p`` through buffers
  and inverters, and must be the one falling-edge flop behind the mux
  (``spi_flops fall``);
* its clock must come from the mux output through single-load buffers and
  inverters, an odd number of them, and its path to the pad must have an
  even number of inverters and no side loads.

Anything else stops the stage with a message that names the cell. A copy of
the clock tree database with a second inverter on the flop's clock made it
stop with ``miso: u_core.u_spi.spi_miso$_DFF_NP0_ drives u_pad_spi_miso but
is not the one falling-edge SPI flop (0 found)``.

The stage then makes these changes, and repair and routing see them like
any other cell:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Change
   * - ``miso_clock_gate`` (``sg13g2_a21oi_2``), beside the flop
     - clocks the flop from the SCLK pad net in one inverting stage, in
       place of the clock inverter behind the mux
   * - ``miso_test_gate`` (``sg13g2_and2_2``) and ``miso_select_inverter``
       (``sg13g2_inv_1``), beside the mux
     - select the test clock off the functional path, from the nets that
       the mux reads
   * - ``miso_mux_branch`` (``sg13g2_buf_2``), in the row nearest the SCLK pad
     - takes the mux input, so that the pad drives only the gate and this
       buffer
   * - the MISO flop, same name
     - ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbp_2``, and drives the pad's
       inverter from ``Q_N``; the first of the two inverters goes

The buffer was not part of release 1.1. On this floorplan the SPI mux sits
300 um south of the channel below the SCLK pad, and that wire loaded the
pad's ``p2c`` output on the launch path. In the stage's own timing at
placement the buffer gained 0.115 ns. The test gate is an ``and2_2`` because
in capture ``spi_miso`` launches on the falling PCLK edge and is strobed at
the next one, and the ``and2_1`` took 0.28 ns on its 300 um wire.

These are the lines of the functional path at the slow corner in sign-off
(run ``so2`` below):

.. code-block:: text

   spi_sclk (in)                                  0.6252   50.6252
   u_pad_spi_sclk/p2c (sg13g2_IOPadIn)            1.1763   51.8016
   miso_clock_gate/Y (sg13g2_a21oi_2)             0.1400   51.9416
   u_core.u_spi.spi_miso$_DFF_NP0_/Q_N (sdfrbp_2) 0.3380   52.2799
   rebuffer2381/Y (sg13g2_inv_4)                  0.1065   52.3865
   u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)       4.5648   56.9513
   data required time                                      57.0000

.. list-table:: ``spi_miso`` setup slack at the slow corner
   :header-rows: 1

   * - Analysis
     - Before
     - After
   * - Stage timing at placement (func)
     - -0.620 ns
     - -0.020 ns
   * - Final stage, routed and extracted (func)
     -
     - +0.077 ns
   * - Sign-off, func and bist
     -
     - +0.049 ns
   * - Sign-off, capture (PCLK)
     -
     - -0.013 ns

The layout before the stage could not be signed off, since the old final
stage stopped on it. The functional path uses 6.95 ns of the 7 ns. The plan's
6.6 ns is the settling time of the timed simulation of release 1.1 and is
not reached by static timing with this structure.

Antenna margin
--------------

The kit's rule adds up, layer by layer from Metal1, the metal of each layer
over the gate area of the net as it stands once that layer is made. The
strict form of the deck counts a layer as protected only where more than
0.16 um2 of diffusion is already joined at that layer or below. We compared
the router's own report (``check_antennas -verbose``) with a rebuild of the
strict rule from the database on the nets near the limit. The router counts
the same metal of the same component and switches to the diffusion rule
only at the layer that joins the driver, so on these nets it read within
1.5% of the rebuild, for example:

.. list-table::
   :header-rows: 1

   * - Net, gate
     - Router, cumulative to Metal4
     - Rebuild of the strict rule
   * - ``net2910``, a ``wdata_q`` flop's ``D``
     - 199.11
     - 202.3
   * - ``_5109_``, ``_9202_/A``
     - 198.69
     - 201.1
   * - ``net13637``, ``rebuffer13597/A``
     - 198.46
     - 200.9

The router passes these gates because it holds them to the limit itself,
and its repair stops just under 200. It also has no antenna data for the
pads: the output pads' ``c2p`` pins carry no gate area, so their nets are
not checked, and the input pads' ``p2c`` pins carry no diffusion, so their
nets count as unprotected.

The ``antenna`` stage computes the strict ratio itself. For every signal and
clock net it takes the wire shapes (``dbWireShapeItr``, with each via's
boxes), the pin shapes of every connected pin (``dbITerm getGeometries``),
the gate and diffusion areas and the macros' own metal from the library
(``dbMTerm``). It joins the shapes layer by layer from Metal1 to TopMetal2,
and on each layer gives every gate the metal of its component over the
component's gate area, or nothing where more than 0.16 um2 of diffusion has
joined. Overlapping shapes count twice and the input pads count as
unprotected, so the figure is a bound from above. Every gate over 90% of a
limit (180 for metal, 18 for vias) gets an ``sg13g2_antennanp`` beside its
cell, its net is routed again, and the rounds repeat until no gate is over.
All nets take 25 to 35 s a round.

On the layout of commit 4c6e9bb:

.. code-block:: text

   antenna: round 1, 55 gate pins over 90% of a limit, worst 209.0 of 200 (metal) and 1.65 of 20 (via), in 33 s
   antenna: round 2, 1 gate pins over 90% of a limit, worst 198.6 of 200 (metal) and 1.65 of 20 (via), in 26 s
   antenna: round 3, 0 gate pins over 90% of a limit, worst 179.2 of 200 (metal) and 1.65 of 20 (via), in 25 s
   antenna: 56 diodes, worst gate 209.0 before and 179.2 after (metal, of 200), 1.65 and 1.65 (via, of 20)

Six of the 56 diodes sit on nets from input pads, 50 on nets of core
drivers, on 47 nets in all. The router's check found no violation before or
after. ``flow/antenna_gates.txt`` is gone; ``make antenna-gates`` still
writes such a list from a finished check, but no stage reads it.

The strict check (``make check-antenna``, three jobs) ran twice: once on the
routed database of commit 326c1f0, whose final stage could not run (its
``route_repair`` DEF, streamed as the final GDS is), and once on the final
GDS of commit 4c6e9bb. It writes each layer's ratio of every gate, so the
stage's bound could be compared with it layer by layer, gate by gate (each
gate matched to the cell that holds it, the worst of the cell's gates on
each side):

.. list-table:: Stage's bound against the strict check, per layer
   :header-rows: 1

   * - Layout, layer
     - Worst strict
     - Worst bound
     - Bound over strict, gates over 20
     - Strict above the bound
   * - before diodes, Metal3
     - 192.9
     - 193.5
     - 1.002 to 1.071, median 1.020
     - none
   * - before diodes, Metal4
     - 194.2
     - 195.2
     - 1.001 to 1.150, median 1.011
     - none
   * - 4c6e9bb, Metal3
     - 172.5
     - 174.5
     - 1.003 to 1.073, median 1.019
     - none
   * - 4c6e9bb, Metal4
     - 172.6
     - 173.9
     - 1.001 to 1.131, median 1.011
     - none

No core gate reads a Metal5 or top-metal ratio in the strict check, where
the bound still counts the Metal5 of a few nets from input pads. Via ratios
stay under 1 of 20 in both.

Summed over the layers, the check of the routed database before the stage
failed as expected:

.. code-block:: text

   check-antenna: 1866425 gates in the ratio files, limits 200 (metal) and 20 (via)
   check-antenna: worst gate of the chip at 199.1 (metal), 1.65 (via)
   check-antenna: 48 gates over 0.9 of a limit (180 metal, 18 via)
   FAIL antenna: 48 markers in 1 rules

Its worst gate is the flop ``D`` on ``net2910`` of the router table above,
199.1 against the stage's 202.3. Over every core cell the bound was at
least the strict figure (none was under it by more than 0.5), and it read
1.1 to 2% over near the limit. Inside the SRAMs some gates read up to 122,
alike in every macro, from the macros' own wiring, which no diode of ours
reaches; they are under the margin.

The check of the final GDS of commit 4c6e9bb passed (147 minutes on three
jobs, beside other work on the machine):

.. code-block:: text

   check-antenna: 1867178 gates in the ratio files, limits 200 (metal) and 20 (via)
   check-antenna: worst pad net net3261 at 0.2 (limit 200), via 0.08 (limit 20)
   check-antenna: worst gate of the chip at 175.7 (metal), 1.65 (via)
   PASS antenna: 0 markers of Ant.b and Ant.d over 1867178 gates, none over 0.9 of a limit, 0 of 5 other rules, 17 output pad nets under the limits

Its worst gate is the ``D`` of ``u_core.u_lb0.wdata_q[60]``, which the stage
read at 179.0. Again no core cell read above the bound.

The strict figures before the stage are those of commit 326c1f0's routed
database, and the bound's those of commit 4c6e9bb's ahead of its diodes.
Both layouts were routed from the same netlist, but from the MISO stage on
they differ.

.. list-table:: Antennas before and after the stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst gate, strict check (metal, of 200)
     - 199.1
     - 175.7
   * - Gates over 90% of a limit, strict check
     - 48
     - 0
   * - Worst gate, the stage's bound
     - 209.0
     - 179.2
   * - Violations, the router's check
     - 0
     - 0
   * - Diodes added
     -
     - 56

Cells that drive nothing
------------------------

No stage of the first 110 MHz layout left a cell that drives nothing. The
removal stays at the start of the ``antenna`` stage, ahead of the ratios,
since a removed cell takes its gate area off its input nets. The ``final``
stage fails on any such cell, and did so on a copy of the ``antenna``
database with an unloaded buffer added (``final: cells that drive nothing:
idle_buffer``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Result
   * - ``so1``, commit b905d2c
     - ``signoff run signoff/dsr_chip_110.toml --only slack``: 75 of 78;
       ``spi_miso`` +0.051 ns in func and bist, -0.048 ns in capture (test
       gate ``and2_1``); also capture setup into the coefficient clock gates
       -0.195 ns and shift hold -0.112 ns, outside these stages
   * - ``so2``, commit 4c6e9bb
     - the same: 77 of 78; ``spi_miso`` +0.049 ns in func and bist,
       -0.013 ns in capture, the only miss
   * - ``make equiv-final``, commit 4c6e9bb
     - the routed netlist proved equal to the RTL with ``scan_en`` at 0 and
       the registers free, in 39 s
   * - ``clocks``, commit 4c6e9bb
     - ``--only clocks``: 38 of 38; port skew of PCLK in capture 0.250 ns
       at slow (MISO flop), of SCLK 0.187 ns

Open
----

* ``spi_miso`` in capture misses by 0.013 ns at the slow corner at 110 MHz.
  The MISO flop's test clock comes from the group 2 root after its three
  balancing buffers, and the clock check shows that flop as the latest
  port register in capture (3.589 ns against a mean of 3.339 ns, limit
  0.5 ns). Taking the test gate's input after the first balancing buffer
  gained 0.23 ns in the placement estimate and would bring the flop nearer
  the mean, but its wire loads group 2's chain, and it was not tried.
* The strict check confirmed the layout of commit 4c6e9bb. Later layouts get
  their diodes from the same stage, but the check runs for over an hour
  and must be repeated on the layout that is released.
* The stage holds a gate to 90% by its bound, which reads 1 to 2% over the
  strict check near the limit, so gates land at 87 to 90% of the limit and
  not lower.
* ``README.rst`` and ``doc/integration.rst`` still describe the release 1.1
  ECO stage in ``flow/final.tcl``.
* Each layout stage sets eight threads in the shared setup, whatever the
  command line gives.
