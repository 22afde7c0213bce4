Scan and BIST with the routed delays
====================================

Sign-off times every path of the routed chip, but the own scan and BIST
simulations run on zero-delay models, so they show the function and not the
timing. ``make check-timed`` runs both again with the delays of the routed
chip: the SDF of the slow and fast corners, the kit's cell, pad and SRAM
models with their timing checks, and a tester that keeps to the
constraints. The figures below are from the release run of release 1.1, on
the layout after its ECO (routed DEF md5 ``ebaa6354``) and with the bond pad
loads of ``constraints/dsr_chip.pads.sdc``. The first runs, which found the
two model problems below, were on the layout of release 1.0 (routed DEF md5
``ff0462aa``).

Set-up
------

The SDF is written from the routed netlist without the physical cells but
with the antenna diodes, the extraction of the routed DEF that the clock
check makes, the corner's Liberty of cells, pads and SRAMs and the
constraints of each mode, in one timer session for each of the six corners
and modes. Every net that drives a load carries parasitics. Only the port
nets beyond the pad pins, which the extraction leaves out, and two outputs
that drive nothing have none. The SDF of the three modes is the same
at each corner, because no constraint of ours changes a delay between them,
so the scan run annotates the shift SDF through the capture as well and its
judge checks that the capture SDF is equal to it. Each SDF holds 59,684
cell entries and 159,541 wire delays. The SDF carries the corner's delays
without the 5% derates of the constraints. Where its early and late values
differ, through the slews of the board drivers, the slow run takes the late
ones and the fast run the early ones. Negative limits act as the Liberty
gives them.

.. list-table:: Tester timing
   :header-rows: 1

   * - Test
     - Clock
     - Inputs change
     - Outputs strobed
   * - shift
     - ``tclk``, 40 ns
     - ``scan_in`` 20 ns after the edge at the pad
     - ``scan_out`` 20 ns after the edge
   * - capture
     - one PCLK pulse of 5 ns, 10 ns after ``scan_en`` falls
     - none
     - none
   * - BIST
     - PCLK 10 ns, SCLK 100 ns
     - ``spi_mosi`` at the SCLK rising edge
     - ``spi_miso`` 10 ns after the falling edge

The ``scan_in`` change lies within the 0 to 20 ns window of every group,
since each group's clock lags ``tclk`` at its pad. ``spi_mosi`` changes at
the edge itself, which is the hold case of its 0 to 40 ns window.

Models
------

Every cell, pad and macro takes its path delays from the SDF. Two kinds of
model needed a change, which the target makes at run time and which stands
in the check's output.

The kit's scan flop models check ``D`` whatever ``SCE`` selects. In shift
the functional paths between groups change ``D`` near the edge, which the
hold false path of the shift constraints allows because ``D`` is not
sampled. A first run with the kit's models as they are, at the slow corner,
reported 200 violations of the ``D`` checks, whose notifiers set the flops
to X, and 1,504 bits came out wrong. The simulator reports at most 100
failures of each check statement of a model, over all its instances, and
says nothing of the rest, so 200 from the two ``D`` statements is a floor.
The run therefore reads a copy of the models whose ``D`` checks hold only
while ``SCE`` is low. ``SCD`` (the scan input ``SI``), ``SCE``, reset and
clock keep their checks, which carry no condition in the kit's models. That
makes the scan run the timing test of the exception (design review, row R4).

The SRAM models condition their checks on the reference edge only, while
the SDF conditions both edges, and the simulator applies an entry only where
every condition matches. In the first run 12,984 of the macros' 13,850
entries were not applied, the checks kept the models' own 1.0 ns limits, and
six holds of the read and write enables (``A_REN``, ``A_WEN`` and their
BIST twins) failed at the capture edge, where the Liberty asks about
0.35 ns. The run therefore drops the 25,968 conditions of the
macros' checks from a copy of the SDF. The limits are the Liberty's, and the
models' own conditions decide when a check applies. ``A_DLY`` and
``A_BIST_EN`` have no timing check in the Liberty or the models, so neither
this run nor sign-off times them. ``A_DLY`` is tied high, and ``A_BIST_EN``
changes only as the BIST starts and ends.

The first BIST run at the slow corner reported 110 setup and hold
violations between 7 and 8 ns, at the first PCLK edge, while the netlist was
still settling from X. PCLK now starts 100 ns later in the same phase, and
the reset is held for the same ten PCLK edges as in the zero-delay run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Zero-delay
     - Slow, late delays
     - Fast, early delays
   * - scan flush and unload errors
     - 0
     - 0
     - 0
   * - unload bits, unknown bits
     - 9,411, 736
     - the same bits, the same mask
     - the same bits, the same mask
   * - latest ``scan_out`` change after ``tclk``
     - no delays
     - 10.85 ns
     - 4.90 ns
   * - ``ID``, ``STATUS``, ``BIST_RESULT``
     - ``0xD526``, ``0x0008``, ``0x0000``
     - the same
     - the same
   * - PCLK cycles from the start to ``irq``
     - 10,257
     - 10,257
     - 10,257
   * - latest ``spi_miso`` change after the SCLK fall
     - no delays
     - 6.63 ns
     - 2.77 ns
   * - timing check violations
     - no checks
     - 0
     - 0
   * - wall time, one thread each (scan, BIST)
     - 4 s for the scan run
     - 242 s, 118 s
     - 230 s, 85 s

In the release run ``make check-timed`` ran beside the sign-off command,
with the other own checks, and printed:

.. code-block:: text

   PASS timed_scan slow: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 unloaded bits (736 X), scan_out settled 10.847 ns after tclk, 0 timing check violations, in 242 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist slow: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 6.632 ns after the SCLK fall, 0 timing check violations, in 118 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run
   PASS timed_scan fast: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 unloaded bits (736 X), scan_out settled 4.902 ns after tclk, 0 timing check violations, in 230 s; unload bits and unknown-bit mask as in the zero-delay run
   PASS timed_bist fast: BIST_RESULT 0x0000, 10257 PCLK cycles, ID 0xd526, spi_miso settled 2.767 ns after the SCLK fall, 0 timing check violations, in 85 s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run

On release 1.0's layout, before the pad loads, the same runs gave
``scan_out`` 10.10 and 4.59 ns and ``spi_miso`` 6.19 and 2.60 ns, in
5 min 17 s for the whole target. The strobes leave margin at both corners:
``scan_out`` settles 9.2 ns before its strobe at the slow corner, and
``spi_miso`` 3.4 ns before its strobe, 10 ns after the fall. The SDF carries
no derates, so this margin is not the timer's, whose slow-corner budget
leaves 7 ns after the fall for the 40 ns output delay and the 3 ns
uncertainty.

Bad input
---------

``make check-timed-bad``, part of ``make checks-bad``, makes the clock of
one scan flop of chain 0 late in a copy of the fast SDF, by the amount that
puts a falling ``SI`` inside the flop's hold window. The link is the first
from the middle of the chain whose two flops rise on one clock net and whose
launching flop drives ``SI`` directly, so it is picked from the netlist and
not by name. The lateness is worked out from the copy's own clock wires,
clock-to-output delay, ``SI`` wire and hold limits. The target passes only
when the scan run fails and its verdict names a hold violation in that flop.
On the release 1.1 layout it printed:

.. code-block:: text

   bad SDF: clock of u_core.u_rescreen.level_base[2][2]$_DFF_P_ (chain 0, after u_core.u_rescreen.threshold_base[2][2]$_DFF_P_) 0.2505 ns late, so that a fall of SI comes 0.0993 ns ahead of the edge, inside the hold window from 0.0943 to 0.1044 ns ahead
   FAIL timed_scan fast: 8 chains, shift cycles 1178/1178/1178/1178/1177/1176/1177/1177, 9411 unloaded bits (1077 X), scan_out settled 4.902 ns after tclk, 100 timing check violations, in 230 s: 100 timing check violations ($hold) in instance tb.dut.u_core.u_rescreen.level_base[2][2]$_DFF_P_, first in tb.dut.u_core.u_rescreen.level_base[2][2]$_DFF_P_ at tick 2461391; 21 flush and 136 capture bits wrong; unload bits differ from the zero-delay run in chains 0,1,2, first chain 0 at unload cycle 1; unknown-bit mask differs from the zero-delay run: 341 bits only here, 0 only there
   check-timed-bad: the timed scan run failed on $hold violations in u_core.u_rescreen.level_base[2][2]$_DFF_P_

Each failure sets the flop to X through its notifier, and the X bits travel
down the chain and, in the capture, into the logic that the flop drives.
The count of 100 is the simulator's limit for one statement, and the last
report came at 36 us, so later failures went unreported.

The earlier bad case made the same clock 3 ns late. The flop then took the
bit that its neighbour launched on the same edge, and the run failed on 42
flush and 328 capture bits, but no check fired. At the fast corner the
limits of ``SI`` are 0.133 ns of setup and -0.104 ns (rising) and
-0.094 ns (falling) of hold, so the check refuses a change only from 0.094
to 0.133 ns ahead of the clock edge. A testbench of one scan flop with
these limits and the run's simulator options, which the repository does not
keep, showed a falling ``SI``
failing the hold check from 0.095 to 0.104 ns ahead and the setup check
from 0.105 to 0.132 ns, and a rising ``SI`` failing only the setup check.
With the clock 3 ns late the new bit came 2.85 ns ahead of the edge, which
the flop's checks take for a clean set-up. A check sees only the pins of
its own flop, so a race far beyond its window shows only as wrong bits.
A shorter data path cannot reach the window either, because ``SI``
changes about 0.15 ns after the launching edge.

Not covered
-----------

* On-chip variation is not simulated. Each arc has one delay, and the 5%
  derates that sign-off applies between launch and capture are not in the
  SDF.
* The typical corner is not simulated, and neither is the scan test with
  the BIST run first.
* Functional races on ``D`` in shift are not seen, by design of the
  exception. The capture edge checks ``D``.
* The bad case makes one hold window fail on one link at the fast corner.
  No setup failure at the slow corner is made.
* Violation counts of 100 or more for one check statement are floors,
  since the simulator stops reporting there.
