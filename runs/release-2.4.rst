Release 2.4
===========

Release 2.4 is the RTL, outline, pinout and limits of release 2.3 in a
layout whose core ring keeps to the kit's TopMetal2 rule TM2.bR (design
review row W1). It is signed off at 100 MHz (``dsr_chip``) and at 110 MHz
(``dsr_chip_110``).

The release run was made from commit ab0da72, in a clean clone beside the
locked limits, which hold both limits files, with ``build/`` an empty folder
outside the clone, by::

    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

The flow built the same layout as the development build (routed DEF MD5
a5f540b8). The 100 MHz level's density deck ran for 70 minutes beside the
own checks (4,196 s) and the whole level took 7,085 s, so after the level
had run for about 107 minutes, in its last check, the loop of ``make
signoff`` was stopped and the 110 MHz level was started at once with the
command that the target runs, on the same build::

    signoff run signoff/dsr_chip_110.toml -j 12 --release

The two levels overlapped for about 12 minutes, with the own checks already
ended. ``make signoff`` therefore exited with 2, and each level's verdict
is read from its own log.

* The 100 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  03ce66c2), with 31 checks passed, DRC with density, LVS and the new fault
  check included.
* The 110 MHz level ended in SIGNOFF PASS at the release bars (sign-off run
  7faa7c39), with 31 checks passed, DRC with density, LVS and the fault check
  included.
* Every own check passed at both grades, and the routed netlist was proved
  equal to the RTL.

A sign-off run is named by the first eight hex digits of the SHA-256 of its
``report.json``.

Core ring
---------

The kit's rule TM2.bR asks for 5.0 um of TopMetal2 space beside a line wider
than 5.0 um where the two run side by side for more than 50 um. The core
ring is drawn on TopMetal1 (upright sides) and TopMetal2 (north and south
sides), each ring 10 um wide. Up to release 2.3 the two rings lay 3 um apart
and the inner ring 4 um off the core, so along the north and south sides
two 10 um lines ran 3 um apart for 4.8 mm, and the last TopMetal2 strap of
the core grid, 6 um wide and ending 0.1 um inside the core's top edge, lay
4.1 um below the inner north ring. Sign-off's DRC leaves the kit's extra
rules out on a release of this size, and the kit's deck for the rule
reported none of the three when it was run on the GDS of release 2.3 with
the recommended rules on. ``make check-wide-space`` measures the rule on the
final GDS. On release 2.3:

.. code-block:: text

   wide-space: build/flow/final.gds top dsr_chip: 8659 TopMetal2 shapes, 247 parts wider than 5.0 um, 6 pairs under 5.0 um over more than 50.0 um
     marker TM2.bR box 346.000 345.880 5181.200 348.880 space 3.000 um
     marker TM2.bR box 346.000 1869.980 5181.200 1872.980 space 3.000 um
     marker TM2.bR box 393.000 1855.880 5139.000 1859.980 space 4.100 um
   FAIL wide-space: 3 markers of TM2.bR (space under 5.0 um beside a TopMetal2 line wider than 5.0 um over more than 50.0 um)

The power stage now spaces the rings 5 um apart and sets the inner ring
6 um off the core, which leaves it 6.1 um from the last strap. The ring
takes 31 um of the 40 um between the pads and the core. On the new layout
(routed DEF MD5 a5f540b8):

.. code-block:: text

   wide-space: build/flow/final.gds top dsr_chip: 8689 TopMetal2 shapes, 247 parts wider than 5.0 um, 3 pairs under 5.0 um over more than 50.0 um
   PASS wide-space: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

The three pairs under 5.0 um that remain lie beside no part wider than
5.0 um. ``make check-wide-space-bad`` draws one pair of 10 um lines 3 um
apart over 200 um beside three pairs that keep to the rule (10 um lines
6 um apart, 4 um lines 3 um apart, 10 um lines 3 um apart over 40 um), and
the check finds exactly the one marker.

Late error row writes
---------------------

The rescreen writes the error row of a row one 12-pixel word at a time and
reads the row above the same way. A write that meets a read goes one cycle
later with the error delay line shifted by one (``late_write``). Within a
row the two never meet. Between rows they meet only when the next row
starts 17 cycles or less after the last one ends, and every case of the
testbench streamed its rows back to back or far apart, so no run reached a
late write. With line 375 of ``rtl/dsr_rescreen.sv`` emptied, so that a late
write loses the error of its word's last pixel, every run in CI passed.

The ``row_gaps`` case streams a page of 20 rows of 96 pixels and a page of
20 rows of 100 pixels with a gap of ``y`` cycles after row ``y``. A cycle
model of the write and read counters finds the late writes at the gaps of
6 (the full last word of a 96-pixel row), 2 (a full word of a 100-pixel
row) and 3 and 14 (its short last word). The main testbench is locked with
the limits, so a second testbench, ``tests/bench/dsr_stream_tb.sv``,
streams the case at the pins and compares every output cycle. On the RTL
it passes at both PCLK periods, and with the fault it fails where the row
after the gap of 6 takes the lost error:

.. code-block:: text

   bench-stream period 10 ns: BENCH FAIL 2 errors, first: cycle 807: valid 1 lsync 0 psync 0 digit 3, expected valid 1 lsync 0 psync 0 digit 2
   bench-stream period 9.0909 ns: BENCH FAIL 2 errors, first: cycle 807: valid 1 lsync 0 psync 0 digit 3, expected valid 1 lsync 0 psync 0 digit 2

The sign-off configuration lists the second testbench as an extra bench,
which the mutant and coverage checks run beside the main one (not at a
release), and the fault as a patch that must make ``make bench-stream``
fail. On commit f37c235 the sign-off command's lock, design, bench,
coverage, mutant and fault checks passed at 100 MHz: lines 97.2%, branches
95.5%, 27 of 30 and 19 of 20 mutants, the same four survivors, and the
fault caught.

Sign-off
--------

The check lines of each level, as the sign-off command printed them, are in
``runs/release-2.4-summary.txt``. The last lines:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 4467 s
   PASS  drc          3 of 3 items passed, 7085 s
   PASS  faults       1 of 1 items passed, 22 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  lvs          26 of 26 items passed, 4902 s
   PASS  drc          3 of 3 items passed, 6876 s
   PASS  faults       1 of 1 items passed, 13 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsr_chip_110: 31 passed; not applicable: frozen, rebuilt, levels

The fault check of each level planted ``tests/faults/late_write_last_pixel.patch``
and saw ``make bench-stream`` fail on it, as it must.

Against release 2.3, in the release runs of both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
     - Cause of the change
   * - TopMetal2 markers of TM2.bR (``make check-wide-space``)
     - 3 (both ring pairs at 3.0 um, the last strap at 4.1 um)
     - none
     - the rings 5 um apart and 6 um off the core (W1)
   * - Setup, slow, ``spi_miso``; hold, fast
     - +0.039 ns; +0.086 ns
     - +0.042 ns; +0.086 ns
     - the new placement of the SPI cells
   * - SPI in setup, slow, through the views
     - +0.346 ns (``spi_mosi``)
     - +0.090 ns (``spi_mosi``)
     - the new placement of the SPI cells; not analysed further
   * - Video out setup at 110 MHz, slow, through the views; hold, fast
     - +1.185 ns (``vout_psync``); +0.253 ns
     - +1.168 ns (``vout_pix[1]``); +0.255 ns
     - the new placement
   * - PCLK insertion, group skew, slow
     - 2.779 ns, 0.086 ns
     - 2.789 ns, 0.088 ns
     - the new placement
   * - PCLK port skew in capture, slow, typical, fast
     - 0.331, 0.234, 0.172 ns
     - 0.324, 0.229, 0.168 ns
     - the SPI flops, which reach their clock about 0.32 ns before the
       group trees' mean in capture (``scan_extra`` at 2.96 ns against
       3.284 ns)
   * - Cells after layout, core utilization
     - 64,022, 53.4%
     - 64,027, 53.4%
     - the new placement's repairs
   * - Power, 100 MHz and 110 MHz
     - 84.7 and 92.6 mW
     - 84.7 and 92.6 mW
     - the same
   * - IR drop, VDD and VSS, 100 MHz; 110 MHz
     - 0.62% and 0.49%; 0.68% and 0.54%
     - 0.63% and 0.47%; 0.69% and 0.52%
     - the ring 2 um farther out and the new placement
   * - Antenna, worst gate (strict deck)
     - 177.6
     - 177.6
     - the same

Own checks
----------

Every own check passed at both grades in this run (``build/checks.log``,
its result lines in ``runs/release-2.4-summary.txt``), and the routed
netlist was proved equal to the RTL (the verdict line is in
``tools/logs/release-equivalence.txt``). The new check:

.. code-block:: text

   PASS wide-space: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

Runs after it
-------------

In the release clone on the run's folders after the release run,
``make check-views`` passed at 100 and 110 MHz, with video out setup at the
slow corner +2.050 and +1.168 ns (``vout_pix[1]``), output hold at the fast
corner +0.255 ns (``vout_valid``), video in setup at the slow corner
+2.111 and +1.230 ns and SPI in setup at the slow corner +0.090 ns
(``spi_mosi``, func and bist modes).

Not run for this release: the proofs (the RTL is that of release 2.3, on
which they closed), ``make report-paths``, ``make reports`` and their bad
cases, so ``doc/reports/`` holds release 2.3's reports and the video out
offset of the timing report is release 2.3's, and ``make checks-bad``,
whose new case ``check-wide-space-bad`` ran on its own in the development
tree and failed as it must. Continuous integration (``.ci/run``) was not
run on the release commit. Its bench step with the new fault check ran in
the development tree on commit f37c235 and passed.
