First whole sign-off run
========================

The first routed, sealed and filled database of the frozen RTL (49,252 cells
from synthesis, 1.121 mm2 of cells after the tree and repair) went through
the whole sign-off command once, at eight threads. Most checks passed;
timing misses only the SPI pins in the test modes, and the constraints and
the bond pad plates miss rules of the port checks. DRC and LVS with the
kit's extra rules had not ended when the state below was recorded, and are
listed as open.

Passed: lock, design, size, structure, equiv, antenna, placement, grid,
bench, parasitics, electrical, coverage, corners, macros, gatesim,
exceptions, constrained, power, mutants, rtl and ir. In func and bist the
worst setup slack is +0.122 ns at slow and the worst hold slack +0.068 ns at
fast.

Failed, each now a row of ``signoff/pending``::

    FAIL  crossings    13 of 14 items passed
            fail reset/rst_n: rst_n to scan_spi_extra: stage 1 of 2 (scan_spi_extra) must feed one flip-flop of its own clock and nothing else
    FAIL  slack        69 of 78 items passed
            fail hold/shift/slow_1p08V_125C: -0.16168 ns, spi_mosi to u_core.u_spi.rx_shift[0]$_DFF_P_/D; 4 of 9585 endpoints miss
            fail recovery/capture/slow_1p08V_125C: -0.92339 ns, spi_cs_n to u_core.u_spi.spi_miso$_DFF_NP0_/RESET_B
            fail hold/capture/slow_1p08V_125C: -0.43847 ns, spi_mosi to u_core.u_spi.rx_shift[0]$_DFF_P_/D; 22 of 20733 endpoints miss
    FAIL  routing      5 of 6 items passed
            fail top_layer: 44 nets above Metal5: irq on TopMetal2 at 2989.000 2113.000 um, ...
    FAIL  clocks       34 of 38 items passed
            fail port_skew/capture/slow_1p08V_125C/pclk: 1.6199 ns (at most 0.5), u_core.u_spi.spi_miso$_DFF_NP0_/CLK at 4.58, mean 2.96
    FAIL  sdc          32 of 40 items passed
            fail input_delay/func: ... vin_data[0] ... [2.952, 7.452] ns against the pin edge (min at most 0, max at least 4.5)

Diagnosis
---------

The SPI mux takes its test clock from the root of the group 2 tree, so in
capture and shift the SPI tree hangs below a leaf of that tree and its
registers see about 1.6 ns more insertion than the others. That one cause
gives the recovery miss, the port skew misses and part of the hold misses.
The SPI inputs had no hold repair in the test modes, since the flow repaired
func only. The extra scan flop before the MISO flop was given ``rst_n`` as
its reset, which the crossing check reads as a reset synchronizer of one
stage. The bond pads carry each port on their TopMetal2 plate, which the
routing check counts as a signal above Metal5. The constraints count the port
delays from the mean clock arrival, while at pads the sign-off budgets count
from the clock pin edge.

What was not run
----------------

DRC and LVS with the extra rules, the goals and the record had not ended.
The own clock check still fails on the group skew (0.352 ns at slow) and on
the stagger of the database before the delay line fix.
