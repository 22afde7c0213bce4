Release 2.0
===========

Release 2.0 adds the 110 MHz speed grade: one new layout from the RTL of
commit 51b8e45, to be signed off at 100 MHz (``dsr_chip``) and at 110 MHz
(``dsr_chip_110``). The release run judged commit 0d21035, the candidate
for the release. It is not yet signed off at 100 MHz (below), so it is not
tagged, and release 1.1 stays the current release. A clean clone of
the commit was placed beside the locked limits, which hold both limits
files, with ``build/`` an empty folder outside the clone, and ran::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

The one command synthesized the RTL, ran every layout stage, wrote the GDS
with seal ring and fill, the layout picture and the hand-off views of both
grades, and ran both sign-off levels side by side with the project's own
checks at both grades and the equivalence of the routed netlist beside them.
It took 2 h 23 min (8,605 s) and ended with exit code 2:

* The 110 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  fcd0fb59): 30 checks passed, DRC with density and LVS included, and
  ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
* The 100 MHz level was killed by the kernel for want of memory 55 minutes
  into its run (14:55, ``oom_reaper: reaped process 9001 (python3)``),
  after 24 of its checks had passed and while its power, IR, mutant, RTL,
  LVS and DRC checks ran beside those of the 110 MHz level and the own
  checks' five antenna decks, on a machine of 47 GB without swap. It gave
  no verdict, so the command failed.
* Every own check passed at both grades, and the routed netlist was proved
  equal to the RTL.

The 100 MHz level was then run again alone in the same clone, on the same
build, with the release bars (``signoff run signoff/dsr_chip.toml -j 14
--release``), started at 17:03 and ran on 14 threads. When the session had to end, 28
of its checks had passed, LVS among them (26 of 26 items, 4,687 s), and
its DRC with density was still running, so this level has no verdict yet.
In that run the sign-off command's own process held about 20 GB while its
LVS and DRC ran; two such processes side by side with the own checks would
explain the memory that the release run ran out of, which was not measured
there.

The routed DEF has the MD5 of the layout recorded in
``runs/balance-stage.rst``, 076b410f98ddd9439537bc7b5a4c6148. These are the
run's SHA-256 checksums (``make checksums``), which a second GDS build from
the same DEF on 2 threads repeated byte for byte (``make check-gds-repeat``):

.. code-block:: text

   1bae2b04bfa6a8b00848d0df43cbd0eaf61c9c3e19212f93f6b87f144db94c65  final.gds
   9e6d8316d7d015c8796711b77a868e61c39335c3963b8e4750316e0b11bab953  final.def

The check lines, as the sign-off command printed them, and the result lines
of the own checks are in ``runs/release-2.0-summary.txt``.

Sign-off
--------

The lines of the 110 MHz level from the release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 698 s
   PASS  clocks       38 of 38 items passed, 2193 s
   PASS  sdc          40 of 40 items passed, 2835 s
   PASS  power        4 of 4 items passed, 1763 s
   PASS  ir           2 of 2 items passed, 3246 s
   PASS  mutants      2 of 2 items passed, 4360 s
   PASS  lvs          26 of 26 items passed, 5721 s
   PASS  drc          3 of 3 items passed, 7589 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the project's copy of both limits files with the locked
ones, ``goals`` held the die area to the outline and the throughput to
110 Mpixel/s, and ``record`` found every figure of ``runs/signoff.csv``.
Its figures: setup +0.052864 ns (``spi_miso``, slow corner), hold
+0.082623 ns (fast corner), power 89.37 mW on the photo workload at the
typical corner, IR drop VDD 0.66% and VSS 0.52%, 93,232 timed endpoints,
wire length 3,892,580 um.

The lines of the 100 MHz level from its run alone on the same build, up to
the end of the session (no verdict):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 411 s
   PASS  clocks       38 of 38 items passed, 659 s
   PASS  sdc          40 of 40 items passed, 661 s
   PASS  power        4 of 4 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1661 s
   PASS  ir           2 of 2 items passed, 2662 s
   PASS  rtl          7 of 7 items passed, 3073 s
   PASS  lvs          26 of 26 items passed, 4687 s

Its IR sessions read VDD 0.61% and VSS 0.48%. Its power figure and the
``goals`` and ``record`` checks come at the end of the run with its
report, so the 100 MHz power of 81.7 mW below is the figure of the
recorded run of this layout (``runs/signoff.csv``,
``runs/balance-stage.rst``).

Own checks
----------

Every own check passed beside the sign-off command (``build/checks.log`` of
the run):

.. code-block:: text

   PASS utilization: 52.8% (cells 1.136 mm2 in 61625 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
   PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
   PASS bist_run 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles at 10.0000 ns from the start to the BIST_DONE interrupt (limit 10500)
   PASS bist_run 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles at 9.0909 ns from the start to the BIST_DONE interrupt (limit 10500)
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
   PASS ir_shift: core shift load 52.8 mW, worst drop at 1.25 times: VDD 7.7 mV 0.64%, VSS 6.3 mV 0.53% (limit 2.0% of 1.2 V)
   PASS scan_shift: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 captured bits unloaded (736 X, 736 of them SRAM read data), 0 flush and 0 capture errors
   PASS timed_scan slow 100 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 9.083 ns after tclk, 0 timing check violations, in 156 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist slow 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.607 ns after the SCLK fall, 0 timing check violations, in 83 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan fast 100 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 4.164 ns after tclk, 0 timing check violations, in 139 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist fast 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.751 ns after the SCLK fall, 0 timing check violations, in 88 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan slow 110 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 9.083 ns after tclk, 0 timing check violations, in 161 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist slow 110 MHz: BIST_RESULT 0x0000, 10258 PCLK cycles, ID 0xd526, spi_miso settled 6.607 ns after the SCLK fall, 0 timing check violations, in 93 s, irq 9.426 ns after the edge of cycle 10257 (bound 10 ns); ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan fast 110 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 4.164 ns after tclk, 0 timing check violations, in 192 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist fast 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.751 ns after the SCLK fall, 0 timing check violations, in 75 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS antenna: 0 markers of Ant.b and Ant.d over 1869890 gates, none over 0.9 of a limit, 0 of 5 other rules, 17 output pad nets under the limits
   equivalence of the routed netlist with the RTL (make equiv-final): proved, exit code 0

The timed BIST at the slow corner and 110 MHz sees the interrupt one PCLK
edge late, 9.426 ns after the edge of the zero-delay run's cycle 10,257,
within the interrupt's 10 ns bound, which the check allows and whose bad
case (the interrupt 1 ns past the bound) fails (``runs/speed-grades.rst``).
The clock tree check read a group skew of 0.050, 0.028 and 0.036 ns at the
slow, typical and fast corners, insertion 3.172 ns, the 17 video port
registers within 0.061 ns at slow, and shift steps of 2.50, 2.49 and
2.59 ns at typical. The strict antenna check read the worst gate at 176.0 of
200 (metal) and 1.65 of 20 (via).

Runs in the release clone
-------------------------

In the same clone, on the same layout, each of these ran after or beside the
sign-off command and gave the result that it must:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make proofs``
     - the four proofs pass: slot flush, rescreen stage-12 flag and the
       tile-sum write by k-induction, and the tile-sum cover task
   * - ``make proofs-bad``
     - each bad copy fails: the three inductions end with a failed
       assertion, and the bad cover task fails
   * - ``make checks-bad``
     - every own check fails on its bad input: the scan check on a netlist
       without a lockup latch (560 capture bits wrong) and on one with a
       floating data net, the reset check on a flop without reset
       (``vout_valid`` unknown for 200 cycles), utilization on half the rows
       (105.3%), the BIST with a stuck bit in a CL1 model (``BIST_RESULT``
       0x0400), the shift IR drop fed from one west pad (VDD 2.22%, VSS
       2.44%), the antenna check on a long wire (14 markers), the timed scan
       run at the fast corner with one chain link's capture clock late
       (100 timing check violations, 1,012 unknown bits against 736), the
       110 MHz BIST, timed BIST and timed scan runs with PCLK at 10 ns, the
       slow 110 MHz BIST log with the interrupt 1 ns past its bound, and the
       equivalence with the buffer between the ``irq`` register and its pad
       made an inverter, refuted at ``irq`` in frame 1
   * - ``make check-views``
     - PASS at 100 and 110 MHz: every view loads, every net of each SPEF is
       annotated, no cell drives nothing, and every mode and corner meets
       setup, hold and the port budgets. At 110 MHz: ``spi_miso`` +0.056 ns
       (slow func and bist), video in setup +0.946 ns (slow) and hold
       +0.339 ns (fast), video out setup +1.175 ns (slow) and hold
       +0.245 ns (fast). At 100 MHz video in setup +1.828 ns and video out
       setup +2.057 ns at slow
   * - ``make check-views-bad``
     - fails on the copies with a tightened ``vout_pix[1]`` budget at each
       grade (-2.916 ns at 110 MHz) and an added buffer that drives nothing
   * - ``make check-gds-repeat``, ``make check-gds-repeat-bad``
     - the GDS written again from the routed DEF on 2 threads has the same
       bytes; the run's time in place of the fixed one, and a DEF with one
       shape moved by 10 nm, both fail
   * - ``make checksums``
     - the SHA-256 lines above
   * - ``make report-paths-110``
     - the twelve sessions on the 110 MHz level's inputs reached its worst
       slacks in every mode and corner
   * - ``make report-paths``, ``make reports``, ``make reports-bad``
     - not run: they need the 100 MHz level's report, and the reports in
       ``doc/reports/`` are still those of release 1.1

Figures against release 1.1
---------------------------

At 100 MHz every figure of release 1.1 is kept or bettered but for those
that the table explains.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Release 1.1
     - Release 2.0
     - Why it moved
   * - Setup slack, worst mode and corner (sign-off)
     - +0.023 ns
     - +0.053 ns
     - ``spi_miso`` at slow in both, the MISO stage on the new layout
   * - Video in setup at slow, 100 MHz, through the views
     - +0.81 ns at 110 MHz on the 1.1 layout
     - +1.828 ns (+0.946 ns at 110 MHz)
     - input registers at the west pads, hold delay trimmed on the routed
       wires by the balance stage
   * - Video out setup at slow, 100 MHz, through the views
     - about +0.54 ns
     - +2.057 ns (+1.175 ns at 110 MHz)
     - output registers at the east pads, ``vout_clk`` from the tree level
       above them
   * - Hold slack, worst mode and corner (sign-off)
     - +0.067 ns
     - +0.083 ns
     - 
   * - Power, sustained photo pages, 100 MHz
     - 80.4 mW
     - 81.7 mW
     - more buffers from the repair stage's 0.3 ns setup margin before
       routing and the delay cells of the video outputs; cell area 1.124 to
       1.136 mm2
   * - IR drop, functional load, VDD and VSS, 100 MHz
     - 0.59%, 0.46%
     - VDD 0.61%, VSS 0.48%
     - the same cause as the power
   * - IR drop of the shift load at 1.25 times
     - 0.64%, 0.53%
     - 0.64%, 0.53%
     - 
   * - Worst antenna gate, strict check
     - 159.0 of 200
     - 176.0 of 200
     - a new layout; the antenna stage holds every gate under 90% of a
       limit, as before
   * - Routed wire length
     - 3,826,140 um
     - 3,892,580 um
     - 1.7% more, on a new layout from the RTL; the cause was not
       analysed
   * - Placed instances, utilization
     - 61,208, 52.6%
     - 61,625, 52.8%
     - a new layout; the logic grows by 610 cells with the classifier cuts
       (``runs/synthesis.rst``)
   * - PCLK insertion, group skew at slow, typical and fast
     - 3.07 ns; 0.272, 0.136, 0.101 ns
     - 3.17 ns; 0.050, 0.028, 0.036 ns
     - the trunk to the I/O registers at the pads; the balance stage
   * - Shift stagger, typical corner
     - 2.54, 2.50, 2.68 ns
     - 2.50, 2.49, 2.59 ns
     - 
   * - Scan chains, shift cycles, captured bits
     - 1,176 to 1,178; 9,411
     - 1,178 to 1,180; 9,426
     - the classifier cuts' registers
   * - Coverage, lines and branches; mutants
     - 97.1%, 95.3%; 28 of 30, 19 of 20
     - 97.1%, 95.4%; 28 of 30, 19 of 20
     - the classifier cuts
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (110 MHz level; same GDS)
     - 

Not run or not judged
---------------------

* The release command itself did not end in SIGNOFF PASS at both levels:
  the 100 MHz level was killed for want of memory, and the same level run
  alone afterwards in the same clone on the same build had not ended its
  DRC when the session had to end, so the 100 MHz grade has no verdict on
  this layout and release 2.0 is not signed off.
* The reports of the release run and the report generators' bad-input
  runs were not made (above). ``make signoff`` runs both levels and the own checks side by side
  on half the threads each, which needs more than the 47 GB of this machine
  when both levels' DRC and LVS run beside the antenna decks. The target is
  not changed in this release.
* The video out offset at the slow corner stays outside the plan (design
  review row S4).
* The timed scan and BIST runs carry no on-chip variation and the typical
  corner is not run with delays (``runs/sdf-simulation.rst``).
