Own checks on the first routed database
=======================================

Sign-off leaves some targets of the plan to the project: the scan chains
under shift and capture, unknown outputs after reset, the PCLK insertion and
the shift stagger, the core utilization, the IR drop of the scan shift load
and the memory BIST on the final netlist. Each has a script under
``scripts/checks`` and a make target in ``checks/checks.mk``, and each prints
one ``PASS`` or ``FAIL`` line with its figure. The simulator commands are in
``tools/checks.mk``.

The checks read a copy of ``build/flow/final.def`` and ``final.v`` in
``build/checks/snapshot``, because the flow may be rerun while they work. The
runs below are on the routed database with ECO and six kernel sets
(``final.def`` md5 ``ee3a1b56``, ``final.v`` md5 ``914683ab``). The flow was
rerun meanwhile, and the utilization, scan, reset and BIST checks were
repeated on the new database (``final.def`` md5 ``9ba9278e``, ``final.v`` md5
``5b6e2d54``) with the figures of the last column. The clock and IR checks
were not repeated on it.

Running
-------

``make checks`` runs all six, and ``make check-NAME`` one of them. The
simulations take seconds, the clock sessions about four minutes on three
threads and the IR run about nine. ``make checks-bad`` runs each check once
on an input made to fail it, and passes only when every one of them fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
   * - ``check-scan``
     - ``scan_shift.py``
     - shift and capture through the eight chains of ``final.v``
   * - ``check-reset``
     - ``reset_x.py``
     - control outputs after reset, from an all-X start
   * - ``check-clocks``
     - ``clock_tree.tcl``, ``clock_tree.py``
     - PCLK insertion, group skew, port register skew and shift stagger
   * - ``check-utilization``
     - ``utilization.py``
     - cells and macros over the core rows of ``final.def``
   * - ``check-ir``
     - ``shift_activity.py``, ``ir_shift.tcl``, ``ir_shift.py``
     - static IR drop of the shift load at 1.25 times
   * - ``check-bist``
     - ``bist_run.py``
     - March C- over the SPI, ``BIST_RESULT`` and its cycle count

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
     - Rerun database
   * - scan shift and capture
     - PASS
     - 8 chains of 1,176 to 1,178 shift cycles, 9,411 captured bits unloaded
       without error
     - PASS, the same figures
   * - outputs after reset
     - PASS
     - 0 unknown cycles on six control outputs over 200 cycles
     - PASS, the same figures
   * - clock tree
     - FAIL
     - group skew 0.352 ns at slow, shift steps 1.13, 1.12 and 0.66 ns at
       typical
     - not run
   * - core utilization
     - PASS
     - 52.6% (1.122 mm2 of cells, 2.652 mm2 of macros, 7.178 mm2 of core)
     - PASS, 52.6% (1.121 mm2 of cells)
   * - IR drop of the shift load
     - PASS
     - VDD 0.64%, VSS 0.53% at 1.25 times 53.1 mW
     - not run
   * - memory BIST
     - PASS
     - ``BIST_RESULT`` 0, 10,257 PCLK cycles
     - PASS, the same figures

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

The chains are traced in the netlist from each ``scan_in`` pad through the
``SCD`` pins, across buffers and inverters, to the retiming flop and its
``scan_out`` pad, and every scan flop must lie in a chain with its ``SCE`` on
``scan_en``. The expected latency counts the rising-edge flops, retiming flop
included, because the falling-edge MISO flop and the retiming flop behind it
take one cycle together. So chain 5, with the SPI flops, shifts in 1,176
cycles and its neighbours in 1,177 or 1,178.

The flush shifts a different LFSR pattern into each chain for the longest
chain plus 80 cycles and compares ``scan_out`` with it bit for bit. The
capture test loads a pattern, drops ``scan_en`` with ``tclk`` low, gives one
``vin_clk`` pulse and unloads. Every flop of the RTL (all those under
``u_core``) must then appear at ``scan_out`` with the value it held after the
capture, in chain order. The lock-up flop in front of the MISO flop is the
one flop whose captured value is overwritten by design.

The simulation is zero-delay on cell models written from the typical Liberty
functions, with flops that update after every clock edge of the time step has
arrived, so the stagger between groups plays no part. It shows that ``D`` is
never sampled while ``scan_en`` is high and that no captured bit is lost,
which is what the hold false path to the scan flops' ``D`` pins relies on. It
does not time the shift paths. Of the 9,411 captured bits, 736 are unknown,
and these are compared as unknown.

Unknown captured bits
^^^^^^^^^^^^^^^^^^^^^

The testbench dumps the chip's nets from 5 ns before the capture edge to just
after it and prints the captured value of every chain. For each unknown bit,
the judge step looks at the pins of its flop, the data pin that ``SCE``
selects before the edge and the reset and clock on both sides of it. From
each unknown pin it walks back through the cells whose output is unknown,
along their unknown inputs only, and stops at a cell that can hold or bring
in an X of its own: a macro's read data, a flop, a clock gate or other latch,
or an input pad. A walk that ends anywhere else, such as a net without a
driver or a cell with an unknown output and known inputs, leaves the bit
without a source, and the check fails. A flop whose clock is unknown at the
edge also counts as unknown, because the zero-delay model still lets it take
``D``. The check passes only when every unknown bit comes from SRAM read
data, and it prints each class with its count and examples. On the routed
netlist (``final.v`` md5 ``a69d4b99``) it gives:

.. list-table::
   :header-rows: 1

   * - Source class
     - Bits
     - Example flops
   * - SRAM read data
     - 736
     - ``u_core.u_lb0.rdata[0]``, ``u_core.u_cl0.rdata[15]``, ``u_core.u_ts2.rdata[63]``
   * - any other
     - 0
     -

Every unknown bit is a read data register (``rdata``) of an SRAM wrapper,
whose ``D`` is the macro's ``A_DOUT`` pin, through one buffer in one case.
Each 64-bit macro gives 64 bits and ``CL0`` and ``CL1`` give 16 each, all
bits of all 13 macros and no other register. Every register of the chip lies
in a chain and is loaded before the capture, so registers without reset,
synchronizers and the enables of the clock gates are all known at the capture
edge.

The cause is that the macros have not been read since power-up, rather than
that they were never written. The macro's output holds the data of its last
read. The wrappers gate the macros' enables with ``shift_mode``, so nothing
is read while the chains load, and the read that the capture edge may start
changes ``A_DOUT`` only after the edge at which ``rdata`` samples it. The
captured bit is therefore the data of the last read before the scan test.
Copies of the kit's macro model with the array preset, and with the array and
the output preset, show the difference. A second capture and unload was added
to a copy of the testbench for these runs, and neither the copies nor that
testbench are kept.

.. list-table::
   :header-rows: 1

   * - Macro models
     - Unknown bits, first pattern
     - Unknown bits, second pattern
   * - the kit's
     - 736
     - 736
   * - array preset
     - 736
     - 672
   * - array and output preset
     - 0
     - 0
   * - the kit's, with the BIST run first
     - 0
     - 0

With only the array preset, the first pattern does not change. In the
second, the 64 bits of ``LB2`` become known, because the scan load left a
read request on its pins, which the first capture edge carried out on a
preset word. The twelve other macros were not read there and kept their
unknown output.

Masking on the tester
^^^^^^^^^^^^^^^^^^^^^

The tester masks the unload bits of the 736 read data registers in every
pattern, which is 736 of the 9,411 captured bits (7.8%). The check writes the
mask to ``unknown.txt`` beside its simulation log, one line a bit with the
chain, the unload cycle and the flop. The unload cycle counts the shift edges
after the capture, so cycle 1 is the bit that reaches ``scan_out`` after the
first edge. It depends only on the stitching and holds for every pattern.

.. list-table::
   :header-rows: 1

   * - Chain
     - Masked bits
     - Unload cycles
     - Macros
   * - 0
     - 121
     - 6 to 1,159
     - ``ER1``, ``ER0``
   * - 1
     - 121
     - 2 to 1,176
     - ``TS2``, ``TS1``
   * - 2
     - 34
     - 1 to 1,176
     - ``CL1``, ``CL0``, ``ER0``
   * - 3
     - 66
     - 35 to 1,152
     - ``TS0``, ``TS1``
   * - 4
     - 36
     - 181 to 1,094
     - ``LB3``, ``CL0``
   * - 5
     - 36
     - 222 to 1,160
     - ``LB2``, ``TS0``
   * - 6
     - 161
     - 48 to 1,171
     - ``LB4``, ``LB5``, ``LB3``
   * - 7
     - 161
     - 8 to 1,175
     - ``LB0``, ``LB1``, ``LB2``

The bits can also be made known. The tester runs the BIST in the functional
mode, stops PCLK low, raises ``scan_en`` and then ``test_mode``, and starts
the scan test. The March C- leaves every word written and every macro's
output holding its last read, so the first pattern captures no unknown bit.
``make check-scan SCAN_BIST_FIRST=1`` runs this sequence and gives 0 unknown
bits of 9,411, with ``BIST_DONE`` 10,206 PCLK cycles after the end of the
frame that starts the BIST. The second pattern stays known as well, as the
table shows. A capture edge can read or write a macro, however, as the loaded
pin registers decide, so after the first pattern the read data bits are known
only to a pattern generator that models the macros' contents and output. With
the macros as black boxes, the 736 bits stay masked in every later pattern.

The classification was seen to fail. With ``D`` of ``vout_valid``'s flop
moved to a net that nothing drives (``make_bad_netlist.py floating-data``, in
``make checks-bad``), the check finds 737 unknown bits and fails on the one
without a source (``net floating_data has no driver``). In a one-off copy of
the netlist whose clock gate ``u_core.u_coef_table.g_set[0].g_pair[14].u_pair_gate``
had its ``GATE`` on an undriven net, the ten flops behind it captured known
values in the simulation but had an unknown clock at the capture edge. They
were counted as unknown bits from a clock gate latch, and the check failed.

Not checked: the macros' output in silicon between the BIST and the scan
test, which only the kit's model shows here, and patterns past the second.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

This run uses the kit's own cell models, whose flops are tables that keep an
unknown reset or clock unknown, so that an X is not hidden. The chip starts
from X in the functional mode with PCLK running, ``rst_n`` is low for four
cycles, and ``vout_valid``, ``vout_lsync``, ``vout_psync``, ``irq``,
``spi_miso`` and all of ``scan_out`` are sampled on every falling edge for
200 cycles after its release. The outputs are unknown before the reset, which
the script also requires, and none is unknown after it.

Clock tree
~~~~~~~~~~

Parasitics come from the router's extraction with the platform's rules, and
each corner and mode is timed in a session of its own with the mode's SDC and
propagated clocks. The figures are late arrivals with the 5% derate of the
constraints. Each register is placed in its group by walking back from its
clock pin to the group mux. The port nets are special nets in the DEF and
are not extracted, so the insertion is counted from the pad's input pin and
leaves out the bond pad's wire. The board driver of the constraints takes
0.297 ns to the pad pin at the slow corner, and the largest arrival at a
register from the port is 3.285 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion max (ns)
     - Group means 0 to 3 (ns)
     - Group skew (ns)
     - Port registers (ns)
     - Shift steps (ns)
   * - slow
     - 2.988
     - 2.879, 3.048, 3.139, 3.231
     - 0.352
     - 2.824 to 3.239
     - 1.84, 1.76, 1.05
   * - typical
     - 1.922
     - 1.897, 1.985, 2.039, 2.076
     - 0.179
     - 1.863 to 2.079
     - 1.13, 1.12, 0.66
   * - fast
     - 1.326
     - 1.325, 1.375, 1.404, 1.424
     - 0.099
     - 1.305 to 1.433
     - 0.73, 0.74, 0.45

The insertion is under 3.5 ns. The groups are 0.352 ns apart at the slow
corner, over the 0.3 ns of the plan, with the east group earliest. The 17
registers on the video port paths spread over 0.415 ns at the slow corner;
this is reported only, since sign-off judges the port registers itself.

The shift steps are less than half of the plan's 2.5 ns at the typical
corner. The RTL builds each tap of the ``tclk`` delay line from seven
``sg13g2_dlygate4sd3_1`` cells, and the trunk stage database still holds all
21, but from global placement on only one cell per tap is left
(``u_delay1.g_stage[6]`` and its two siblings). The step that remains is that
cell and the difference of the group trees. The script judges each step
within 20% of the plan at its corner (3.9, 2.5 and 1.7 ns).

Core utilization
~~~~~~~~~~~~~~~~

Standard cells (fill and decap cells aside) and macros, with their LEF sizes,
over the bounding box of the core rows, which is the planned 4807.20 by
1493.10 um. The script passes within two points of the 52% target.

IR drop of the shift load
~~~~~~~~~~~~~~~~~~~~~~~~~

The activity comes from a shift simulation of ``final.v`` with an alternating
pattern on every ``scan_in``, after the chains are full, so that every flop
toggles on every shift edge. A window of 64 cycles of ``tclk`` at 40 ns is
dumped and read into the power analysis with the shift constraints and the
extracted parasitics, at the typical corner. The core load is 53.1 mW, and
the pads, which drive their board loads from the I/O supply, are left out.
The supply pins sit on the bond pads of the six core VDD and six core VSS
pads, so the grid is fed there::

    Net              : VDD
    Worstcase IR drop: 6.12e-03 V
    Net              : VSS
    Worstcase IR drop: 5.06e-03 V

Static drop is linear in current, so the drop at 1.25 times the load is 1.25
times the figure: 7.6 mV (0.64%) on VDD and 6.3 mV (0.53%) on VSS against 2%
of 1.2 V. The activity is zero-delay and counts no glitches.

Memory BIST
~~~~~~~~~~~

The testbench drives only the pins, in the functional mode with PCLK at
100 MHz and SCLK at 10 MHz. It reads ``ID`` (0xD526), unmasks ``BIST_DONE``
in ``IRQ_MASK``, writes ``BIST_START`` and waits for ``irq``. It then reads
``STATUS`` (0x0008) and ``BIST_RESULT`` (0x0000). The kit's SRAM models run
with ``FUNCTIONAL``. The cycle count runs from the PCLK edge at which the
write lands, taken as the third edge after the SCLK edge that issues it, to
``irq``, and includes the interrupt's register. It is 10,257 against the
10,500 of the specification. The same run with the kit's own cell models gave
the same count and result.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift and capture
     - the lock-up flop removed and the MISO flop stitched to the last SPI
       flop (``tests/checks/make_bad_netlist.py no-lockup``)
     - flush passes at 1,175 cycles, capture fails: 561 bits of chain 5
       wrong from the second unloaded bit on
   * - outputs after reset
     - ``vout_valid``'s flop without reset and holding its own value
       (``make_bad_netlist.py unreset-output``)
     - FAIL, ``vout_valid`` unknown in 200 of 200 cycles
   * - clock tree
     - the current database
     - FAIL, as above
   * - core utilization
     - the northern half of the rows removed
       (``tests/checks/make_bad_def.py half-rows``)
     - FAIL, 104.9% over a core of 3.598 mm2
   * - IR drop of the shift load
     - the supply pins cut to the west pad of each rail
       (``make_bad_def.py west-pad-only``)
     - FAIL, VDD 2.22% and VSS 2.46% at 1.25 times
   * - memory BIST
     - bit 5 of ``CL1``'s read data held at 0 in a model wrapper made in
       ``build/checks/bad/bist``
     - FAIL, ``BIST_RESULT`` 0x0400 (``CL1``)

Every script also fails on an unfinished run: a simulation log without its
closing line, a timing session without its figures, or an IR log without a
drop for both rails.

Open
----

The group skew at the slow corner and the shift stagger fail. The stagger
needs the delay cells of the ``tclk`` line back, which the flow removes at
global placement. The clock tree check has not yet been seen to pass.

Not checked here: the shift paths with real delays (the scan simulation is
zero-delay), glitch power in the IR load, the IR drop of the functional and
capture loads (sign-off judges the functional one), and the bond pad wire in
the insertion.
