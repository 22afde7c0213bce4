Fifth whole sign-off: the 110 MHz layout at both grades
=======================================================

This run judged the first layout of the 110 MHz grade at both grades. A
clean clone of commit 63ac87b (whose RTL, constraints, layout scripts and
sign-off configuration give the routed DEF of every later commit up to
82e71b7, MD5 ``673007c5ae3ca06c0211d5e03490b3ff``) was placed beside the
locked limits, with ``build/`` an empty folder outside the clone, and ran::

    make all build/flow/final.signoff.odb THREADS=8
    make signoff THREADS=14 SIGNOFF_FLAGS=--record

The first command synthesized the RTL at 110 MHz, ran every layout stage and
wrote the GDS, the layout picture and the hand-off views in 19 min. The
second ran the sign-off command for ``dsr_chip`` (100 MHz) and
``dsr_chip_110`` (110 MHz) side by side on seven threads each, with the own
checks at both grades and the equivalence of the routed netlist beside them.
It was not a release run. It was to record the figures of both levels,
but neither level had printed its verdict when the session ended the run
after 2 h 15 min, so ``runs/signoff.csv`` is unchanged.

The same layout was built again from commit 3131d3a on four threads, after
the flow scripts were reorganised, and gave the same routed DEF.

An earlier start of the same command was stopped after 60 minutes, when an
own-check process left over from a first start was found writing into the
same build folder beside it. The own checks of that start failed on files
that the two removed under each other (the equivalence could not write its
certificate, and the SDF sessions of the timed runs lost their output), and
its sign-off runs were stopped with it. The build and sign-off folders were
emptied and the run started again, alone.

Sign-off
--------

Every check that ended passed at both grades: 27 at 100 MHz, LVS
included, and 23 at 110 MHz. The lines as the sign-off command printed them
are in ``runs/signoff-5-summary.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsr_chip`` (100 MHz)
     - ``dsr_chip_110`` (110 MHz)
   * - worst setup, slow corner
     - +0.052 ns (``spi_miso``, func and bist)
     - +0.052 ns (``spi_miso``, func and bist)
   * - worst PCLK register input, slow corner
     - +1.220 ns (``u_video_in.in_psync``)
     - +0.338 ns (``u_video_in.in_psync``)
   * - worst hold, fast corner
     - +0.083 ns (``u_ts1`` SRAM, ``A_BIST_MEN``)
     - +0.083 ns (same pin)
   * - capture setup, slow corner
     - +0.820 ns (``u_spi.scan_extra``)
     - +0.200 ns (``spi_miso``)
   * - PCLK port skew in capture, slow, typical, fast
     - 0.241, 0.136, 0.084 ns
     - 0.241, 0.136, 0.084 ns
   * - power, typical corner
     - 81.7 mW
     - 89.3 mW
   * - static IR drop of the functional load
     - VDD 0.61%, VSS 0.48%
     - VDD 0.66%

The worst setup of both grades is ``spi_miso`` on SCLK, which the grade does
not change. Its path is the board driver and the SCLK pad (1.79 ns), the
MISO stage's ``sg13g2_a21oi_2`` (0.14 ns), the flop (0.38 ns), one inverter
(0.08 ns) and the 16 mA pad into 10.389 pF (4.55 ns), against 7 ns::

    50.0000   clock sclk' (rise edge)
    51.7921 v u_pad_spi_sclk/p2c (sg13g2_IOPadIn)
    51.9291 ^ miso_clock_gate/Y (sg13g2_a21oi_2)
    52.3138 v u_core.u_spi.spi_miso$_DFF_NP0_/Q_N (sg13g2_sdfrbp_2)
    56.9479 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)
    57.0000   data required time
     0.0521   slack (MET)

Power follows PCLK, as the plan expects (about 88 mW at 110 MHz), and the
static drop of the functional load grows with it to 0.66% against the 1.6%
limit. Both power check items passed, but since neither level wrote its
report, the power figures are the sums of the power check's table of
instances (``power/instances.tsv``) and the drops are those of the IR
sessions' logs.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - PASS, 52.8% (cells 1.136 mm2 in 61,635 instances)
   * - four-state reset
     - PASS, 6 control outputs, none unknown
   * - scan shift and capture
     - PASS, 1,178 to 1,180 cycles a chain, 9,426 captured bits, 736
       unknown (SRAM read data)
   * - BIST at 100 and 110 MHz
     - PASS, ``BIST_RESULT`` 0, 10,257 cycles at both periods
   * - shift IR drop at 1.25 times
     - PASS, VDD 0.64%, VSS 0.53%
   * - clock tree
     - FAIL, group skew 0.359 ns at the slow corner against 0.3 ns;
       insertion 3.17 ns, stagger 2.64, 2.55, 2.59 ns at typical
   * - timed scan, slow and fast, both grades
     - PASS, no timing check violation, the zero-delay results
   * - timed BIST, slow and fast, both grades
     - FAIL at slow and 110 MHz (interrupt seen at 10,258 cycles for
       10,257), PASS at the other three
   * - strict antenna check of the final GDS
     - PASS, no gate over 90% of a limit, worst gate 176.0 of 200 (metal)
       and 1.65 of 20 (via), output pad nets 0.2
   * - equivalence of the routed netlist
     - PASS, equivalent (exit 0)

The clock tree check fails on the spread of the four PCLK group trees at the
slow corner (3.021, 3.235, 3.330 and 3.380 ns from the pad). The tree stage
balances the groups on global-route estimates. Read on the final database,
those estimates put the four groups at 4.125, 4.212, 4.256 and 4.201 ns,
within 0.13 ns of each other, where the routed extraction gives 3.487,
3.704, 3.798 and 3.851 ns, so the estimate puts the east group 0.23 ns too
late against the west ones, and the west groups were given 0.36 ns too much
delay. The fix belongs in the tree stage, which must balance on the routed
wires or correct its estimate, and it changes the layout.

The timed BIST at the slow corner and 110 MHz saw the BIST interrupt one
PCLK edge later than the zero-delay run. ``irq`` is asynchronous, with a
bound of 10 ns in the constraints, and at 9.0909 ns the interrupt leaves its
pad after the next PCLK edge. The bench now records the times of the last
PCLK edges and of the interrupt, and the judge takes the late count when
the interrupt follows the edge of the zero-delay count within 10 ns. Run
again on the same layout after that change::

    PASS timed_bist slow 110 MHz: BIST_RESULT 0x0000, 10258 PCLK cycles, ID 0xd526,
    spi_miso settled 6.607 ns after the SCLK fall, 0 timing check violations, in 68 s,
    irq 9.426 ns after the edge of cycle 10257 (bound 10 ns)

A copy of that log with the interrupt 1 ns later fails
(``make check-timed-irq-bad``).

The hand-off views of both grades were built from the same database and
loaded by ``make check-views``, which passed at both grades: the worst setup
is ``spi_miso`` at +0.055 ns at the slow corner, and the worst hold +0.090 ns
at the fast corner. At 110 MHz video out keeps +1.175 ns of setup at the
slow corner and +0.245 ns of hold at the fast corner through the views.

Not run or not finished
-----------------------

* DRC of the 100 MHz level: its main decks had ended and the density deck
  was at the Metal2 fill rules when the session ended the run, so there is
  no DRC verdict for this layout.
* The 110 MHz level's DRC, LVS, IR drop, mutants and RTL checks had not
  started or ended. DRC and LVS read the same GDS as the 100 MHz level, and
  the IR drop of VDD (0.66%) is from its finished VDD session.
* The goals and record checks of both levels, and so the record of the new
  figures, which the release run of 2.0 needs first.
* The bad-input runs of the own checks (``make checks-bad``) and of the
  report generators, the proofs, and ``make reports``, whose figures would
  come from a finished run. The new bad case of the timed BIST was run on
  its own.
* The repeated GDS build (``make check-gds-repeat``).
