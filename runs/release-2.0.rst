Release 2.0
===========

Release 2.0 adds the 110 MHz speed grade: one new layout from the RTL of
commit 51b8e45, signed off at 100 MHz (``dsr_chip``) and at 110 MHz
(``dsr_chip_110``). The release is commit 9441db3, tagged ``v2.0``. A clean
clone of the commit was placed beside the locked limits, which hold both
limits files, with ``build/`` an empty folder outside the clone, and ran::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

The one command synthesized the RTL, ran every layout stage, wrote the GDS
with seal ring and fill, the layout picture and the hand-off views of both
grades, and ran the two sign-off levels one after the other, each on 10
threads, with the project's own checks at both grades and the equivalence of
the routed netlist beside them. It started at 19:23 and took 2 h 11 min
(7,858 s), and it ended with exit code 0:

* The 100 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  c876256a) in 3,385 s: 30 checks passed, DRC with density and LVS
  included, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had
  nothing to judge.
* The 110 MHz level then ended in SIGNOFF PASS at the release bars
  (sign-off run cf6beaf7) in 4,056 s, with the same 30 checks passed and
  the same four not applicable.
* Every own check passed at both grades, and the routed netlist was proved
  equal to the RTL.

A sign-off run is named by the first eight hex digits of the SHA-256 of its
``report.json``.

Commit 9441db3 differs from commit 0d21035, which an earlier release run
judged, in the ``signoff`` target of the Makefile and in documents. That run
started both levels side by side with the own checks, and the kernel
stopped the 100 MHz level for want of memory on this 47 GB machine without
swap, so it gave that level no verdict. The target now runs the levels one
after the other. In this run the memory in use, sampled each minute, peaked
at 31 GiB (20:00, the 100 MHz level beside the own checks), and the largest
process, the sign-off command's own, held up to 21 GiB (20:47, while the
100 MHz level's LVS and DRC ran).

The routed DEF has the MD5 of the layout recorded in
``runs/balance-stage.rst``, 076b410f98ddd9439537bc7b5a4c6148, which the
run of commit 0d21035 also built. These are the run's SHA-256 checksums
(``make checksums``), which a second GDS build from the same DEF on 7
threads repeated byte for byte (``make check-gds-repeat``):

.. code-block:: text

   1bae2b04bfa6a8b00848d0df43cbd0eaf61c9c3e19212f93f6b87f144db94c65  final.gds
   9e6d8316d7d015c8796711b77a868e61c39335c3963b8e4750316e0b11bab953  final.def

The check lines, as the sign-off command printed them, and the result lines
of the own checks are in ``runs/release-2.0-summary.txt``.

Sign-off
--------

The lines of both levels, in the order in which they ran:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 234 s
   PASS  clocks       38 of 38 items passed, 404 s
   PASS  sdc          40 of 40 items passed, 405 s
   PASS  power        4 of 4 items passed, 739 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  rtl          7 of 7 items passed, 1391 s
   PASS  lvs          26 of 26 items passed, 2479 s
   PASS  drc          3 of 3 items passed, 3385 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  slack        78 of 78 items passed, 285 s
   PASS  clocks       38 of 38 items passed, 500 s
   PASS  sdc          40 of 40 items passed, 501 s
   PASS  power        4 of 4 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  mutants      2 of 2 items passed, 1681 s
   PASS  rtl          7 of 7 items passed, 1750 s
   PASS  lvs          26 of 26 items passed, 3098 s
   PASS  drc          3 of 3 items passed, 4056 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the project's copy of both limits files with the locked
ones at each level, ``goals`` held the die area to the outline and the
throughput to 100 and 110 Mpixel/s, and ``record`` found every figure of
``runs/signoff.csv``. The figures of the two levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz (c876256a)
     - 110 MHz (cf6beaf7)
   * - Worst setup slack, every mode and corner
     - +0.052864 ns (``spi_miso``, slow)
     - +0.052864 ns (``spi_miso``, slow)
   * - Worst hold slack
     - +0.082623 ns (fast)
     - +0.082623 ns (fast)
   * - Power, photo workload, typical corner
     - 81.73 mW
     - 89.37 mW
   * - Static IR drop, VDD and VSS
     - 0.606%, 0.477%
     - 0.662%, 0.522%
   * - PCLK port skew in capture, slow
     - 0.170 ns
     - 0.170 ns
   * - Timed endpoints, wire length
     - 93,232; 3,892,579 um
     - same layout
   * - Coverage, lines and branches; mutants
     - 97.1%, 95.4%; 28 of 30, 19 of 20
     - same

``spi_miso`` and the hold path do not depend on the PCLK period, so both
levels give the same worst slacks; the PCLK paths keep at least +1.509 ns at
100 MHz and +0.627 ns at 110 MHz in func at the slow corner
(``doc/reports/timing.rst``, section "Speed grades").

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
   PASS timed_scan slow 100 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 9.083 ns after tclk, 0 timing check violations, in 88 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist slow 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.607 ns after the SCLK fall, 0 timing check violations, in 32 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan fast 100 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 4.164 ns after tclk, 0 timing check violations, in 84 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist fast 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.751 ns after the SCLK fall, 0 timing check violations, in 34 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan slow 110 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 9.083 ns after tclk, 0 timing check violations, in 81 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist slow 110 MHz: BIST_RESULT 0x0000, 10258 PCLK cycles, ID 0xd526, spi_miso settled 6.607 ns after the SCLK fall, 0 timing check violations, in 43 s, irq 9.426 ns after the edge of cycle 10257 (bound 10 ns); ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan fast 110 MHz: 8 chains, shift cycles 1180/1180/1180/1179/1179/1178/1179/1179, 9426 unloaded bits (736 X), scan_out settled 4.164 ns after tclk, 0 timing check violations, in 90 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist fast 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.751 ns after the SCLK fall, 0 timing check violations, in 26 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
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
       assertion in the induction step (the proof tool's status UNKNOWN,
       exit 4), and the bad cover task fails (exit 2)
   * - ``make checks-bad``
     - every own check fails on its bad input: the scan check on a netlist
       without a lockup latch (560 capture bits wrong) and on one with a
       floating data net (one unknown bit without a source), the reset
       check on a flop without reset (``vout_valid`` unknown for 200
       cycles), utilization on half the rows (105.3%), the BIST with a
       stuck bit in a CL1 model (``BIST_RESULT`` 0x0400), the shift IR drop
       fed from one west pad (VDD 2.22%, VSS 2.44%), the antenna check on a
       long wire (14 markers), the timed scan run at the fast corner with
       one chain link's capture clock late (100 timing check violations,
       1,012 unknown bits against 736), the 110 MHz BIST, timed BIST and
       timed scan runs with PCLK at 10 ns, the slow 110 MHz BIST log with
       the interrupt 1 ns past its bound, and the equivalence with the
       buffer between the ``irq`` register and its pad made an inverter,
       refuted at ``irq`` in frame 1
   * - ``make report-paths``, ``make report-paths-110``
     - the twelve sessions on each level's inputs reached that level's
       worst setup and hold slacks in every mode and corner
   * - ``make reports``
     - wrote ``doc/reports/`` from sign-off runs c876256a and cf6beaf7 and
       the run's own checks; the timing report finds 13 differences over
       50 ps between sign-off and the views, one of them unexplained (shift,
       slow, scan out setup, +0.106 ns, half of it in pad stages without a
       change of load)
   * - ``make reports-bad``
     - every generator fails on its damaged input. Its wire case, as
       committed at 9441db3, cut the net of a reset tree buffer on the slow
       capture reset path; this layout has none, so the case failed to set
       up and the target failed. The case now strips every net's resistors
       from the slow sign-off SPEF (commit 775dd33), and with it the target
       passed: the timing report fails on net ``_4444_`` from
       ``u_core.u_regs.irq$_DFF_PN0_/Q``
   * - ``make check-views``
     - PASS at 100 and 110 MHz: every view loads, every net of each SPEF is
       annotated, no cell drives nothing, and every mode and corner meets
       setup, hold and the port budgets. At 110 MHz: ``spi_miso`` +0.056 ns
       (slow func and bist), video in setup +0.946 ns (slow) and hold
       +0.339 ns (fast), video out setup +1.175 ns (slow) and hold
       +0.245 ns (fast). At 100 MHz video in setup +1.828 ns and video out
       setup +2.057 ns at slow
   * - ``make check-views-bad``
     - fails on the copies with a tightened ``vout_pix`` budget at each
       grade (``vout_pix[1]`` -2.916 ns at 110 MHz) and an added buffer
       that drives nothing
   * - ``make check-gds-repeat``, ``make check-gds-repeat-bad``
     - the GDS written again from the routed DEF on 7 threads has the same
       bytes; the run's time in place of the fixed one, and a DEF with one
       shape moved by 10 nm, both fail
   * - ``make checksums``
     - the SHA-256 lines above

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
     - 0, clean at both levels
     - 
   * - Worst PCLK setup path, func, slow corner, 100 MHz
     - +0.54 ns (video outputs)
     - +1.509 ns (+0.627 ns at 110 MHz), an SRAM read of ``u_lb3``
       into its capture register
     - video I/O registers at their pads; the read is held by the SRAM's
       7.74 ns access time with 4 ps of wire
   * - Sign-off run time, release command
     - 2 h 30 min, one level
     - 2 h 11 min, two levels one after the other
     - 

Not run or not judged
---------------------

* The video out offset misses the plan at both corners: the least offset at
  the fast corner is 0.287 ns (``vout_valid``, target at least 0.45 ns) and
  the largest at the slow corner 2.652 ns (``vout_psync``, target 1.1 to
  1.5 ns), at both grades (``doc/reports/timing.rst``, section "Speed
  grades"; design review row S4). Output setup and hold are met in every
  mode and corner in sign-off and through the views.
* The timed scan and BIST runs carry no on-chip variation and the typical
  corner is not run with delays (``runs/sdf-simulation.rst``).
* The proofs' bad cases pass on any failing exit of the proof tool, not on
  the failed assertion alone; their logs were read in this run and show the
  failed assertions.
