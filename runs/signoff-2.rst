Second sign-off: pin timing at the pads, reset tree, delay line and fill
=========================================================================

The first whole run (``runs/signoff-1.rst``) left the port budgets counted
from the mean clock arrival, misses in the test modes, a clock check that
failed on group skew and stagger, and no DRC or LVS verdict. This record
covers the fixes that followed, the partial runs that checked them, and the
second whole run, which was made by ``make signoff`` from a clean clone of
commit f8ed7e3 with eight threads.

Port budgets at the pads
------------------------

Sign-off counts a port budget from the clock edge at its pad, as the locked
limits say, and the constraints had given every delay against the registers'
mean arrival. Every port delay now names its clock alone. The input
registers then see PCLK 1.3 ns (fast) to 3 ns (slow) after the edge at the
pad, so the repair pads the input paths for hold, as the plan foresaw::

    repair_before: slow setup wns -0.381 tns -0.381, hold wns -2.506 tns -551.377
    repair:        slow setup wns -0.381 tns -0.381, hold wns  0.174 tns 0.000

In capture the SPI flops run on PCLK 2.6 ns down its tree, behind inputs that
carry the hold padding of the functional SPI clock (nine delay cells on the
worst path).
With the video input timing of 4.5 ns, ``spi_mosi`` missed setup by 0.15 ns
at the slow corner, and ``spi_miso``, strobed 2 ns before the next falling
edge, missed by 0.98 ns behind its 4.5 ns pad. The tester now drives the SPI
and scan inputs at most 2 ns after the PCLK edge in capture and strobes
``spi_miso`` at the next falling edge. These are project entries, not
locked limits. The recovery miss of ``spi_cs_n`` into the MISO flop's reset
(-0.923 ns) went with the pin timing: the path now counts the 3.3 ns of clock
insertion at the capturing flop, and meets by 1.2 ns.

Reset tree
----------

With pin timing, the worst functional path was a recovery check of the chip
reset at 3,900 registers, -0.099 ns at the slow corner. Its path ran through
a chain of 48 buffers, which the timing-driven placer had strung along the
net, and a later rebuild by the repair turned into some fifty buffers again,
because the repair buffers every reset net that switching neighbours could
flip::

    [INFO RSZ-9970] Found 58 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.

The net is now held from the placer, and the place stage builds its tree:
loads grouped by place, eight to a buffer, three levels under a ``buf_16``
beside the mux, with double spacing, the upper levels on Metal4 and Metal5,
and the repairs kept off it. The path from the synchronizer to the farthest
register now takes 1.9 ns, its recovery slack is 6.6 ns at the slow corner,
and the worst functional setup slack went from -0.099 ns to +0.473 ns in the
flow's own timing.

Shift stagger and group skew
----------------------------

The own clock check (``make check-clocks``) before, on the layout of the
first pin-timing run, and after, on the layout of commit f8ed7e3 that the
whole run judged:

.. list-table::
   :header-rows: 1

   * - Slow corner unless noted
     - Before
     - After
   * - PCLK insertion from the pad
     - 3.035 ns
     - 3.066 ns
   * - group means, east to west
     - 2.889, 3.003, 3.145, 3.272 ns
     - 3.032, 3.105, 3.098, 3.305 ns
   * - group skew (limit 0.3 ns)
     - 0.383 ns
     - 0.273 ns (typical 0.135, fast 0.111)
   * - shift steps at typical (plan 2.5 ns)
     - 3.43, 3.39, 3.24 ns
     - 2.54, 2.49, 2.69 ns

The group stages had been counted on the placement estimate, which prices
every clock wire at 2.5 ohm/um, also the wide Metal5 trunk, so the east
group, at the end of the trunk, came out 0.4 ns early once routed. The
stages are now counted on global routes. The delay line's segments had been
spread by the placer over a millimetre each, with the weak delay cells
driving the wires between them. Each segment now lies beside its mux and
ends in a ``buf_8``.

MISO and test_mode
------------------

After the reset fix the worst functional path was ``spi_miso``, -0.075 ns at
the slow corner: launched on the falling SCLK edge 2.1 ns down the SPI tree,
with 4.47 ns in the 16 mA pad. The MISO flop's clock inverter now hangs on
the SPI mux (+0.47 ns). The partial run on that layout then failed one
electrical item::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.24 ns (at most 1.2)

``test_mode`` is held by case analysis in every mode, so the repair leaves
its pad net alone. A ``buf_8`` inside the core now drives its loads.

Fill
----

A density run of the kit's deck on the first GDS, stopped after Metal2, had
found::

    AFil.g   Activ global 32.69% (min 35%)
    M2.j     Metal2 global 29.02% (min 35%)
    M1Fil.h  Metal1 20.10% in six 800 um windows over the band (min 25%)

The fill now uses squares of 4, 2 and 1 um 0.45 um from drawn metal (the
kit's rule is 0.42 um), and Activ squares of 3.4 um outside every cell.

Partial run on the fixed layout
-------------------------------

``--only slack,clocks,sdc,electrical,crossings,routing,constrained,exceptions,antenna``
on the layout before the ``test_mode`` buffer:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - Partial run
   * - slack
     - 69 of 78
     - 78 of 78, setup +0.475 ns (slow), hold +0.079 ns (fast)
   * - clocks
     - 34 of 38
     - 38 of 38, port skew 0.406 ns
   * - sdc
     - 32 of 40
     - 40 of 40
   * - crossings
     - 13 of 14
     - 14 of 14
   * - routing
     - 5 of 6
     - 6 of 6
   * - electrical
     - pass
     - 33 of 37 (``test_mode`` slew, fixed after)
   * - constrained, exceptions, antenna
     - pass
     - pass

The whole run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
f8ed7e3 rebuilt the netlist, the layout and the GDS (the flow's own timing
equal to the runs above: setup +0.507 ns, hold +0.092 ns) and ran every check
in 2 h 2 min, most of it in the decks (DRC 7,312 s, LVS 5,213 s) and the
power check (2,666 s). Every check's line, with its notes, is in
``runs/signoff-2-summary.txt``. The last lines::

    FAIL  drc          3 of 4 items passed, 7312 s
            fail pending/*: nothing fails under the pending row dsr_chip:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 813 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    FAIL  lvs          26 of 27 items passed, 5213 s
            fail pending/*: nothing fails under the pending row dsr_chip:lvs: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dsr_chip (not signed off): 26 passed; failed: drc, lvs; not applicable: lock, frozen, rebuilt, levels, faults, record

So DRC, density included, and LVS found nothing, and the two failures are
the open-items rows for them, which the first run had left because its decks
had not ended. The rows are removed. ``lock`` was not applicable in the
clone, which has no locked limits beside it, and passes in the project's
checkout (``signoff run --only lock``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Second whole run
   * - setup slack, worst of all modes and corners
     - -0.923 ns (capture recovery)
     - +0.486 ns
   * - hold slack, worst of all modes and corners
     - -0.438 ns (capture)
     - +0.079 ns
   * - port skew, worst
     - 1.81 ns
     - 0.288 ns
   * - IR drop of the functional load, VDD and VSS
     - 0.59%, 0.46%
     - 0.59%, 0.46%
   * - power of the workload
     - not recorded
     - 79.9 mW, 15.3 mW of it in the clock network
   * - DRC markers, LVS
     - not finished
     - 0, clean
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.0%, 94.9%
     - 97.0%, 94.9%

The make target then ran the project's own checks in the clone, and the
scan check failed on chain 5 (597 bits). The check took every flop under the
core instance for a flop of the design, and the flop that the flow adds
ahead of the MISO flop had moved under the SPI for the crossing check. With
that flop counted as added (commit f5e53b0), all six own checks pass on this
layout, and each still fails on its bad input (``make checks-bad``)::

    PASS utilization: 52.6% (cells 1.123 mm2 in 61126 instances, macros 2.652 mm2 in 13, core 7.178 mm2; target 52% +/- 2)
    PASS scan_shift: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 captured bits unloaded (736 X), 0 flush and 0 capture errors
    PASS reset_x: 6 control outputs, 200 cycles after reset, 0 unknown output-cycles
    PASS bist_run: BIST_RESULT 0x0000, 10257 PCLK cycles from the start to the BIST_DONE interrupt (limit 10500)
    PASS clock_tree: insertion, group skew and shift stagger within plan at three corners
    PASS ir_shift: core shift load 52.4 mW, worst drop at 1.25 times: VDD 7.7 mV 0.64%, VSS 6.3 mV 0.53% (limit 2.0% of 1.2 V)

The 736 captured bits that are unknown in the four-state simulation unload
as unknown and are compared as such, so they test the chain but not the
capture of those flops. Which flops they are was not analysed here.

Third whole run
---------------

The clone was brought to commit 337d6c0, whose open-items file is empty, and
``make signoff THREADS=8`` ran again on the same layout: every stage and the
GDS were up to date, so only the hand-off views were built before the
sign-off command, which took 136 minutes (its check lines are in
``runs/signoff-3-summary.txt``)::

    SIGNOFF PASS dsr_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not checked
-----------

* The kit's extra DRC rules, which a release of this size leaves out too.
* Antennas on the nets into the output pads, whose LEF gives no gate area,
  so the router's check and sign-off's both skip them.
