Integration notes
=================

Cashewen-DSR is delivered as a complete die: the pad ring, the seal ring and
fill are part of its GDS, so it is bonded rather than placed in a larger
design. These notes tell a board and system integrator and the test floor how
to bring it up and test it, and what each hand-off view holds. The pins,
modes, SPI protocol and register map are in the interface specification, and
the bond pad of every signal with its coordinates, supply domain and clock is
in the pinout.

Supplies and pads
-----------------

The ring has 64 pads of 80 um on 180 um deep cells with 70 um bond pads. Six
core VDD and six core VSS pads feed the core (two of each on the north and
south sides, one on the west and east), and one IOVDD and one IOVSS on each
side feed the pad ring. The core runs at 1.2 V nominal (1.08 V to 1.32 V),
the pad ring at 3.3 V, and every signal swings to IOVDD. Every output is a
16 mA pad, and the outputs are timed into a 10 pF board load.

The SPI runs in mode 0 with SCLK at up to 10 MHz. The host launches
``spi_mosi`` and moves ``spi_cs_n`` on the falling edge of ``spi_sclk``, and
both must be valid within 40 ns of that edge. That leaves 10 ns to the rising
edge that samples them, 7 ns after the 3 ns setup uncertainty. The chip
launches ``spi_miso`` on the falling edge in the same way, and the host
samples it on the next rising edge.

The pinout is written from the routed layout by ``make pinout``, so it
follows the layout when it changes.

Bring-up
--------

1. Hold ``rst_n`` low with ``vin_clk`` running, and ``test_mode``,
   ``scan_en``, ``tclk`` and ``scan_in`` tied low.
2. Release ``rst_n``. The video input takes rows from the third PCLK edge
   after the release, once a ``vin_psync`` arrives.
3. Raise ``spi_cs_n`` once before the first SPI frame, because the SPI ignores
   a frame that was already running when the reset ended.
4. Read ``ID`` (``0x15B``). It returns ``0xD526`` for the six kernel sets of
   this design. The command byte of every frame returns ``READY`` and
   ``OVERRUN``.
5. Write the coefficient table, the class map, ``DEFAULT_SET``, the edge and
   screen levels, ``LINE_LENGTH`` and ``PAGE_LINES`` between pages.
6. Stream pages. The output row ``y`` starts 20 PCLK cycles after row
   ``y + 3`` starts at the input. The last three rows of a page (fewer for
   a page of one or two rows) leave with the next page's first rows, or on
   their own one line period apart when no page follows.

A write lands three PCLK edges after the SCLK edge that issues it. PCLK
must run while a frame is sent. Each frame sends a probe to PCLK, at bit 0
as a rule, and its request is issued only once that probe has come back
(interface specification, Register crossing). A frame that starts with PCLK
stopped is therefore dropped and shows ``OVERRUN`` in the next command byte.
The same holds for every frame while PCLK stays stopped, also after a frame
that was cut just after its probe. If PCLK starts during such a frame, the
frame sends its probe about three SCLK periods later, and its request is
issued if the probe is back by bit 31 of a write or bit 15 of a read. If
PCLK stops later in the frame, once its probe has returned, the write is
still issued and lands only when PCLK runs again, and the next command byte
shows ``READY`` at 0 (interface specification, Requests that meet).
Software that stops PCLK should therefore read ``READY`` before it relies
on a write. ``OVERRUN`` is cleared only by a frame that reaches bit 2, so a
frame cut before then leaves it for the next one to show.

Test floor
----------

The chip has three test set-ups besides functional use. Each input is driven
within its window after the clock edge at its pad, and each output is strobed
as the pinout gives it for the mode.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Set-up
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``tclk``
     - PCLK (``vin_clk``)
   * - scan shift
     - 1
     - 1
     - 1
     - 25 MHz
     - stopped low
   * - scan capture
     - 1
     - 0
     - 1
     - low
     - one pulse, timed as 100 MHz
   * - memory BIST
     - 0
     - 0
     - 1 after reset
     - low
     - 100 MHz, with SCLK at 10 MHz

Scan shift. The eight chains shift on ``tclk`` from ``scan_in`` to
``scan_out``. The east quarter of the die is clocked first and each quarter
to the west 2.5 ns later, and chains 2k and 2k + 1 lie in quarter k. Each
``scan_in``, and every other input, is driven 0 to 20 ns after the ``tclk``
edge of the quarter that reads it, which the pinout names. Each chain ends in a
retiming flop on ``tclk`` beside the south pads, so ``scan_out`` changes on
the rising edge of ``tclk`` and is strobed 20 ns before the next one. The
chains are 1,208 to 1,210 shift cycles long, so a load and unload takes 1,210
cycles. They hold the 238 spare flops, which capture 0 in every pattern.

Scan capture. With ``scan_en`` low and ``tclk`` low, one PCLK pulse captures.
The video inputs are driven 0 to 4.5 ns after the PCLK edge and ``spi_cs_n``,
``spi_mosi`` and ``scan_in`` 0 to 2 ns after it. The video outputs are
strobed as in functional use and ``spi_miso`` at the next falling PCLK edge.
``rst_n`` reaches every flop directly in test mode, so it stays high through
shift and capture.

A pattern captures 9,664 bits. The 736 read data registers of the 13 SRAM
wrappers capture unknown values, because nothing reads the macros while the
chains load, and the tester masks their unload bits in every pattern. The
mask file with chain, unload cycle and flop is written by ``make check-scan``.
Running the BIST first, then stopping PCLK low, raising ``scan_en`` and then
``test_mode``, makes the first pattern fully known.

Memory BIST. In the functional mode, the tester resets the chip, raises
``spi_cs_n`` once, reads ``ID``, writes ``0x0008`` to ``IRQ_MASK`` and
``0x0002`` to ``CONTROL``, and waits for ``irq``. It then reads ``STATUS``,
which must be ``0x0008``, and ``BIST_RESULT``, which must be ``0x0000``. A
set bit of ``BIST_RESULT`` names the failing macro. ``irq`` rises 10,257 PCLK
cycles after the edge at which the start lands, and the specification allows
at most 10,500. The BIST holds the video pipeline in reset while it runs.

Hand-off views
--------------

``make handoff`` writes the views of the routed chip. The GDS is
``build/flow/final.gds`` and the others are in ``build/flow/handoff``, with
``spare_groups.rst``, the table of the spare groups for metal-only fixes on
the same layout. ``doc/spare_groups.rst`` is that table for the layout it
names, written by ``make spare-table``. Each
corner's timing views come from a session of their own, and each mode's
constraints are written as the timer reads them on the routed chip. The
timing model leaves out the board driver, the load and the derates, which
its user adds, and the exceptions that name ``-through`` or ``-to`` points,
so it may be tighter than the chip. Each grade gets its own models, since
the minimum period of ``vin_clk`` in a model holds the grade's setup
uncertainty (8.05 ns from the 100 MHz constraints and 8.02 ns from the
110 MHz ones at the slow corner, on the layout of release 2.1). Their arcs and
checks are the same, and so are the SPEF files, which serve both grades. The
netlist leaves out the bond pads and
the corner and filler cells of the pad ring, which hold no logic, have no
timing view and are not in the extraction. The extraction uses one set of
rules for every corner, so the three SPEF files hold the same wires, and the
corner lies in the Liberty that reads them. Each via has the resistance of
the technology LEF (20 ohm on Via1 to Via4), as in sign-off's extraction.
The platform's RC settings give a via 2 ohm, and a SPEF written with them
held about half the resistance of a net with many vias (a reset tree net had
1,629 ohm in all against sign-off's 3,285).

The SPEF counts the metal of each pad and bond pad on its port net, 0.389 pF
on every one of the 44 signal ports. Sign-off's own extraction leaves the
port nets out, so the constraints that sign-off and every layout stage read add
the same value as a load on every port (``constraints/dsr_chip.pads.sdc``,
written from the SPEF by ``make pad-loads`` and compared with each corner's
SPEF by ``make check-pad-loads``). The mode constraints of the hand-off leave
that file out, since their user reads the SPEF. Both analyses then time the
same edges at the pads. With the board's drivers modelled as
``sg13g2_buf_4``, an input sees an edge of about 1 ns at its pad.

``make check-views`` reads every view as its user would, with the open tools,
and fails on an error, a failed check or any warning in their logs, on a
negative setup or hold slack in any mode and corner, which is also how a
missed port budget shows, on func or bist constraints that time ``spi_cs_n``
or ``spi_mosi`` from any but the falling SCLK edge, and on a cell that drives
nothing. A spare gate, known by its name ``spare_gNNN_KIND_K``, leaves its
output open by design, so the check counts the spare gates by kind instead of
failing on them. It prints the worst port slack of each interface in each mode
and corner. It reads the views where ``make handoff`` left them and rebuilds
nothing, and ``make check-views-bad`` shows it failing on a copy of the views
with a tightened output budget and two added buffers that drive nothing, one
of them with ``spare_`` inside its name.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 18 40

   * - View
     - Corner
     - Mode
     - Read by
     - Load check and result
   * - ``final.gds``, sealed and filled
     - all
     - all
     - mask preparation, bonding diagram
     - KLayout reads it. One top cell, ``dsr_chip``, of 5527.2 by 2218.86 um.
   * - ``dsr_chip.lef``
     - all
     - all
     - package and board layout
     - OpenROAD ``read_lef`` with the kit's technology LEF. One macro of the
       die size, 44 signal pins with the ports of the netlist and 4 supply
       pins, each with a shape.
   * - ``dsr_chip.v``
     - all
     - all
     - static timing, gate simulation
     - OpenSTA ``read_verilog`` and ``link_design`` with the kit's Liberty
       of each corner, with no warning.
   * - ``dsr_chip.func.sdc``, ``.shift.sdc``, ``.capture.sdc``,
       ``.bist.sdc`` (100 MHz), and the same four of ``dsr_chip_110``
       (110 MHz)
     - all
     - one each
     - static timing
     - OpenSTA ``read_sdc`` on the netlist at each of the three corners with
       no warning. 3, 6, 2 and 3 clocks. Each grade is checked on its own.
   * - ``dsr_chip_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one each
     - all
     - static timing
     - OpenSTA ``read_spef`` on the netlist, with every mode. No net without
       parasitics. Two flop outputs are left open and carry no wire, the
       ``Q`` of the MISO flop, which drives the pad from ``Q_N``, and the
       ``Q_N`` of ``u_core.u_spi.u_armed``. No cell drives nothing.
   * - ``spare_groups.rst``
     - all
     - all
     - metal-only fixes
     - Written from the routed DEF by ``scripts/reports/spare_table.py``,
       one row for each spare group with its position, its cells and the
       RTL unit nearest it. ``make check-spares`` holds the groups of the
       same DEF to the plan.
   * - ``dsr_chip_slow.lib``, ``_typical.lib``, ``_fast.lib`` (100 MHz),
       and the same three of ``dsr_chip_110`` (110 MHz)
     - one each
     - func
     - system timing of the die
     - OpenROAD ``read_liberty``. Cell ``dsr_chip`` with the 22 ports of the
       netlist.

The check also prints the worst slack of each corner and mode as the views
give it. On the layout of release 2.1 every mode and corner meets setup
and hold and every port budget through the views at both grades, as on
releases 1.1 and 2.0. The closest is ``spi_miso`` at the slow corner in func
and bist, with +0.046 ns, where sign-off gives +0.040 ns (release 2.0:
+0.056 and +0.053 ns). The worst hold is +0.098 ns at the fast corner
(release run of 2.1, ``make check-views`` in the release clone).
Release 1.0 missed that budget by 0.282 ns through the views. Its MISO
flop was clocked through the SPI clock mux and an inverter, and it drove the
pad through two inverters. The MISO stage of the layout (``flow/miso.tcl``)
clocks it through one ``sg13g2_a21oi_2`` from the SCLK pad, which takes the
test clock off the functional path through an ``sg13g2_nand2_2`` and an
``sg13g2_inv_8``, and gives the flop an inverted output
(``sg13g2_sdfrbp_2``), so that one inverter drives the pad. On the layout of
release 2.1 the path is the board driver and pad (1.79 ns), the gate
(0.14 ns), the flop (0.39 ns), the inverter (0.08 ns) and the output pad
into 10.389 pF (4.55 ns), against 7 ns, which leaves +0.040 ns at the slow
corner in sign-off at both grades. In capture the same flop launches on the
falling PCLK edge and the tester strobes the next one. Its test clock is
taken at the group 2 mux, ahead of any delay cells that balance that group,
and sign-off lists the flop as clocked apart for pin timing. That path keeps
+0.124 ns at the slow corner at 110 MHz. The timing
report (``doc/reports/timing.rst``) gives each interface's worst slack from
both analyses side by side.

Weaknesses
----------

These are the known limits of the design and of its verification.

* ``spi_miso`` meets its 40 ns budget with 40 ps to spare at the slow
  corner in sign-off (46 ps through the views) on the layout of release
  2.1. The output pad into the
  10 pF board load takes 4.5 ns of the 7 ns, and the input pad's falling
  edge behind a ``sg13g2_buf_4`` driver another 1.8 ns, so a slower SCLK
  edge from the host than that driver's eats the margin.
* The 16 mA output pads carry no gate area in their LEF, so the router's and
  sign-off's antenna checks skip the nets into them. The strict antenna
  check of the final GDS (``make check-antenna``) covers them: each pad's
  input is joined to a diffusion inside the pad on Metal2, and the worst
  ratio of any gate of an output pad is 0.2. The check also fails any gate
  over 90% of a limit.
* An 8-pixel (75 lpi) full-contrast screen gives box gradients as large as a
  text edge, so coarse screens are tagged.
* The tile sum's saturation and the error clamp of the diffusion cannot be
  reached by any input, so neither has been seen to work.
* A write whose PCLK stops after the probe of its frame has returned lands
  when PCLK runs again, as described under Bring-up.
* Four mutants of the testbench's draw survive. Three are proved by
  k-induction to reach no port, under assumptions on the blocks around
  them that are argued and not proved, and the fourth, a coefficient
  register's clock gate with its clock inverted, is argued alone
  (``tb/README.rst``). The tile-sum proof
  holds ``shift_mode`` low and takes one PCLK cycle a step.
* The testbench checks scan only through ``vout_clk`` and the SPI on the
  shift clock. Shift and capture, and the BIST, are checked by simulation of
  the final netlist, without delays and with the routed delays at the slow
  and fast corners. The timed runs carry no on-chip variation, and the
  typical corner and the scan test after the BIST run only without delays.
* The layout stages extract the routed wires with the technology LEF's via
  resistances, as sign-off does, but without its capacitance scale of 1.12 at
  the slow corner and 0.88 at the fast one. Their estimates take the scale.
  After routing, a path of weak cells on long nets reads better in the
  flow than at sign-off, by up to 0.101 ns on the layout of release 2.1
  (capture setup at the slow corner, ``runs/flow-timing.rst``).
* The equivalence of the routed netlist is seen to refute a copy in which
  one output port shows its register inverted, with a trace from reset. A
  gate changed deep in the datapath, whose registers have no reset, such as
  a NAND2 in the analyzer's adders, ends undecided (exit 2) instead, so a
  fault there is seen only as a failed proof.
* 736 captured scan bits, the read data registers of the 13 SRAMs, are
  unknown unless the BIST runs before the scan test, and are masked
  otherwise (``doc/reports/scan.rst``).
* The cycle at which a BIST stops the video is checked only to lie within
  eight cycles of the start.
* Clamping of ``LINE_LENGTH`` outside 64 to 7,168, ``PAGE_LINES`` of 0,
  ``CLASS_MAP`` or ``DEFAULT_SET`` written during a page, a ``STATUS`` clear
  at the edge of its event, a page register written at the edge that samples
  ``vin_psync`` and ``READY`` after a write have no case in the testbench.
* The standard cell count is 47% over the estimate of 32,000 at six kernel
  sets. ``runs/synthesis.rst`` explains it by structure.
