Release 2.1
===========

Release 2.1 is a new layout of the RTL of commit 51b8e45, with the outline,
pinout, constraints and limits of release 2.0. It holds 119 spare groups for
metal-only fixes, and the PCLK trunk is priced on its own layers in every
estimate before routing. It is signed off at 100 MHz (``dsr_chip``) and at
110 MHz (``dsr_chip_110``). The release is commit c71b36a, tagged ``v2.1``.
A clean clone of the commit was placed beside the locked limits, which hold
both limits files, with ``build/`` an empty folder outside the clone, and
ran::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

The one command synthesized the RTL, ran every layout stage, wrote the GDS
with seal ring and fill, the layout picture and the hand-off views of both
grades, and ran the two sign-off levels one after the other, each on 10
threads, with the project's own checks at both grades and the equivalence of
the routed netlist beside them. It started at 00:52 and took 1 h 58 min (7,109 s),
and it ended with exit code 0:

* The 100 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  3fe8421d) in 3,522 s: 30 checks passed, DRC with density and LVS
  included, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had
  nothing to judge.
* The 110 MHz level then ended in SIGNOFF PASS at the release bars (sign-off run
  ec9669a6) in 3,128 s, with the same 30 checks passed and the same four not applicable.
* Every own check passed at both grades, and the routed netlist was proved
  equal to the RTL.

A sign-off run is named by the first eight hex digits of the SHA-256 of its
``report.json``. In this run the memory in use, sampled each minute, peaked
at 37 GiB (01:31, the 100 MHz level beside the own checks), and the largest process, the sign-off command's own, held up
to 23 GiB.

The routed DEF has the MD5 5e3f0078f7bb617407c03f074f691780, the layout that the build
of the same commit in the development folder gave, and on which sign-off
runs 4483ff50 and 8803fde7 recorded the figures of ``runs/signoff.csv``.
These are the run's SHA-256 checksums (``make checksums``), which a second
GDS build from the same DEF on 3 threads repeated byte for byte
(``make check-gds-repeat``):

.. code-block:: text

   8819e16fc6b7995f3af9e412c5e50a7f50492d4201919b0ac619ab55c6c191d7  final.gds
   90558ba7383106043f20cc9b5d839dd57712361d9abb29aec6d936cedcb15035  final.def

The check lines, as the sign-off command printed them, and the result lines
of the own checks are in ``runs/release-2.1-summary.txt``.

Sign-off
--------

The last lines of both levels, in the order in which they ran:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 260 s
   PASS  clocks       38 of 38 items passed, 463 s
   PASS  sdc          40 of 40 items passed, 464 s
   PASS  power        4 of 4 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  rtl          7 of 7 items passed, 1532 s
   PASS  lvs          26 of 26 items passed, 2756 s
   PASS  drc          3 of 3 items passed, 3522 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  slack        78 of 78 items passed, 188 s
   PASS  clocks       38 of 38 items passed, 333 s
   PASS  sdc          40 of 40 items passed, 334 s
   PASS  power        4 of 4 items passed, 632 s
   PASS  ir           2 of 2 items passed, 1155 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  rtl          7 of 7 items passed, 1278 s
   PASS  lvs          26 of 26 items passed, 2286 s
   PASS  drc          3 of 3 items passed, 3128 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the project's copy of both limits files with the locked
ones at each level, ``goals`` held the die area to the outline and the
throughput to 100 and 110 Mpixel/s, and ``record`` found every figure of
``runs/signoff.csv``. Sign-off needed no setting for the spare cells: its
equivalence, RTL, structure and electrical checks pass with them in the
netlist as they are. The figures of the two levels, against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz (3fe8421d)
     - 110 MHz (ec9669a6)
     - release 2.0, 100 and 110 MHz
   * - Worst setup slack, every mode and corner
     - +0.040242 ns (``spi_miso``, slow)
     - +0.040242 ns (``spi_miso``, slow)
     - +0.052864 ns (``spi_miso``)
   * - Worst hold slack
     - +0.078430 ns (``u_lb0`` address into its SRAM, fast)
     - +0.078430 ns (fast)
     - +0.082623 ns
   * - Power, photo workload, typical corner
     - 83.26 mW
     - 91.05 mW
     - 81.73 and 89.37 mW
   * - Static IR drop, VDD and VSS
     - 0.606%, 0.481%
     - 0.663%, 0.525%
     - 0.606%, 0.477% and 0.662%, 0.522%
   * - PCLK port skew in capture, slow, typical, fast
     - 0.118, 0.103, 0.095 ns
     - same tree
     - 0.170, 0.121, 0.089 ns
   * - Cells placed, cell area, wire length
     - 63,620; 1.170 mm2; 3,941,938 um
     - same layout
     - 61,625; 1.136 mm2; 3,892,579 um
   * - Coverage, lines and branches; mutants
     - 97.1%, 95.4%; 28 of 30, 19 of 20
     - same
     - same

The losses against release 2.0 and their causes:

* Setup, 13 ps. The ``spi_miso`` path is the same chain of cells. On the
  new placement of the SPI cells at the north channel mouth the SCLK pad
  drives 30.3 fF against 28.6 fF, and the MISO clock gate's output edge at
  the flop is 0.131 ns against 0.118 ns, which costs the pad's input cell
  3 ps, the gate 1 ps and the flop's clock-to-output 6 ps. An earlier build,
  with a spare group on the SPI cells, lost 20 ps; the groups now keep
  clear of the cells within three gates of a pad.
* Hold, 4 ps. The worst hold is an SRAM address pin, which the repair stage
  holds at 0.1 ns on its placement estimate, and which comes out between
  0.078 and 0.083 ns routed on either layout.
* Power, 1.5 mW at 100 MHz and 1.7 mW at 110 MHz. The 238 spare flops'
  clock pins add about 1.0 mW of sequential power and their tree leaves
  about 0.8 mW of clock power at 100 MHz, where the plan had allowed about
  0.3 mW for the spares. Fewer delay stages on the PCLK groups save less
  than that.

Own checks
----------

Result lines of the own checks in this run (``build/checks.log``):

.. code-block:: text

   PASS utilization: 53.3% (cells 1.170 mm2 in 63620 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
   PASS spare groups: 119 groups (plan about 113 for 4.525 mm2 of rows on a 200 um grid), each complete (sdfrbp 2, nand2 2, nor2 2, inv 2, a21oi 1, o2...
   PASS spare reach: farthest logic cell rebuffer3816 at (2362.3, 1510.1) is 146.2 um from g086 at (2259.6, 1406.2) (limit 200 um, plan about 150); 0 ...
   PASS spare ties: 476 tie nets of 119 groups, 4 to 8 loads each (limit 8), 2,975 loads in all
   PASS spare inputs: 2,737 gate inputs on their group's ties, D of 238 spare flops on a tielo net; 119 spare groups: 1,428 spare gates with open outp...
   PASS spare keep-outs: 2,142 spare cells clear of 13 macro keep-outs and 0 placement blockages
   PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
   PASS bist_run 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles at 10.0000 ns from the start to the BIST_DONE interrupt (limit 10500)
   PASS bist_run 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles at 9.0909 ns from the start to the BIST_DONE interrupt (limit 10500)
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
   PASS ir_shift: core shift load 53.7 mW, worst drop at 1.25 times: VDD 7.8 mV 0.65%, VSS 6.4 mV 0.54% (limit 2.0% of 1.2 V)
   PASS scan_shift: 8 chains, shift cycles 1210/1209/1209/1209/1209/1208/1209/1209, 9664 captured bits unloaded (736 X, 736 of them SRAM read data), 0...
   PASS timed_scan slow 100 MHz: 8 chains, shift cycles 1210/1209/1209/1209/1209/1208/1209/1209, 9664 unloaded bits (736 X), scan_out settled 9.229 ns...
   PASS timed_bist slow 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.617 ns after the SCLK fall, 0 timing check viola...
   PASS timed_scan fast 100 MHz: 8 chains, shift cycles 1210/1209/1209/1209/1209/1208/1209/1209, 9664 unloaded bits (736 X), scan_out settled 4.224 ns...
   PASS timed_bist fast 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.752 ns after the SCLK fall, 0 timing check viola...
   PASS timed_scan slow 110 MHz: 8 chains, shift cycles 1210/1209/1209/1209/1209/1208/1209/1209, 9664 unloaded bits (736 X), scan_out settled 9.229 ns...
   PASS timed_bist slow 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.617 ns after the SCLK fall, 0 timing check viola...
   PASS timed_scan fast 110 MHz: 8 chains, shift cycles 1210/1209/1209/1209/1209/1208/1209/1209, 9664 unloaded bits (736 X), scan_out settled 4.224 ns...
   PASS timed_bist fast 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.752 ns after the SCLK fall, 0 timing check viola...
   PASS antenna: 0 markers of Ant.b and Ant.d over 1881610 gates, none over 0.9 of a limit, 0 of 5 other rules, 17 output pad nets under the limits
   equivalence of the routed netlist with the RTL (make equiv-final): proved, exit code 0

The clock check gives PCLK insertion from its pad of 2.795 ns at the slow
corner (release 2.0: 3.17 ns) and group skew of 0.038, 0.022 and 0.022 ns
at the slow, typical and fast corners (0.050, 0.028, 0.036 ns). The strict
antenna check's worst gate is 176.0 of 200 (metal), 88% of the limit.

Ran again in the release clone
------------------------------

After the run, in the same clone and build, with the result each must give:

.. list-table::
   :header-rows: 1

   * - Target
     - Must
     - Result
   * - ``make proofs``, ``make proofs-bad``
     - prove, and fail on the bad cases
     - passed
   * - ``make check-views``, ``make check-views-bad``
     - pass at both grades, and fail on the tightened ports and the idle
       buffers
     - passed; ``spi_miso`` +0.046 ns, video in +1.174 ns setup and
       +0.258 ns hold, video out +1.176 ns setup and +0.241 ns hold at
       110 MHz, worst hold through the views +0.098 ns; every session
       counts the 119 spare groups and their 1,428 open outputs
   * - ``make floorplan-check-bad``
     - fail on the placed DEF without spares
     - passed (``FAIL spare groups: 0 groups``)
   * - ``make checks-bad``
     - every bad input fails
     - failed at commit c71b36a, passed with commit 4e65499 (below)
   * - ``make report-paths``, ``make report-paths-110``
     - the worst slacks of both levels reached
     - passed
   * - ``make reports``, ``make reports-bad``
     - write ``doc/reports/`` from 3fe8421d and ec9669a6; fail on every
       bad input
     - ``make reports`` passed and wrote the committed reports;
       ``make reports-bad`` failed at commit c71b36a on its spare case
       and passed with commit 32eb4bf (below)
   * - ``make checksums``, ``make check-gds-repeat``,
       ``make check-gds-repeat-bad``
     - the same GDS bytes on 3 threads, and fail on both bad inputs
     - passed

What failed or went unchecked
-----------------------------

One bad case did not fail at the release commit. ``make checks-bad``
stopped at ``check-timed-irq-bad``: its copy of the slow timed BIST log at
110 MHz, with the interrupt 1 ns later, passed the judge. On the layout of
2.0 the interrupt was seen one PCLK edge late there, and the judge held its
delay to the 10 ns bound only when the count moved. On this layout it rises
9.036 ns after the edge of the zero-delay count, before the next edge, so
the count did not move and the bound was not read. Commit 4e65499 holds the
interrupt to its bound in every run that logs the edges. With it the bad
input fails at 10.036 ns, the four timed BIST runs of this build still pass
(slow 110 MHz: 9.036 ns, within the bound), and the whole of ``make
checks-bad`` passed in the release clone, the spare, scan, floorplan and
equivalence bad cases included. The judge is not part of the release's
layout or of its sign-off.

One bad case of the report generators did not set up at the release
commit. ``reports-bad-scan-spare`` damaged the chain list in the checks'
mirror that the case before it had left with a cut chain log, so the scan
report stopped on that log and not on the misnamed spare, and the target
failed. Commit 32eb4bf gives the case a mirror of its own, and with it
``make reports-bad`` passed in the release clone.

The continuous-integration script failed one of its eight steps in a clean
clone, with an empty home folder, of commit 4e65499, which differs from the
release commit in the timed BIST judge and documents alone. The flow's
check of the globally placed database found the 4,284 supply pins of the
spare cells open, since the stage that inserts them left their supply
connection to the stitch stage. Commit 5cd5886 connects them where they are
placed. The stitched database comes out the same and the routed DEF keeps
MD5 5e3f0078, so the release's layout and sign-off stand.

Not run in this clone: the continuous-integration script, which ran in
clean clones of commit 4e65499 (above) and of the later commit that records
the run. The figures of
``runs/trunk-price.rst`` and ``runs/flow-timing.rst`` come from the build of
the same commit in the development folder, which gave the same routed DEF.
