Release 1.1
===========

Release 1.1 is release 1.0's layout with one ECO stage on the routed
database, with the RTL, the outline and every earlier layout stage of
release 1.0. It is commit 582a6c7, signed off by sign-off run a8b33b6a. A clean
clone of the commit was placed beside the locked limits, with ``build/`` an
empty folder outside the clone, and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The one command synthesized the RTL, ran every layout stage and the ECO,
wrote the GDS with seal ring and fill, the layout picture and the hand-off
views, and ran the sign-off command with the project's own checks and the
equivalence of the routed netlist beside it. It took 2 h 30 min (150 minutes) and ended with
exit code 0, in SIGNOFF PASS. Two earlier release-bar runs did not sign the
release off, and the last section says why.

The routed DEF of the stage before the ECO (``build/flow/route_repair.def``)
has the MD5 of release 1.0's routed DEF, ff0462aa79006d87cea837ad88df5fcf,
so the ECO starts from the released layout. These are the run's SHA-256
checksums (``make checksums``), which a second GDS build from the same DEF
repeated byte for byte (``make check-gds-repeat``). The first release-bar
run gave the same bytes.

.. code-block:: text

   7d7c6d85a808a5fb6360e3c5e20a4e2a8111f9e09f56f25550d3265193b2b1e2  final.gds
   6e3be8555b3d7f59c150247aaccf46fa9e3a640280566b6f95b9834972f50806  final.def

The check lines, as the sign-off command printed them, and the result lines
of the own checks are in ``runs/release-1.1-summary.txt``. Every cell that
the ECO stage removed or added is in ``runs/release-1.1-eco-cells.txt``,
which the stage writes.

Cause and fix
-------------

Release 1.0 met every budget in sign-off, but through the hand-off views
``spi_miso`` missed its 40 ns budget by 0.282 ns at the slow corner. The
views' SPEF counts the metal of each pad and bond pad on its port net,
0.389 pF, and sign-off's extraction leaves the port nets out. With the
board's ``sg13g2_buf_4`` driving 0.622 pF instead of 0.233 pF, SCLK reaches
its pad with a 1.06 ns edge, and the input pad's falling delay grows from
0.84 to 1.18 ns. The constraints of sign-off and of the ECO stage now carry
that metal as a load on every port (``constraints/dsr_chip.pads.sdc``,
generated from the views' SPEF), and release 1.0's layout then misses by
0.301 ns in sign-off too.

The path from the SCLK pad ran through the SPI clock mux (0.39 ns), an
inverter to the falling-edge MISO flop, the flop (0.33 ns) and two inverters
(0.16 ns) to the 16 mA output pad, which takes 4.54 ns into 10.389 pF. The
board driver and the pads are fixed, and together take 6.35 ns of the 7 ns
that the 40 ns budget and the 3 ns uncertainty leave after the falling edge.
The ECO stage (``flow/final.tcl``) recovers the rest in the cells between
them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Cell
     - Change
     - Why
   * - ``eco_miso_clock`` (``sg13g2_a21oi_2``)
     - added beside the flop
     - clocks the MISO flop from the SCLK pad in one inverting stage, where
       the mux and an inverter took two
   * - ``eco_miso_test_clock`` (``sg13g2_and2_1``), ``eco_miso_select_n``
       (``sg13g2_inv_1``)
     - added beside the SPI mux
     - select the test clock off the functional path, on nets that the mux
       already reads
   * - ``u_core.u_spi._310_`` (``sg13g2_inv_8``)
     - removed
     - the inverter that the gate replaces
   * - ``u_core.u_spi.spi_miso$_DFF_NP0_``
     - ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbp_2``, same name
     - drives the pad from its inverted output at twice the drive
   * - ``rebuffer2402`` (``sg13g2_inv_2``)
     - removed
     - one inverter of the two is no longer needed
   * - ``rebuffer62`` (``sg13g2_inv_8``)
     - removed
     - drove nothing
   * - 82 ``sg13g2_antennanp``, ``eco_antenna_0`` to ``eco_antenna_81``
     - added
     - antenna margin, below

The ECO stage times the path before and after in its own extraction
(``build/flow/reports/eco_miso_before.rpt`` and ``eco_miso_after.rpt``).
These are the lines of the slow corner after the ECO:

.. code-block:: text

   spi_sclk (in)                                0.625  50.625
   u_pad_spi_sclk/p2c (sg13g2_IOPadIn)          1.188  51.813
   eco_miso_clock/Y (sg13g2_a21oi_2)            0.141  51.958
   spi_miso$_DFF_NP0_/Q_N (sg13g2_sdfrbp_2)     0.360  52.318
   rebuffer2403/Y (sg13g2_inv_8)                0.083  52.401
   u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)     4.544  56.948
   data required time                                  57.000

.. list-table:: ``spi_miso`` setup slack at the slow corner, func and bist
   :header-rows: 1

   * - Analysis
     - Release 1.0, its constraints
     - Release 1.0 layout, pad loads
     - Release 1.1
   * - Sign-off
     - +0.486 ns
     - -0.301 ns
     - +0.023 ns
   * - Hand-off views
     - -0.282 ns
     - -0.282 ns
     - +0.032 ns
   * - The ECO stage's own timing
     - 
     - -0.281 ns
     - +0.048 ns

Sign-off scales the capacitance of its extraction by 1.12 at the slow
corner, and the views and the flow take it as extracted, which is why
sign-off reads the path 9 ps slower than the views. The views' figures of
release 1.0 come from its SPEF, whose vias had the platform's resistance
(below), and the views of release 1.1 read +0.040 ns with that SPEF.

Antennas
--------

The strict antenna check of release 1.0 read 66 gate shapes over 90% of the
limit of 200, up to 199.9, because the router repairs antennas only up to
the limit. The ECO stage puts a diode beside each of the 82 gate pins that
the check read over three quarters of a limit (``flow/antenna_gates.txt``,
written from release 1.0's check by ``make antenna-gates``), and then asks
the router to keep every net 20% under its own reading of the rules, which
it did with 38 metal bridges and no further diode. The strict check
now fails any gate over 90% of a limit:

.. code-block:: text

   check-antenna: 1867927 gates in the ratio files, limits 200 (metal) and 20 (via)
   check-antenna: worst pad net net3107 at 0.2 (limit 200), via 0.08 (limit 20)
   check-antenna: worst gate of the chip at 159.0 (metal), 1.65 (via)
   PASS antenna: 0 markers of Ant.b and Ant.d over 1867927 gates, none over 0.9 of a limit, 0 of 5 other rules, 17 output pad nets under the limits

The worst gate of the chip fell from 199.9 to 159.0, 79.5% of the limit,
and no new DRC marker came with the diodes (sign-off ``drc`` below). Of the
38 bridges, 2 came from the router's own cure in the first detailed route
of the stage and 36 from the margin step.

Hand-off views
--------------

The views' SPEF is written by the flow's extraction, from the database of
the layout stages. The platform's RC settings give each via 2 ohm there,
where the technology LEF and sign-off's extraction give 20 (22 on contacts,
4 and 2.2 on the top vias), so a SPEF written as it was held about half the
resistance of a net with many vias. The reset tree net ``reset_tree_3_8021``
had 1,629 ohm against sign-off's 3,285, and that was the cause of the
largest difference between the two analyses (capture, typical corner,
reset, +0.257 ns). The hand-off session now sets each cut layer's
resistance from the LEF before it extracts (``flow/handoff.tcl``), and the
same net reads 3,285 ohm in both. The layout stages, the ECO stage
included, still extract with 2 ohm, which sign-off does not read.

.. list-table:: Worst slack through the hand-off views, release 1.1 layout
   :header-rows: 1

   * - Figure
     - Vias at 2 ohm
     - Vias from the LEF
     - Sign-off
   * - Setup, slow, func and bist (``spi_miso``)
     - +0.040 ns
     - +0.032 ns
     - +0.023 ns
   * - Hold, fast, capture
     - +0.079 ns
     - +0.065 ns
     - +0.067 ns

Sign-off
--------

The sign-off command ended in SIGNOFF PASS at the release bars: 30
checks passed, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge. ``lock`` compared the project's copy of the locked limits
with the locked ones and passed, ``goals`` held the die area to the outline,
and ``record`` found every figure of ``runs/signoff.csv``. LVS took 5,197 s
and DRC with density 8,000 s. These are the lines of the checks that this
record names; all of them are in the summary file.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  bench        15 of 15 items passed, 339 s
   PASS  electrical   37 of 37 items passed, 527 s
   PASS  slack        78 of 78 items passed, 539 s
   PASS  exceptions   3 of 3 items passed, 1648 s
   PASS  clocks       38 of 38 items passed, 1652 s
   PASS  sdc          40 of 40 items passed, 1864 s
   PASS  power        4 of 4 items passed, 3117 s
   PASS  mutants      2 of 2 items passed, 3492 s
   PASS  ir           2 of 2 items passed, 3572 s
   PASS  rtl          7 of 7 items passed, 3587 s
   PASS  lvs          26 of 26 items passed, 5197 s
   PASS  drc          3 of 3 items passed, 8000 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

Every own check passed beside the sign-off command (``build/checks.log`` of
the run), the timed runs and the antenna margin included:

.. code-block:: text

   PASS utilization: 52.6% (cells 1.124 mm2 in 61208 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
   PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
   PASS bist_run: BIST_RESULT 0x0000, 10257 PCLK cycles from the start to the BIST_DONE interrupt (limit 10500)
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
   PASS ir_shift: core shift load 52.4 mW, worst drop at 1.25 times: VDD 7.7 mV 0.64%, VSS 6.3 mV 0.53% (limit 2.0% of 1.2 V)
   PASS scan_shift: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 captured bits unloaded (736 X, 736 of them SRAM read data), 0 flush and 0 capture errors
   PASS timed_scan slow: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 unloaded bits (736 X), scan_out settled 10.847 ns after tclk, 0 timing check violations, in 189 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist slow: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.632 ns after the SCLK fall, 0 timing check violations, in 86 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan fast: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 unloaded bits (736 X), scan_out settled 4.902 ns after tclk, 0 timing check violations, in 186 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist fast: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.767 ns after the SCLK fall, 0 timing check violations, in 76 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS antenna: 0 markers of Ant.b and Ant.d over 1867927 gates, none over 0.9 of a limit, 0 of 5 other rules, 17 output pad nets under the limits
   equivalence of the routed netlist with the RTL (make equiv-final): proved, exit code 0

The equivalence is a full proof of the routed netlist after the ECO against
the RTL with ``scan_en`` at 0 and the 13 macros compared at their pins, with
the registers free rather than paired one to one, so it covers the MISO
flop's new master with its inverted output and the clock that the new gate
makes. The scan checks traced every chain through the flop's inverted
output and the new clock gate.

Runs after the sign-off run
---------------------------

In the same clone, on the same layout, each of these ran after or beside the
sign-off command and gave the result that it must, but for the one case of
``make reports-bad`` that the table names:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make proofs``
     - the four proofs pass: slot flush, rescreen stage-12 flag and the
       tile-sum write by k-induction, and the tile-sum cover task
   * - ``make proofs-bad``
     - each bad copy fails or leaves its induction open, as it must
   * - ``make check-pad-loads``, ``make check-pad-loads-bad``
     - the committed pad loads match the SPEF of all three corners
       (0.3892 pF on each of the 44 ports), and a SPEF with the metal of
       ``spi_sclk`` doubled fails
   * - ``make check-views``
     - PASS: every view loads, every net of each SPEF is annotated, no cell
       drives nothing, and every mode and corner meets setup and hold
       (worst setup +0.032 ns at slow func and bist, ``spi_miso``; worst
       hold +0.065 ns at fast capture)
   * - ``make check-views-bad``
     - fails on the copy with a tightened ``vout_pix[0]`` budget
       (-3.726 ns) and an added buffer that drives nothing
   * - ``make check-gds-repeat``, ``make check-gds-repeat-bad``
     - the GDS written again from the routed DEF on 2 threads has the same
       bytes; the run's time in place of the fixed one, and a DEF with one
       shape moved by 10 nm, both fail
   * - ``make checksums``
     - the SHA-256 lines above
   * - ``make checks-bad``
     - every own check fails on its bad input: the scan check on a netlist
       without a lockup latch (596 capture bits wrong) and on one with a
       floating data net, the reset check on a flop without reset
       (``vout_valid`` unknown for 200 cycles), utilization on half the rows
       (105.0%), the BIST with a stuck bit in a CL1 model (``BIST_RESULT``
       0x0400 after the same 10,257 cycles), the shift IR drop fed from one
       west pad (VDD 2.22%, VSS 2.44%), the antenna check on a long wire
       (14 markers), the timed scan run at the fast corner with one chain
       link's capture clock 0.2505 ns late (100 hold violations reported in
       ``u_core.u_rescreen.level_base[2][2]$_DFF_P_``, 1,077 unknown bits
       against 736), and the equivalence with the buffer between the
       ``irq`` register and its pad made an inverter, refuted at ``irq`` in
       frame 1. The target took 10 min on 2 threads
   * - ``make pinout``
     - the same pinout as the first release-bar run
   * - ``bash .ci/run`` in a clean clone with an empty HOME
     - 6 of 6 steps passed in 603 s
   * - ``make report-paths``, ``make reports``, ``make reports-bad``
     - the twelve sessions on the run's inputs reached its worst slacks, the
       reports in ``doc/reports/`` were written from this run, and every
       generator failed on its damaged input. The timing report flags 10
       differences over 50 ps between sign-off and the views and explains
       every one (30, 2 of them unexplained, with the views' vias at 2 ohm).
       At the release commit ``make reports-bad`` failed on one case: with
       the via fix no flagged row needed the wire rule, so the generator
       read no SPEF, and the copy with a reset tree net's resistors cut
       passed. The generator of the next commit reads both SPEFs for every
       wire into a core stage of a flagged path, and its bad cases damage
       the slow corner's SPEFs, on whose reset path that net lies. With it
       ``make reports-bad`` passed in the same clone, and it wrote the
       committed reports from this run's folders

Figures against release 1.0
---------------------------

Every figure of release 1.0 is kept or bettered but for those that the
table explains. The constraints count the pad metal now, so the slack
figures are not those of the same analysis.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Release 1.0
     - Release 1.1
     - Why it moved
   * - Setup slack, worst mode and corner (sign-off)
     - +0.486 ns
     - +0.023 ns
     - the pad metal on every port; release 1.0's layout gives -0.301 ns
       with it, and the ECO recovers 0.324 ns of ``spi_miso``
   * - ``spi_miso`` through the hand-off views, slow
     - -0.282 ns
     - +0.032 ns
     - the ECO, and the vias' resistance in the views' SPEF
   * - Hold slack, worst mode and corner (sign-off)
     - +0.079 ns
     - +0.067 ns
     - capture at the fast corner, ``probe_toggle`` into its synchronizer
       (0.126 ns before the ECO): the SPI mux lost the clock inverter's
       load, so the launching flop's clock comes 51 ps earlier, and the
       and gate on the group 2 clock makes the capturing flop's 9 ps later
   * - Power, sustained photo pages
     - 79.9 mW
     - 80.4 mW
     - 0.7% more, from the pad metal on the 17 outputs, whose loads grow by
       3.9%
   * - IR drop, functional load, VDD and VSS
     - 0.59%, 0.46%
     - 0.59%, 0.46%
     - the same
   * - IR drop of the shift load at 1.25 times
     - 0.64%, 0.53%
     - 0.64%, 0.53%
     - 
   * - Worst antenna gate, strict check
     - 199.9 of 200
     - 159.0 of 200
     - the ECO's diodes and bridges
   * - Routed wire length
     - 3,825,620 um
     - 3,826,140 um
     - 520 um (0.014%) more, for the diodes, the new cells and the bridges
   * - Placed instances, utilization
     - 61,126, 52.6%
     - 61,208, 52.6%
     - 86 cells added and 4 removed
   * - PCLK insertion, group skew at slow, typical and fast
     - 3.07 ns; 0.273, 0.135, 0.111 ns
     - 3.07 ns; 0.272, 0.136, 0.101 ns
     - group 2 insertion at slow rose from 3.098 to 3.121 ns with the and
       gate's input on its clock
   * - Shift stagger, typical corner
     - 2.54, 2.49, 2.69 ns
     - 2.54, 2.50, 2.68 ns
     - the same
   * - Coverage, lines and branches; mutants
     - 97.1%, 95.3%; 28 of 30, 19 of 20
     - 97.1%, 95.3%; 28 of 30, 19 of 20
     - the testbench did not change
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 

Earlier release-bar runs
------------------------

The first release-bar run judged commit 5074eb0 on the same layout (sign-off
run 2d44e128, 170 minutes). It ended in SIGNOFF FAIL on one item: its
``record`` check found 25,022 endpoints under the exceptions, where
``runs/signoff.csv`` still held release 1.0's 25,016, and that figure must
match exactly. The other 29 checks passed, and so did every own check and
the equivalence. The figure was then recorded from the same layout
(``signoff run --only exceptions --record``). Its check lines are in
``runs/release-1.1-first-summary.txt``.

A second run, of commit 3ca52fe, was stopped after 70 minutes, when the
via resistance of the views' SPEF was found (above). The 22 sign-off checks
that had ended by then had passed, DRC and LVS not among them. The fix
touches only the hand-off session, which sign-off does not read, but the
release commit had to carry it.

Not run or not judged
---------------------

* At the release commit one bad case of the timing report's generator did
  not fail, since the release run gave it no row that reads the SPEFs. The
  commit after the release mends the generator and the case (above).
* The layout stages before the ECO read the constraints of release 1.0,
  without the pad loads. Sign-off and the ECO stage read them.
* The layout stages, the ECO stage included, extract with the platform's
  via resistance of 2 ohm. Sign-off and the hand-off SPEF use the LEF's.
* The timed scan and BIST runs carry no on-chip variation, the typical
  corner is run only without delays, and the scan test after the BIST only
  without delays (``runs/sdf-simulation.rst``). The timed run's bad case
  aims at a hold window of about 10 ps at the fast corner, and the slow
  corner has no bad case of its own.
* The equivalence refutes a copy in which an output port shows its register
  inverted. A gate changed deep in the datapath, whose registers have no
  reset, ends undecided (exit 2).
* The simulator reports at most 100 failures of each timing check statement
  of a model, so a count of 100 in a bad case is a floor.
