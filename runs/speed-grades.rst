Both grades on one layout
=========================

The 110 MHz grade is signed off on the same layout as the 100 MHz part, so
``make signoff`` now runs both levels, ``dsr_chip`` and ``dsr_chip_110``,
with the own checks at both grades, and the hand-off and the timing report
carry both. We ran everything below on a development layout: the final stage
of the present flow stops with "no cell at the antenna gate", so the
``route_repair`` database stood in for ``final`` (routed DEF md5 ``e7dbf02f``,
GDS filled from it). That layout lacks the final stage's MISO structure and
antenna diodes, so its ``spi_miso`` figures are not those of a release.

What follows the period
-----------------------

The own checks were sorted by whether their figure moves with the PCLK
period. The BIST and the timed scan and BIST runs drive PCLK, so they now
run at both periods, each judge checks the period that its run printed, and
``make check-grades-bad`` judges the 100 MHz runs as 110 MHz ones. The
zero-delay scan test pulses PCLK once, the clock check reads arrivals and the
shift IR check runs on ``tclk``, so they run once. The SDF and the hand-off
SPEF do not depend on the grade. The timing models do, in one value: a
model's minimum period of ``vin_clk`` holds the grade's setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``vin_clk`` minimum period, 100 MHz model (ns)
     - 110 MHz model (ns)
   * - slow
     - 7.939
     - 7.912
   * - typical
     - 4.975
     - 4.948
   * - fast
     - 3.381
     - 3.354

Every other line of the models is the same, so each grade now gets its own
three models beside its own four mode constraints.

In the BIST bench the SPI frames after the interrupt started at the
interrupt itself. At 110 MHz the 50 ns SCLK half period is 11 PCLK half
periods, so such frames alternate between the two PCLK edges and could put
an SCLK edge next to a PCLK edge at the synchronizers, a timing violation in
the timed run. The reads after the interrupt now start 2 ns after a PCLK
edge at both grades, as every frame before them does, and PCLK edges are
placed from the start time, so that 4.54545 ns does not drift against SCLK.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - 100 MHz
     - 110 MHz
   * - sign-off ``slack`` (worst setup, func slow)
     - -0.402 ns, ``spi_miso`` (2 items fail)
     - -0.402 ns, ``spi_miso`` (3 items fail, capture -0.119 ns)
   * - sign-off ``clocks``
     - 38 of 38 passed
     - 38 of 38 passed
   * - PCLK port skew in capture, slow, typical, fast
     - 0.345, 0.192, 0.128 ns
     - the same
   * - BIST, zero delay
     - 10,257 cycles, ``BIST_RESULT`` 0x0000
     - 10,257 cycles, 0x0000
   * - timed scan, slow and fast
     - pass, 0 violations
     - pass, 0 violations
   * - timed BIST, slow and fast
     - pass, 0 violations, 10,257 cycles
     - pass, 0 violations, 10,257 cycles
   * - ``check-views``, worst setup at slow
     - -0.386 ns, ``spi_miso`` in func and bist
     - -0.386 ns in func and bist, -0.103 ns in capture
   * - video out offset, least at fast and largest at slow
     - 0.393 and 3.472 ns
     - 0.393 and 3.472 ns
   * - worst SRAM read and diffusion loop at slow
     - +1.616 and +2.660 ns
     - +0.734 and +1.778 ns

The video out offset misses both targets (at least 0.45 ns at fast, 1.1 to
1.5 ns at slow). The slow path to ``vout_pix[0]`` passes four hold delay
cells of 2.6 ns in all, so the data leaves 3.5 ns after the clock. The SRAM
read is limited by the 7.71 ns access time with 2 ps of wire into its
capture flop, and the diffusion loop holds 6.66 ns of logic in 32 stages.

Each sign-off group ran with ``--only slack,clocks`` on 3 cores, both levels
side by side, in 46 min each on a machine loaded to about twice its cores.
The largest process of either run took 1.6 GB. The release run's DRC peaked
at 4 GB, so two whole runs side by side fit in memory with room for the own
checks, and ``make signoff`` starts them together on half the threads each.

Not run
-------

No whole sign-off run was made, so ``make signoff`` was only seen with
``SIGNOFF_FLAGS="--only lock"``. The timing report was generated from mirrors
of the two ``--only`` runs with the GDS digest added to their
``report.json``, since those runs were made before the GDS existed, and it
was not committed. ``runs/signoff.csv`` holds only the bench figures of
``dsr_chip_110`` until a whole run is recorded.
