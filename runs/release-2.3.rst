Release 2.3
===========

Release 2.3 is the RTL, outline, pinout and limits of release 2.2 in a new
layout. Two faults of release 2.2's layout are mended in the flow (design
review rows V1 and V2), and the specification and the interface
specification state twelve behaviours at the pins that they had left open.
It is signed off at 100 MHz (``dsr_chip``) and at 110 MHz
(``dsr_chip_110``).

The release run was made from commit 087074d, in a clean clone beside the
locked limits, which hold both limits files, with ``build/`` an empty folder
outside the clone, by::

    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It took 7,880 s (2 h 11 min) and exited with 0. It built the same layout as the
development build (routed DEF MD5 6f2fd5c6ccb23f5c6d4d36720dea1e99).

* The 100 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  dda73d6b), with 30 checks passed, DRC with density and LVS included.
* The 110 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  70e6b80c), with 30 checks passed, DRC with density and LVS included.
* Every own check passed at both grades, and the routed netlist was proved
  equal to the RTL.

A sign-off run is named by the first eight hex digits of the SHA-256 of its
``report.json``.

Video output registers
----------------------

The continuous integration of the commits after release 2.2 failed its
floorplan check on the placed layout, which is release 2.2's placement:

.. code-block:: text

   FAIL video registers: 3 cells between u_core.u_video_out.vout_valid$_DFF_PN0_ and u_pad_vout_valid

Timing-driven global placement had put a pair of inverters (``inv_2`` and
``inv_8``) between each of the six output registers and its pad. The place
stage holds the register's own net from the repairs and moves its scan link
to a buffer of its own, but that net then reached the pad only through the
pair, so the link buffer took the pad as well and nothing below it was
held. The setup repair of the place stage removed the pairs from five
outputs but not from ``vout_valid``. On the routed layout of release 2.2 the
clock tree stage reported:

.. code-block:: text

   cts: u_pad_vout_pix0 data after vout_clk 0.556 ns fast, 2.409 ns slow, delay cells {sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
   cts: u_pad_vout_valid data after vout_clk 0.587 ns fast, 2.505 ns slow, delay cells {sg13g2_buf_8 sg13g2_inv_8 sg13g2_inv_8 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}

and the video out setup at 110 MHz through the views was +0.417 ns at
``vout_valid``, against +1.176 ns on release 2.1. The global placement stage
now holds the six nets as it holds the reset net, and stops if a register
does not drive its pad directly. The same stage in release 2.3:

.. code-block:: text

   video: 6 output register nets held through global placement
   cts: u_pad_vout_pix0 data after vout_clk 0.527 ns fast, 2.331 ns slow, delay cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
   cts: u_pad_vout_valid data after vout_clk 0.524 ns fast, 2.320 ns slow, delay cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
   PASS video registers: every video I/O register within 107 um of its pad, at most 1 cell to an output pad

Release 2.2's layout was built again from its commit on this machine with
the same routed DEF MD5 (fd203ac5) to read these figures.

Capture-mode setup
------------------

The first layout with the held nets (routed DEF MD5 3c4b1113) passed the
slack check at 100 MHz but not at 110 MHz, in a run of
``signoff run ... --only slack,sdc,constrained,exceptions,power``:

.. code-block:: text

   FAIL  slack        77 of 78 items passed, 133 s
           fail recovery/capture/slow_1p08V_125C: -0.01385 ns (at least 0), spi_cs_n to u_core.u_spi.spi_miso$_DFF_NP0_/RESET_B; 1 of 4362 endpoints miss, by 0.01385 ns in all

In capture mode ``spi_cs_n`` is timed against PCLK, and the SPI frame reset
that it drives must reach the falling-edge MISO flop within half a period.
Its route runs about 400 um from the north pads to the SPI logic and back,
through some twenty buffers of the slew repair, and on release 2.2 the same
path had +0.528 ns with larger buffers. No stage repaired capture mode for
setup. The capture stage now repairs setup and recovery before hold, with
0.1 ns of margin for the distance between the flow's extraction and
sign-off's. It upsized two buffers of the route, the flow read +0.147 ns
there, and the layout with both changes (routed DEF MD5 6f2fd5c6) passed
the slack check at both grades before the release run.

Sign-off
--------

The last lines of each level, as the sign-off command printed them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  placement    3 of 3 items passed, 176 s
   PASS  crossings    14 of 14 items passed, 218 s
   PASS  bench        17 of 17 items passed, 232 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   37 of 37 items passed, 250 s
   PASS  slack        78 of 78 items passed, 258 s
   PASS  corners      18 of 18 items passed, 264 s
   PASS  grid         11 of 11 items passed, 270 s
   PASS  antenna      1 of 1 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  macros       15 of 15 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  constrained  33 of 33 items passed, 476 s
   PASS  clocks       38 of 38 items passed, 476 s
   PASS  sdc          40 of 40 items passed, 477 s
   PASS  routing      6 of 6 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 1085 s
   PASS  power        4 of 4 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 1719 s
   PASS  rtl          7 of 7 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  lvs          26 of 26 items passed, 2970 s
   PASS  drc          3 of 3 items passed, 3862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  placement    3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    14 of 14 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   37 of 37 items passed, 178 s
   PASS  bench        17 of 17 items passed, 180 s
   PASS  corners      18 of 18 items passed, 182 s
   PASS  slack        78 of 78 items passed, 183 s
   PASS  grid         11 of 11 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  constrained  33 of 33 items passed, 347 s
   PASS  clocks       38 of 38 items passed, 347 s
   PASS  exceptions   3 of 3 items passed, 347 s
   PASS  sdc          40 of 40 items passed, 347 s
   PASS  macros       15 of 15 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  power        4 of 4 items passed, 1112 s
   PASS  routing      6 of 6 items passed, 1278 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  rtl          7 of 7 items passed, 1341 s
   PASS  lvs          26 of 26 items passed, 2571 s
   PASS  drc          3 of 3 items passed, 3626 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

Result lines of the own checks in this run (``build/checks.log``), cut at
150 characters:

.. code-block:: text

   (the equivalence checker's verdict line, EQUIVALENT, is kept in tools/logs/release-equivalence.txt)
   PASS utilization: 53.4% (cells 1.181 mm2 in 64022 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
   PASS spare groups: 119 groups (plan about 113 for 4.525 mm2 of rows on a 200 um grid), each complete (sdfrbp 2, nand2 2, nor2 2, inv 2, a21oi 1, o21ai
   PASS spare reach: farthest logic cell sram_hold16776 at (560.6, 1510.1) is 144.3 um from g077 at (460.8, 1406.0) (limit 200 um, plan about 150); 0 of
   PASS spare ties: 476 tie nets of 119 groups, 4 to 8 loads each (limit 8), 2,975 loads in all
   PASS spare inputs: 2,737 gate inputs on their group's ties, D of 238 spare flops on a tielo net; 119 spare groups: 1,428 spare gates with open outputs
   PASS spare keep-outs: 2,142 spare cells clear of 13 macro keep-outs and 0 placement blockages
   PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
   PASS bist_run 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles at 10.0000 ns from the start to the BIST_DONE interrupt (limit 10500)
   PASS bist_run 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles at 9.0909 ns from the start to the BIST_DONE interrupt (limit 10500)
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
   PASS ir_shift: core shift load 54.8 mW, worst drop at 1.25 times: VDD 7.9 mV 0.66%, VSS 6.5 mV 0.54% (limit 2.0% of 1.2 V)
   PASS scan_shift: 8 chains, shift cycles 1228/1228/1227/1227/1227/1226/1227/1227, 9809 captured bits unloaded (736 X, 736 of them SRAM read data), 0 fl
   PASS timed_scan slow 100 MHz: 8 chains, shift cycles 1228/1228/1227/1227/1227/1226/1227/1227, 9809 unloaded bits (736 X), scan_out settled 9.205 ns af
   PASS timed_bist slow 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.619 ns after the SCLK fall, 0 timing check violatio
   PASS timed_scan fast 100 MHz: 8 chains, shift cycles 1228/1228/1227/1227/1227/1226/1227/1227, 9809 unloaded bits (736 X), scan_out settled 4.225 ns af
   PASS timed_bist fast 100 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.749 ns after the SCLK fall, 0 timing check violatio
   PASS timed_scan slow 110 MHz: 8 chains, shift cycles 1228/1228/1227/1227/1227/1226/1227/1227, 9809 unloaded bits (736 X), scan_out settled 9.205 ns af
   PASS timed_bist slow 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.619 ns after the SCLK fall, 0 timing check violatio
   PASS timed_scan fast 110 MHz: 8 chains, shift cycles 1228/1228/1227/1227/1227/1226/1227/1227, 9809 unloaded bits (736 X), scan_out settled 4.225 ns af
   PASS timed_bist fast 110 MHz: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.749 ns after the SCLK fall, 0 timing check violatio
   PASS antenna: 0 markers of Ant.b and Ant.d over 1886168 gates, none over 0.9 of a limit, 0 of 5 other rules, 17 output pad nets under the limits

Runs after it
-------------

These ran in the release clone on the run's folders after the release run:

* ``make proofs``: the slot-flush, rescreen, tile-sum and tile-sum cover
  proofs closed (PASS). ``make proofs-bad``: the first three ended
  undecided (rc 4) and the cover's bad task failed (rc 2), as they must.
  The proofs share a run folder between the tile-sum proof and its cover
  task, so they must run one after the other. A first try with ``make -j 2``
  failed on that, and was repeated without ``-j``.
* ``make check-views``: PASS at 100 and 110 MHz, with video out setup at the
  slow corner +2.067 and +1.185 ns (``vout_psync``) and output hold at the
  fast corner +0.253 ns (``vout_valid``). ``make check-views-bad`` failed on
  the tightened port of each grade and on the idle buffers, as it must.
* ``make report-paths`` and ``make report-paths-110``: every session
  reached the run's worst slacks. ``make reports`` wrote ``doc/reports/``.
* ``make checks-bad``: every bad case of the own checks failed as it must
  but one. The interrupt's bad case added 1 ns to the measured rise, which
  at 8.957 ns stayed inside the 10 ns bound, so the judge passed it. It
  now puts the rise 10.5 ns after each logged edge (commit 795b724), and
  in that form it failed as it must. ``make equiv-final-bad``, which
  ``checks-bad`` runs after it, then ran alone and ended in a refutation.
* ``make reports-bad``: every report generator failed on its damaged
  input.

Continuous integration (``.ci/run``) was not run for the release commit
itself. It passed 8 of 8 steps at commit 0f41fe1, which has the release's
design, constraints and layout, in a clean clone with an empty ``HOME``
(8 min 39 s), the floorplan check among them.

After the release
-----------------

The testbench's page-active cases in the run ``shortpages`` replayed the
timed writes of the case file before them, which only loading a case file
clears, so the order of the cases changed what they tested. They clear the
writes now (commit 139fc66), the case that writes ``LINE_LENGTH`` runs last
again, and the run fails without the clear. On that commit the sign-off
command's lock, design, bench, coverage and mutant checks passed at both
grades with the release's figures (lines 97.2%, branches 95.5%, 27 of 30
and 19 of 20 mutants). The design and the layout are unchanged.
