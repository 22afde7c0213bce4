First sign-off of the routed chip
=================================

The netlist with the RTL fixes was taken from its placed database through the
clock trees, timing repair, routing and the routed ECO, streamed with the seal
ring and metal fill, and judged by one whole sign-off run. Every layout run
used eight threads. Three problems were mended before the run, and the misses
of the run were then worked on in copies of the databases and checked with
partial sign-off runs.

Before the run
--------------

Power grid. The 16 router markers east of ``CL1`` (x = 3290 um, y = 420 to
540 um) were TopVia1 cuts of two grids on one strap. A core TopMetal1 strap ran
across the east edge of ``CL1``, where rows start 2 um from the macro. The SRAM
grid stretched its Metal5 straps out to that strap, and the rail stacks of
the rows beside the macro landed on it too, so their cuts overlapped::

    violation type: Cut Short
        srcs: net:VDD
        bbox = (3290.2100, 419.6700) - (3290.5900, 419.7900) on Layer TopVia1

Another strap ran along the edge shared by ``CL0`` and ``CL1`` and took no
vias at all (32 no-via warnings from the grid builder). The TopMetal1 offset
moved from 20 um to 6 um, which keeps every strap at least 2 um clear of the
SRAM side edges that have rows beside them, and the power stage now stops if
a strap comes closer. With the old offset that check names the straps at
2807 um and 3287 um.

Pad nets in the layout timer. The extraction of the routed layout gave every
pad net 1.62 pF of wire. The nets have no wire: the bond pad abstract carries
its pin as six 70 x 70 um plates from Metal2 to TopMetal2, and the extractor
priced the stacked plates of one net against each other. The real bond pad is
one stack joined by vias, and sign-off's extraction gives the same nets their
pin load alone (0.244 pF at ``vin_clk``). The budget counts from the port,
which is the bond pad. The flow now takes the bond pads off their nets while
it extracts, which leaves each pad net with its pin loads, as in sign-off:

.. list-table::
   :header-rows: 1

   * - Routed timing, slow corner
     - Bond pad plates extracted
     - Left out
   * - worst setup slack
     - -0.240 ns (``spi_miso``), -0.126 ns (``vin_psync``)
     - +0.111 ns (``vout_psync``)
   * - ``vin_psync`` pad net
     - 1.85 pF, 2.33 ns through the pad
     - 0.23 pF, 0.84 ns through the pad
   * - mean PCLK arrival at the registers
     - 4.9 ns
     - 3.1 ns

GDS. The kit's seal ring script draws its width argument upright, so the
seal ring of the earlier GDS stood 2218.86 x 5527.2 um, across the die. It is
now drawn with the arguments exchanged, and the merge stops if the ring does
not match the die. The kit's fill, which runs flat, had not finished the metal
layers after 30 minutes and was stopped. The fill is now our own, tiled on
eight threads, in 3 minutes: squares of 3.5 or 4 um and 1 um on Metal1 to Metal5, 0.6 um from
drawn metal, none over the SRAMs. TopMetal1 and TopMetal2 are not filled, and
nor are Activ and GatPoly.

Layout for sign-off. Sign-off reads a DEF with the kit's cell and SRAM views
only, and stopped on the pads and bond pads (``unknown library cell
referenced (bondpad_70x70)``). It now reads an OpenROAD database written from
the routed DEF with the pad and bond pad views.

The run
-------

The run read the layout above. It stopped 70 minutes in, before drc and lvs
ended, so it has no verdict. Of drc, one of the parts with the kit's extra
rules had finished with no marker (``KLayout DRC run for maximum ruleSet
completed in 1230.17 seconds``, 0 errors); lvs stopped in its extraction. The
other checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, size, structure, equiv, rtl, bench, coverage, mutants,
       gatesim, exceptions, constrained, corners, parasitics, macros,
       placement, grid, antenna, electrical, power
     - pass
     -
   * - ir
     - pass
     - VDD 7.03 mV (0.59%), VSS 5.56 mV (0.46%), limit 1.6%
   * - crossings
     - 13 of 14
     - ``rst_n to scan_spi_extra: stage 1 of 2 (scan_spi_extra) must feed one
       flip-flop of its own clock and nothing else``
   * - routing
     - 5 of 6
     - ``top_layer: 44 nets above Metal5: irq on TopMetal2 ...``
   * - slack
     - 69 of 78
     - hold in shift (-0.162 ns) and capture (-0.438 ns) at the SPI inputs,
       recovery in capture (-0.923 ns)
   * - clocks
     - 34 of 38
     - ``port_skew/capture/slow_1p08V_125C/pclk: 1.6199 ns (at most 0.5)``
   * - sdc
     - 32 of 40
     - input and output delays against the clock pin, every mode
   * - drc, lvs
     - not finished
     -

Timing by mode and corner, worst slack in ns (setup includes outputs and
recovery):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func, bist
     - 0.122
     - 1.818
     - 2.731
     - 0.231
     - 0.137
     - 0.068
   * - shift
     - 1.944
     - 4.638
     - 5.957
     - -0.162
     - -0.144
     - -0.128
   * - capture
     - -0.923
     - -0.479
     - -0.248
     - -0.438
     - -0.315
     - -0.232

The func setup figure is ``vout_psync``, whose path carries six delay cells
from the flow's hold repair, while the video outputs keep 0.56 ns of output
hold at the fast corner. Why the repair added that many is not yet known.

Diagnosis and fixes
-------------------

Crossings. The extra rising-edge flop ahead of the MISO flop, added by the
stitch stage, shares the SPI frame reset but was named outside the SPI, so
the crossing entry for the SPI reset did not cover it. It is now named
``u_core.u_spi.scan_extra``, and crossings passed.

Routing. The bond pads put every port on TopMetal2, above the signal layers.
The floorplan now moves each signal port onto the same square of the bond
pad's Metal5 plate, and only the supply ports stay on TopMetal2. Routing then
passed with 0 markers, 0 opens and 0 shorts.

Test-mode hold. The flow repaired only the functional mode. Two stages after
routing now repair hold in shift and in capture on the routed database, with
incremental routing, before the functional ECO. The layout timer gives an
input path no credit for the clock path that its reference register shares
with the capturing one, where sign-off takes back the derate on it::

    -1.1471   12.9389   clock reconvergence pessimism

so with the derate left on, the first try padded the video and SPI inputs for
1.3 ns of shift hold that sign-off does not see, and took 1.7 ns of setup from
``vin_*``. These stages now time the clock network without derate and aim at
0.1 ns.

SPI clock tap. In capture and shift the SPI mux was a leaf of the group 2
tree, and the SPI tree below it put the SPI registers 1.6 ns after the mean
at the slow corner. The mux is now taken off the group root while the group
trees are built and put back on the root after.

Recovery in capture. ``spi_cs_n`` reaches the reset of the MISO flop through
the gates of ``frame_rst_n``, which is ``rst_n`` alone in test mode. The
timer keeps that arc, so capture times ``spi_cs_n`` (4.5 ns after the clock)
against the falling edge. No layout change can meet it, and moving the SPI
registers to the mean makes it worse.

Port budgets. Sign-off times port budgets against the clock at its pad pin
for ports with pads, and the constraints give them against the mean clock
arrival, so every input and output budget misses by the clock insertion
(for example ``vin_data[0]: [2.952, 7.452] ns against the pin edge``).

Partial runs on the fixed layouts
---------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Checks run
     - Result
   * - run above
     - all
     - slack 69 of 78, crossings 13 of 14, routing 5 of 6, clocks 34 of 38
   * - scan flop renamed, test-mode hold with derate
     - slack, electrical, crossings
     - slack 75 of 78, crossings 14 of 14, ``vin_*`` setup 1.295 ns
   * - test-mode hold without clock derate, ports on Metal5
     - slack, electrical, crossings, routing
     - slack 75 of 78, worst hold +0.089 ns, routing 6 of 6
   * - SPI mux on the group root
     - slack, electrical, clocks
     - slack 75 of 78, recovery -1.832 ns, clocks 37 of 38

The three remaining slack items are the capture recovery above. The last
clocks item is the falling-edge MISO flop, which sits behind an inverter of
the SPI tree::

    fail port_skew/capture/slow_1p08V_125C/pclk: 0.66657 ns (at most 0.5), u_core.u_spi.spi_miso$_DFF_NP0_/CLK at 3.619, mean 2.953; 1 of 54 port registers over

Before the tap moved, 29 of the 54 port registers were over, and shift
failed too.

Open
----

The drc and lvs checks of the run had not finished, so the GDS is unchecked,
density included. Activ and GatPoly are not filled. The sdc check and the
capture recovery need changes to the constraints. The MISO flop is 0.17 ns
over the port skew limit in capture at the slow corner. The layout that the
run judged is not the one the flow now builds, no whole run has read the
latter, and its GDS has not been through the decks.
