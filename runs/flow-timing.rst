Flow timing against sign-off at 110 MHz
=======================================

The layout stages of the 110 MHz grade now time the chip with the files and
resistances that sign-off uses. ``load_constraints MODE`` reads
``dsr_chip.common.sdc``, the mode's file with the grade and then
``dsr_chip.pads.sdc``, in every stage and in both test hold stages, and every
estimate and extraction takes each cut layer's resistance from the technology
LEF (20 ohm on Via1 to Via4, 22 on Cont, 4 on TopVia1 and 2.2 on TopVia2) in
place of the platform's 2 ohm. ``make timing-modes`` times every mode at the
slow and fast corner on a stage's database, each in a session of its own, as
sign-off does. The hand-off views can take the same resistances by calling
``set_via_resistances`` from the shared setup in place of their own LEF
reading, and they already get them through ``extract_routed``.

Every run below is the synthesized 110 MHz netlist of commit 326c1f0 on three
threads. The ECO stage stops on every new layout, because its antenna gate
list holds the places of release 1.1 (``no cell at the antenna gate``), so
``route_repair`` is the last routed database. Sign-off read that database,
exported from its DEF by ``flow/export.tcl`` as
``build/flow/final.signoff.odb``, with ``--only slack,clocks -j 3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Layout folder
     - Sign-off
   * - before
     - 326c1f0 with the thread count of the command line (4f7aadd)
     - ``build/flow`` of run ``before``
     - ``so_before``
   * - fixed
     - pad loads and LEF vias in every stage (a2764c1)
     - ``build/flow`` of run ``fixed``
     - ``so_slack``
   * - margins
     - estimates scaled as at sign-off, setup margin 0.3 ns (2bb151f)
     - ``build/flow`` of run ``margins``
     - ``so_after2``

The router's figures by stage
-----------------------------

Worst slack in ns as each stage reports it (functional mode for all but the
two test hold stages, both corners in one session). The stage figures of the
fixed run carry the pad loads, so ``spi_miso`` now leads the slow corner, as
it does at sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - before setup slow
     - before hold fast
     - fixed setup slow
     - fixed hold fast
   * - repair
     - +0.179
     - +0.053
     - -0.342
     - +0.063
   * - global route
     - +0.269
     - +0.015
     - -0.303
     - +0.037
   * - route
     - +0.349
     - +0.047
     - -0.258
     - +0.034
   * - hold_shift (shift)
     - +1.851
     - +0.107
     - +1.398
     - +0.103
   * - hold_capture (capture)
     - +0.349
     - +0.088
     - -0.197
     - +0.092
   * - route_repair
     - +0.349
     - +0.088
     - -0.258
     - +0.092

Flow against sign-off
---------------------

Worst slack in ns on the ``route_repair`` database of each run, from
``make timing-modes TIMING_STAGE=route_repair`` and from sign-off. The bist
mode reads the functional constraints and gives the same figures as func.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - before: stage report
     - before: timing-modes
     - before: sign-off
     - fixed: timing-modes
     - fixed: sign-off
   * - func slow setup
     - +0.349
     - -0.385
     - -0.402
     - -0.258
     - -0.261
   * - func slow hold
     - +0.216
     - +0.216
     - +0.228
     - +0.219
     - +0.222
   * - func fast setup
     - +2.328
     - +2.326
     - +2.331
     - +2.320
     - +2.326
   * - func fast hold
     - +0.088
     - +0.090
     - +0.078
     - +0.092
     - +0.074
   * - shift slow setup
     - +1.851
     - +1.482
     - +1.525
     - +1.398
     - +1.442
   * - shift slow hold
     - +0.344
     - +0.337
     - +0.337
     - +0.345
     - +0.344
   * - shift fast setup
     - +5.926
     - +5.763
     - +5.792
     - +5.718
     - +5.745
   * - shift fast hold
     - +0.107
     - +0.096
     - +0.095
     - +0.104
     - +0.103
   * - capture slow setup
     - +0.349
     - -0.097
     - -0.119
     - -0.197
     - -0.217
   * - capture slow hold
     - +0.216
     - +0.216
     - +0.228
     - +0.219
     - +0.222
   * - capture fast setup
     - +1.831
     - +1.843
     - +1.829
     - +2.051
     - +2.037
   * - capture fast hold
     - +0.088
     - +0.090
     - +0.078
     - +0.092
     - +0.074

Before the fix the stages read the slow functional setup 0.75 ns better than
sign-off. Nearly all of that is the pad loads: ``spi_miso`` leaves its flop
through the 16 mA pad, whose output pin carried 10 pF in the stages and
10.389 pF at sign-off, and the ``spi_sclk`` port, whose edge launches it,
carried none of its pad's 0.389 pF. With the
same files and vias every worst figure of the fixed run lies within 50 ps of
sign-off's (the largest gap is 44 ps, shift slow setup on ``spi_miso``). The
worst figures hide larger gaps at single endpoints, which follow.

Gaps over 50 ps at single endpoints
-----------------------------------

Sign-off's paths (``so_slack/timing/MODE/CORNER/setup.rpt``) and the flow's
paths to the same endpoints were read side by side. The clock paths agree
within 60 ps. The data paths differ by the capacitance scale of sign-off's
extraction, which writes its SPEF with ``*C_UNIT 1.12 PF`` at the slow corner
and ``0.88 PF`` at the fast one, while the flow's extraction is unscaled. The
net loads of sign-off's paths are 1.09 to 1.15 times the flow's, so a cell
whose delay is mostly its load, a ``buf_1`` or ``inv_1`` driving 30 to 160 fF,
slows by about a tenth.

.. list-table::
   :header-rows: 1

   * - Endpoint (fixed run, slow)
     - Flow
     - Sign-off
     - Cause
   * - ``u_classifier.screen1`` from ``cfg_screen_level[7]``
     - +0.838
     - +0.299
     - six ``buf_1``/``inv_1`` stages on 60 to 160 fF (rebuffer chain), 0.48 ns of
       it; launch clock 0.06 ns later at sign-off
   * - ``u_regs.ack_rdata[6]`` from ``u_spi.req_addr[1]`` (capture)
     - +0.296
     - -0.076
     - seven ``buf_1`` and about 20 size 1 gates on 30 fF, 0.36 ns; launch
       clock 0.05 ns later, capture clock 0.04 ns later
   * - ``coef_table`` pair gates, GATE pins (capture)
     - +0.64 to +0.66
     - +0.36 to +0.40
     - ``nor2_1`` and ``inv_1`` on 75 to 85 fF behind the capture hold delay
       cells, 0.26 to 0.30 ns
   * - ``u_classifier.read_tile[*]``, ``read_default``
     - +0.59 to +0.67
     - +0.48 to +0.57
     - the same scale on shorter nets, 0.10 to 0.12 ns
   * - ``scan_out_retime_5/D`` (shift)
     - +6.650
     - +6.461
     - the scan output path through the pad, 0.19 ns, far from critical

Running the flow's own extraction of the before database with its SPEF
written and read back at ``C_UNIT 1.12`` gave ``screen1`` +0.303 ns against
sign-off's +0.315, so the scale alone closes that gap. That test is not part
of the flow: a SPEF read back also counted the pad metal of the port nets a
second time (10.78 pF on ``spi_miso``), which the flow's timer-only
extraction leaves out, as sign-off's does.

At the fast corner the flow reads hold 10 to 28 ps better than sign-off at
the SRAM inputs (``er0`` ``A_BIST_WEN`` +0.092 against +0.074), since the
0.88 scale makes sign-off's data wires faster. No hold gap reaches 50 ps.

``capture fast setup`` of the fixed run reads +2.246 in the capture stage and
+2.051 in its own session. The worst path there is the recovery of the
``spi_miso`` flop from ``spi_cs_n`` against the falling PCLK edge, and with
both corners loaded in one session the capture stage took the wrong corner's
latency for it. The single-corner sessions agree with sign-off within 14 ps.

Placement estimate against the routed wires
--------------------------------------------

Slack in ns of the worst endpoints of the fixed run at the repair stage's
placement estimate (``TIMING_STAGE=repair``), on the routed wires right after
routing (``route``, same netlist with fill and diodes), after the test hold
and routed repair stages (``route_repair``), and at sign-off.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate
     - Route
     - Route repair
     - Sign-off
   * - ``spi_miso`` (func, slow setup)
     - -0.342
     - -0.258
     - -0.258
     - -0.261
   * - ``vout_pix[1]`` (slow setup)
     - +0.289
     - +0.339
     - +0.339
     - +0.338
   * - ``u_classifier.read_default`` (slow setup)
     - +0.287
     - +0.610
     - +0.611
     - +0.496
   * - ``u_classifier.read_tile[6]`` (slow setup)
     - +0.292
     - +0.587
     - +0.587
     - +0.481
   * - ``u_video_in.queue_age[0][23]`` (slow setup)
     - +0.448
     - +0.567
     - +0.567
     - +0.511
   * - ``u_classifier.screen1`` (slow setup)
     - +1.093
     - +0.837
     - +0.838
     - +0.299
   * - ``u_regs.ack_rdata[6]`` (capture, slow setup)
     - +0.004
     - +0.296
     - +0.296
     - -0.076
   * - ``u_cl0`` ``A_DIN[10]`` (fast hold)
     - +0.105
     - +0.034
     - repaired
     - +0.167
   * - ``u_er0`` ``A_BIST_WEN`` (fast hold)
     - +0.110
     - +0.092
     - +0.092
     - +0.074
   * - ``u_analyzer.pixel2[5][7]`` (fast hold)
     - +0.064
     - +0.166
     - +0.166
     - +0.150

The estimate reads register setup 0.1 to 0.3 ns worse than the routed wires
and the output ports 0.04 ns worse, because it prices every net at the
platform's mean wire and the router takes the higher layers. It reads register
hold 0.08 to 0.10 ns worse, and the hold at SRAM inputs up to 0.07 ns better,
since the pins on the macros' edge are reached by Metal2 detours that the
estimate does not see. The one path it reads far better than sign-off is
``screen1``, 0.79 ns, the weak-driver chain above.

Scaled estimates and margins
----------------------------

A margin wide enough for ``screen1`` alone would be 0.8 ns on every path, so
the estimates take sign-off's scale instead: ``set_parasitics`` sets the
platform's wire and layer values with 1.12 times their capacitance at the
slow corner and 0.88 times at the fast one. On the before database that moved
``screen1`` from +1.119 to +0.581 against sign-off's +0.315, while the strong
paths moved by under 0.03 ns (``lb3.rdata[12]`` +0.620 to +0.595, sign-off
+0.734). The scaled estimate then reads every setup endpoint of the func list
at most 0.27 ns above sign-off, and hold at the SRAM inputs at most 24 ps above.

The margins that the flow carries follow from that:

* Repair behind the clock tree aims 0.3 ns of setup, the 0.27 ns by which
  the scaled estimate exceeded sign-off, rounded up.
* Its hold margin stays 0.05 ns, because the estimate reads register hold
  0.08 ns below the routed wires, and the SRAM inputs keep their 0.1 ns, the
  0.07 ns that routing takes there plus the 28 ps by which the flow's
  extracted hold exceeds sign-off's.
* The routed repair and the test hold stages keep 0.05 ns of hold. Their
  extracted hold lies 0 to 28 ps above sign-off, so a repaired endpoint keeps
  at least 22 ps there.
* The routed repair keeps 0.05 ns of setup. Its extraction is unscaled and
  reads weak-driver paths up to 0.54 ns above sign-off, but a uniform margin
  of that size would rework the video outputs, whose setup (+0.34 ns) is
  set by the pads, and the paths that it is for are now met before routing.

Result of the scaled estimates
------------------------------

The margins run repeated the flow with both changes. Its setup repair
behind the tree inserted 1,040 buffers that the fixed run did not need, and
the design area (cells and macros) rose from 3,773,439 to 3,782,137 um2.
The stages read, in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup slow
     - hold fast
   * - repair
     - -0.355
     - +0.051
   * - global route
     - -0.337
     - +0.052
   * - route
     - -0.265
     - +0.003
   * - hold_shift (shift)
     - +1.821
     - +0.108
   * - hold_capture (capture)
     - -0.047
     - +0.093
   * - route_repair
     - -0.265
     - +0.093

On its ``route_repair`` database the flow and sign-off (``so_after2``) read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func slow
     - -0.265
     - -0.265
     - +0.214
     - +0.213
   * - func fast
     - +2.221
     - +2.221
     - +0.093
     - +0.085
   * - shift slow
     - +1.821
     - +1.871
     - +0.354
     - +0.356
   * - shift fast
     - +5.909
     - +5.937
     - +0.108
     - +0.107
   * - capture slow
     - +0.042
     - +0.011
     - +0.214
     - +0.213
   * - capture fast
     - +2.137
     - +2.119
     - +0.093
     - +0.085

Every worst figure lies within 50 ps of sign-off's. ``spi_miso`` is the one
miss left (func and bist, slow, -0.265 ns). ``screen1`` now reads +1.142 at
sign-off, ``ack_rdata[6]`` +1.488 and the classifier's ``read_default``
+0.863, against +0.299, -0.076 and +0.496 in the fixed run. The capture
failure of the fixed run is gone, but only because the functional repair
reshaped the same logic: in capture the ``coef_table`` pair gates of set 3
still read 0.43 ns better in the flow (+0.449) than at sign-off (+0.018),
the same scale on ``nor2_1`` and ``inv_1`` stages behind the capture hold
delay cells.

The video outputs lost setup to hold repair. ``vout_pix[1]`` read +0.010 at
the scaled estimate and -0.032 after routing, and the routed repair brought
it to +0.542 (sign-off +0.555). ``vout_pix[0]`` is at +0.130 at sign-off. The
0.88 scale makes the fast data wires faster, so hold repair puts more delay
on the output paths, as sign-off asks.

At the fast corner the extracted register hold after routing fell to +0.003
(``u_window.tap[5][2][0]``, +0.109 at the estimate), which the routed repair
mended. The scaled estimate reads hold at such register inputs up to 0.11 ns
above the routed wires, where the unscaled one read 0.08 ns below, so the
hold margin of 0.05 ns no longer covers the estimate there. The routed
repair catches these endpoints, and sign-off reads the worst hold at +0.085.

The final layout
----------------

With the MISO and antenna stages, the I/O registers at their pads and the
classifier cuts of the RTL, the whole flow ran to its final database (routed
DEF MD5 ``673007c5``, commit 63ac87b; the same DEF on four and on eight
threads). ``make timing-modes`` on the final database and
``signoff run signoff/dsr_chip_110.toml --only slack,clocks,electrical`` on
the same database give, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func slow
     - +0.081
     - +0.052
     - +0.217
     - +0.223
   * - func fast
     - +2.693
     - +2.704
     - +0.091
     - +0.083
   * - shift slow
     - +1.851
     - +1.854
     - +0.340
     - +0.344
   * - shift fast
     - +5.933
     - +5.957
     - +0.110
     - +0.107
   * - capture slow
     - +0.262
     - +0.200
     - +0.217
     - +0.223
   * - capture fast
     - +1.572
     - +1.561
     - +0.091
     - +0.083
   * - bist slow
     - +0.081
     - +0.052
     - +0.217
     - +0.223
   * - bist fast
     - +2.693
     - +2.704
     - +0.091
     - +0.083

One difference exceeds 50 ps, capture setup at the slow corner (62 ps), on
``spi_miso`` in both. The test clock gate of the MISO flop drives a 0.77 mm
wire to the clock gate beside the flop, which the flow reads at 90.6 fF and
sign-off, with its 1.12 capacitance scale, at 103.7 fF. The and gate then
takes 35 ps longer and the clock gate, behind the slower edge, 37 ps::

    flow       miso_test_gate/X  90.6 fF  0.326 ns   miso_clock_gate/Y  0.152 ns
    sign-off   miso_test_gate/X 103.7 fF  0.361 ns   miso_clock_gate/Y  0.188 ns

Every other worst figure lies within 30 ps. The setup margin of 0.3 ns
before routing stays, since the unscaled routed extraction still reads such
weak-driver wires about a tenth fast.

Open and unchecked
------------------

* Capture-mode setup is repaired by no stage. Repair works in the functional
  mode, and the test hold stages repair hold alone. The fixed run failed
  sign-off in capture at ``u_regs.ack_rdata[6]`` by 76 ps, a path from the
  SPI flops, which run on PCLK only in capture, and the margins run passes
  the pair gates there by 18 ps.
* The runs above the final layout missed ``spi_miso`` at the slow corner
  (func -0.26 ns, capture -0.22 ns), since the ECO stage that built its clock
  structure stopped on every new layout at its antenna list. The MISO stage
  of the flow now builds it before repair (``runs/eco-stages.rst``).
* The flow's extraction is not scaled, so the routed stages still read the
  weak-driver paths up to 0.54 ns above sign-off, and the scaled estimate
  reads some register hold up to 0.11 ns above the unscaled routed wires. Reading each corner's SPEF
  at sign-off's scale needs the port nets left out of the SPEF first.
* The placement stage's own setup repair (before the clock tree) carries no
  margin. It belongs to the placement script and was left as it is.
* The sign-off clocks check of the margins run had not finished when this
  record was written. It passed on the before and fixed runs.
* Only the 110 MHz grade was compared with the flow. The whole sign-off of
  the final layout at both grades is in ``runs/signoff-5.rst``.

On the layout of release 2.1
----------------------------

Worst slack in ns on the final database of the release 2.1 layout (final
DEF MD5 5e3f0078), from ``make timing-modes TIMING_STAGE=final`` at 110 MHz
and from sign-off run 8803fde7 at 110 MHz on the same layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - func slow
     - +0.076
     - +0.040
     - +0.223
     - +0.233
   * - func fast
     - +2.696
     - +2.706
     - +0.099
     - +0.078
   * - shift slow
     - +1.955
     - +1.929
     - +0.315
     - +0.325
   * - shift fast
     - +5.968
     - +5.972
     - +0.106
     - +0.104
   * - capture slow
     - +0.225
     - +0.124
     - +0.223
     - +0.233
   * - capture fast
     - +2.296
     - +2.279
     - +0.099
     - +0.078
   * - bist slow
     - +0.076
     - +0.040
     - +0.223
     - +0.233
   * - bist fast
     - +2.696
     - +2.706
     - +0.099
     - +0.078

Every figure lies within 50 ps of sign-off's but one, capture setup at the
slow corner, where both analyses end on ``spi_miso`` and sign-off reads the
path 0.101 ns later. The launch clock runs from the group 2 mux through the
MISO test gate and its ``inv_8`` over 730 um to the clock gate beside the
flop. Sign-off loads that wire with 113.8 fF where the flow's extraction,
without sign-off's capacitance scale of 1.12, reads 98.5 fF, and the
inverter and the clock gate's input take 0.046 ns more. Sign-off also reads
the clock gate's output edge at 0.131 ns, the same edge as on the SCLK path
in func, where the flow reads 0.075 ns, and the clock gate and the flop's
clock-to-output take another 0.055 ns for it. The rest of the path, the
trunk, the mux and the pads, agrees within 0.016 ns.
