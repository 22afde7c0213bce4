Release 1.0: the whole sign-off run at the release bars
=======================================================

Release 1.0 is commit 77d5528. A clean clone of it was placed beside the
locked limits, so that the sign-off command compared them, with ``build/`` an
empty folder outside the clone, and ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The one command synthesized the RTL, ran every layout stage, wrote the GDS
with seal ring and fill, the layout picture and the hand-off views, and then
ran the sign-off command with the project's own checks and the equivalence
of the routed netlist beside it. It took 2 h 27 min (147 minutes) and ended with exit code 0.
The routed DEF has the MD5 of the layout that the second, third and fourth
runs judged (ff0462aa79006d87cea837ad88df5fcf), since no input of the layout
stages changed after commit f8ed7e3.

The release run's GDS and routed DEF have these SHA-256 checksums. The GDS
of that run carries the time at which it was written. The same layout is now
written with fixed time stamps and sorted fill (run record "Reproducible
GDS"), with the same shapes, and ``make checksums`` gives the second GDS
line.

.. code-block:: text

   bb6b7bcde36a0f52cc47a3391a69010b1d509daee33ce7abe862a10825af4b5a  final.gds, release run
   973e355d2e0b58e4b665dfe3c96290a9eec715c43f7263d4ed3c486d30f31166  final.gds, reproducible
   33bb3f6c750471b46627502919946616f3ea23644b4144ee2d59d62227585a75  final.def

The check lines, as the sign-off command printed them, and the result lines
of the own checks are in ``runs/release-1.0-summary.txt``.

What changed since the fourth run
---------------------------------

* The antenna check gives its decks absolute paths, so that KLayout writes
  every report into the check's folder, and keeps every ratio that is not 0,
  so that the sums over the layers are exact.
* The four gate-level checks (reset, BIST, scan, shift activity) build their
  testbenches on one shared header; the testbenches they write are the same
  but for their paths.
* Documents and run records.

Sign-off
--------

The sign-off command ended in SIGNOFF PASS at the release bars: 30 checks
passed, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to
judge. ``lock`` compared the project's copy of the locked limits with the
locked ones and passed, and ``goals`` held the die area of 12,264,083 um2 to
the outline's 12,264,100 um2. LVS took 5,054 s and DRC with density
8,006 s. The lines of the checks named in this record are these; all 34
are in the summary file.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 342 s
   PASS  slack        78 of 78 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 3141 s
   PASS  ir           2 of 2 items passed, 3205 s
   PASS  rtl          7 of 7 items passed, 3238 s
   PASS  lvs          26 of 26 items passed, 5054 s
   PASS  drc          3 of 3 items passed, 8006 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - This run
   * - Setup slack, worst mode and corner
     - +0.486 ns
     - +0.486 ns
   * - Hold slack, worst mode and corner
     - +0.079 ns
     - +0.079 ns
   * - Power, sustained photo pages
     - 79.9 mW
     - 79.9 mW
   * - IR drop, functional load, VDD and VSS
     - 0.59%, 0.46%
     - 0.59%, 0.46%
   * - Coverage, lines and branches
     - 97.1%, 95.3%
     - 97.1%, 95.3%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Own checks
----------

Every own check passed beside the sign-off command (``build/checks.log`` of
the run), the strict antenna check and the equivalence of the routed netlist
included:

.. code-block:: text

   PASS utilization: 52.6% (cells 1.123 mm2 in 61126 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
   PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
   PASS bist_run: BIST_RESULT 0x0000, 10257 PCLK cycles from the start to the BIST_DONE interrupt (limit 10500)
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
   PASS ir_shift: core shift load 52.4 mW, worst drop at 1.25 times: VDD 7.7 mV 0.64%, VSS 6.3 mV 0.53% (limit 2.0% of 1.2 V)
   PASS scan_shift: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 captured bits unloaded (736 X, 736 of them SRAM read data), 0 flush and 0 capture errors
   PASS antenna: 0 markers of Ant.b and Ant.d over 1867945 gates, 0 of 5 other rules, 17 output pad nets under the limits
   equivalence of the routed netlist with the RTL (make equiv-final): proved, exit code 0

The equivalence is a full proof of the routed netlist against the RTL with
``scan_en`` at 0, the 13 macros compared at their pins; the sign-off
command's ``rtl`` check, by contrast, rests 867 of its 31,560 compare points
on 20,000 random cycles.

Antennas
--------

The strict form of the kit's antenna deck ran as 14 parts, five at a time,
one for each layer ratio and one for the other rules (Ant.a, Ant.c, Ant.g,
Ant.h, Ant.i), and the check adds the layer ratios up as the kit's deck
would. Its summary (``build/checks/antenna/summary.txt`` of the run):

.. code-block:: text

   check-antenna: 1867945 gates in the ratio files, limits 200 (metal) and 20 (via)
   check-antenna: worst pad net net3107 at 0.2 (limit 200), via 0.08 (limit 20)
   check-antenna: worst gate of the chip at 199.9 (metal), 1.65 (via)
   PASS antenna: 0 markers of Ant.b and Ant.d over 1867945 gates, 0 of 5 other rules, 17 output pad nets under the limits

The worst gate of the chip lies at 199.9 against the limit of 200 (199.93 in
the fourth run's ratio files of the same layout, on a net that rises to
Metal4 before it reaches its driver), so this is the check of the chip with
the least room. The input of each 16 mA output pad is joined
to a diffusion inside the pad on Metal2, and the worst ratio of any gate of
the 17 output pads is 0.2, on Metal1 inside the pad.

Runs after the sign-off run
---------------------------

In the same clone, on the same layout:

* ``make check-bist BIST_OUT=build/checks/bad/bist BIST_STUCK=cl1:5``, the
  BIST on the final netlist with a CL1 macro model whose data bit 5 is stuck:
  it failed as it must, with ``BIST_RESULT`` 0x0400, the
  bit of CL1, after the same 10,257 cycles::

      FAIL bist_run: BIST_RESULT 0x0400, 10257 PCLK cycles from the start to the BIST_DONE interrupt (limit 10500): BIST_RESULT 0x0400, failing CL1

* ``make reports``, which wrote ``doc/reports/`` from this run's sign-off
  folder and own checks.
* ``make check-views``, which loads every hand-off view: it
  passed, with the GDS, the abstract and the three timing models as the
  netlist has them, every net of each corner's SPEF annotated, and the worst
  slack of each corner and mode through the views. At the slow corner
  ``spi_miso`` misses its budget by 0.282 ns in func and bist, as listed in
  the README and the integration notes::

      check-views: slow func, 3 clocks (pclk sclk vout_clk), 0 unannotated and 0 partly annotated nets, setup -0.282 ns, hold 0.210 ns
      check-views: slow shift, 6 clocks (tclk tclk_g0 tclk_g1 tclk_g2 tclk_g3 tclk_vout), 0 unannotated and 0 partly annotated nets, setup 1.875 ns, hold 0.366 ns
      check-views: slow capture, 2 clocks (pclk vout_clk), 0 unannotated and 0 partly annotated nets, setup 0.539 ns, hold 0.210 ns
      check-views: fast func, 3 clocks (pclk sclk vout_clk), 0 unannotated and 0 partly annotated nets, setup 2.903 ns, hold 0.092 ns
      check-views: PASS

* ``make pinout``, which wrote ``doc/pinout.rst`` from the routed database,
  the same as the committed one.

Not run or not judged
---------------------

* The kit's extra DRC rules, which the sign-off command leaves out at a
  release of over 10,000 cells.
* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
* The main figures lie within 2% of ``runs/signoff.csv`` (sign-off
  ``record``), so the record was not renewed.
* The bad-input cases of the own checks (``make checks-bad``) and of the
  report generators (``make reports-bad``), and the proof of the surviving
  mutant (``make proof-slot-flush`` and its bad case), are not part of
  ``make signoff`` and were not run again in this run; their earlier runs are
  in ``runs/checks.rst`` and ``tb/README.rst``. Only the BIST's faulty-macro
  case, which the BIST report reads, was run above.
