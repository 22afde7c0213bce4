Fourth whole sign-off: the release bars
=======================================

This run was made for release 1.0, from a clean clone of commit 5dcd8f8
(a commit of the working history that is not kept in the published one; its
RTL, constraints, layout scripts and sign-off configuration are those of
commit 26ad9a3, and only the own antenna check and documents differ)
placed beside the locked limits, so that the sign-off command compared them,
with ``build/`` an empty folder outside the clone::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The one command synthesized the RTL, ran every layout stage, wrote the GDS
with seal ring and fill, the layout picture and the hand-off views, and then
ran the sign-off command with the project's own checks and the equivalence
of the routed netlist beside it. It took 2 h 42 min (162 minutes) and ended with exit code 1,
because the own antenna check failed. The routed DEF has the MD5 of the
layout that the second and third runs judged (ff0462aa), since no input of
the layout stages changed after commit f8ed7e3.

What changed since the third run
--------------------------------

* The locked limits hold the outline fixed at RTL freeze as a goal on the die
  area (at most 12,264,100 um2), and ``lock`` is judged in the clone.
* The testbench has cases for a queued page's flush, the SPI on the delayed
  test clock in shift mode, and the exact length of the BIST. Three surviving
  mutants were caught, and the three that remain are shown to reach no port
  (``tb/README.rst``).
* The own checks gained the strict antenna check of the final GDS and the
  equivalence of the routed netlist, and the scan check traces every unknown
  captured bit to its source. They run beside the sign-off command.
* The hand-off views gained the typical corner.

Sign-off
--------

The sign-off command ended in SIGNOFF PASS at the release bars: 30 checks
passed, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to
judge. ``lock`` compared the project's copy of the locked limits with the
locked ones and passed, and ``goals`` held the die area of 12,264,083 um2 to
the outline's 12,264,100 um2. DRC with density took 8,966 s and LVS 6,171 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 396 s
   PASS  slack        78 of 78 items passed, 2080 s
   PASS  mutants      2 of 2 items passed, 3750 s
   PASS  lvs          26 of 26 items passed, 6171 s
   PASS  drc          3 of 3 items passed, 8966 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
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
   * - IR drop, functional load, VDD
     - 0.59%
     - 0.59%
   * - Coverage, lines and branches
     - 97.0%, 94.9%
     - 97.1%, 95.3%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The check lines, as the sign-off command printed them, are in
``runs/signoff-4-summary.txt``.

Own checks
----------

Every own check but the antenna check passed beside the sign-off command
(``build/checks.log`` of the run), the equivalence of the routed netlist
included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  antenna      1 of 1 items passed, 285 s
    PASS  bench        15 of 15 items passed, 396 s
    PASS  grid         11 of 11 items passed, 503 s
    PASS  crossings    14 of 14 items passed, 540 s
    PASS  coverage     3 of 3 items passed, 768 s
    PASS  routing      6 of 6 items passed, 1680 s
    PASS  parasitics   3 of 3 items passed, 1770 s
    PASS  electrical   37 of 37 items passed, 1777 s
    PASS  gatesim      20 of 20 items passed, 1853 s
    PASS  macros       15 of 15 items passed, 1879 s
    PASS  slack        78 of 78 items passed, 2080 s
    PASS  corners      18 of 18 items passed, 2094 s
    PASS  exceptions   3 of 3 items passed, 2534 s
    PASS  constrained  33 of 33 items passed, 3411 s
    PASS  clocks       38 of 38 items passed, 3412 s
    PASS  sdc          40 of 40 items passed, 3420 s
    PASS  power        4 of 4 items passed, 3430 s
    PASS  mutants      2 of 2 items passed, 3750 s
    PASS  rtl          7 of 7 items passed, 3840 s
    PASS  ir           2 of 2 items passed, 3906 s
    PASS  lvs          26 of 26 items passed, 6171 s
    PASS  drc          3 of 3 items passed, 8966 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    PASS utilization: 52.6% (cells 1.123 mm2 in 61126 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
    PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
    PASS bist_run: BIST_RESULT 0x0000, 10257 PCLK cycles from the start to the BIST_DONE interrupt (limit 10500)
    PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
    PASS ir_shift: core shift load 52.4 mW, worst drop at 1.25 times: VDD 7.7 mV 0.64%, VSS 6.3 mV 0.53% (limit 2.0% of 1.2 V)
    PASS scan_shift: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 captured bits unloaded (736 X, 736 of them SRAM read data), 0...
    FAIL antenna: cannot read build/checks/antenna/rules.lyrdb: [Errno 2] No such file or directory: 'build/checks/antenna/rules.lyrdb'
    equivalence of the routed netlist with the RTL (make equiv-final): proved, exit code 0

Antennas
--------

The strict form of the kit's antenna deck counts a net as protected on a
layer only where a diffusion is joined to it at that layer or below. As one
deck it extracts the nets again for each of its 13 layers with every layer
below. A first run of it on a layout of this die on one thread took from 9
minutes (Metal1) to 34 minutes (Metal5) a layer and had reached TopVia1 after
three hours when it was stopped. The check therefore runs the deck as 14
parts side by side, one for each layer ratio and one for the other rules
(Ant.a, Ant.c, Ant.g, Ant.h, Ant.i), and adds the layer ratios up as the
kit's deck would.

In this run the 14 parts took 83 minutes with five at a time, but the check
failed in itself. KLayout writes a report whose path is relative beside the
layout, not in the working folder, so the rule report was lost and the check
found no ``rules.lyrdb``. The ratio files, which the decks write themselves,
were complete. They also showed how close the routed nets come to the limit:
summed over the layers that the files held (ratios under 1 were left out
then), the worst gate reached 199.93 against the limit of 200, on a net that
rises to Metal4 before it reaches its driver (191.55 of it on Metal4).

Commit 0c8f58f (folded into commit b01b969 of the published history) gives the decks absolute paths and keeps every ratio that is
not 0, so the sums are exact. Its check ran alone on the GDS of this run,
copied by the check's snapshot (``make check-antenna
FLOW_DIR=<the run's flow folder>`` in a clone of 0c8f58f). It passed in 71
minutes, with the 14 parts five at a time::

    check-antenna: 1867945 gates in the ratio files, limits 200 (metal) and 20 (via)
    u_pad_spi_miso           net2403                              0.2      0.08
    u_pad_vout_clk           vout_clk_branch                      0.2      0.08
    check-antenna: worst pad net net3107 at 0.2 (limit 200), via 0.08 (limit 20)
    check-antenna: worst gate of the chip at 199.9 (metal), 1.65 (via)
    PASS antenna: 0 markers of Ant.b and Ant.d over 1867945 gates, 0 of 5 other rules, 17 output pad nets under the limits

All 17 output pads read the same. The input of each 16 mA pad is joined to
a diffusion inside the pad on Metal2, so the routed wire into the pad adds
nothing, and the worst ratio of any gate of the pad is 0.2, on Metal1 inside
it. No diode or layer change was needed at the pads. The worst gate of the
chip is the one above, at 199.93 (Metal1 3.87, Metal2 1.33, Metal3 3.20,
Metal4 191.55), 0.07 under the limit, and several more lie between 198 and
200. The router's antenna repair left these nets just under the limit, so
this is the check of the chip with the least room. The check was seen to
fail on a layout whose inverter input carries a 500 um Metal2 wire (its case
of ``make checks-bad``, run alone): 12 markers, Ant.b from Metal2 to
TopMetal2.

The main figures lie within 2% of ``runs/signoff.csv`` (sign-off ``record``,
18 of 18 items), so the record was not renewed.

Not run or not judged
---------------------

* The kit's extra DRC rules, which the sign-off command leaves out at a
  release of over 10,000 cells.
* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
* A whole run with the mended antenna check, which the release needs.
