Group balance and video input hold on the routed wires
======================================================

The first whole sign-off of the 110 MHz layout (``runs/signoff-5.rst``,
routed DEF MD5 673007c5) left two figures of the clock plan open: the PCLK
group trees spread 0.359 ns at the slow corner against the plan's 0.3 ns,
and the video inputs kept +0.573 ns of hold at the fast corner where the plan
gives about 0.29 ns, which cost their setup at the slow corner (+0.338 ns at
110 MHz against about 0.8 ns). Both have one cause, the price that the
estimates put on the PCLK trunk, and both are now fixed on the extracted
wires by a new layout stage, ``balance`` (``flow/balance.tcl``), between
``route`` and the test-mode hold stages.

Cause
-----

``make trunk-estimate TRUNK_STAGE=X`` times the trunk, the group muxes and
each group's mean arrival at the slow corner on one stage's database: the
tree stage's on the global-route estimate that the tree stage balances on,
the repair stage's on the placement estimate that timing repair works on,
and a routed database on the flow's extraction. These are its figures for
the layout of this commit, whose stages up to ``route`` are those of the
first 110 MHz layout (routed DEF before the balance stage, MD5 15c856b9 on
both), in ns:

.. list-table:: Trunk buffer input arrival and the wire it drives
   :header-rows: 1

   * - Trunk buffer
     - tree stage, global-route estimate
     - repair stage, placement estimate
     - final, extracted
   * - ``pclk_trunk_buf_0``
     - 1.064 (101 fF)
     - 1.057 (94 fF)
     - 0.944 (53 fF)
   * - ``pclk_trunk_buf_3``
     - 1.794 (106 fF)
     - 1.804 (95 fF)
     - 1.418 (57 fF)
   * - ``pclk_trunk_buf_6``
     - 2.447 (103 fF)
     - 2.470 (95 fF)
     - 1.841 (52 fF)
   * - ``pclk_trunk_buf_8``
     - 2.876 (100 fF)
     - 2.915 (94 fF)
     - 2.115 (49 fF)

.. list-table:: Group mux input, group mean and the tree below the mux
   :header-rows: 1

   * - Group
     - tree stage: input, mean, below
     - routed, before the balance stage: input, mean, below
   * - 0 (east)
     - 3.017, 4.479, 1.462
     - 2.221, 3.487, 1.266
   * - 1
     - 2.616, 4.486, 1.870
     - 1.970, 3.704, 1.734
   * - 2
     - 2.401, 4.499, 2.098
     - 1.830, 3.799, 1.968
   * - 3 (west)
     - 1.959, 4.496, 2.537
     - 1.548, 3.849, 2.301

(``make trunk-estimate`` with ``TRUNK_STAGE=cts`` and ``TRUNK_STAGE=route``.
The final database reads the same trunk, and group means
3.803/3.809/3.798/3.851 ns after the stages that the balance stage added.)

The trunk runs east along Metal5 at twice the width and spacing, and the
router lays it there: each 480 um segment extracts to about 50 fF. The
global router lays the same nets on Metal3, and the estimate prices them at
Metal3's resistance and capacitance, about 100 fF a segment; the placement
estimate prices them at the clock wires' mean figures, about 94 fF. Each
segment so reads 0.06 to 0.08 ns slow, and the further east a group taps the
trunk, the later the estimates read it: 0.41 ns at the west group's mux and
0.80 ns at the east group's. The trees below the muxes read 0.13 to 0.24 ns
slow, without that order. The tree stage therefore gave
the west groups 5 to 7 delay stages to meet an east group that the routed
layout puts 0.36 ns earlier (routed means before the balance stage
3.487/3.704/3.799/3.849 ns, slow, flow extraction), and timing repair, which
read the west group's clock 0.32 ns late at the fast corner (1.983 ns
against 1.663 ns routed at a video input register), padded the video
inputs for hold by that much more than they need.

Fix
---

The balance stage reads the group means from the extracted wires at the
slow corner and puts ``sg13g2_buf_8`` stages, the tree stage's own delay
cell, between an early group's delay stages and its tree, as many as the
gap to the latest group holds whole stages (a stage measures 0.107 ns
there). No stage is taken away, so the latest group, and with it the
insertion delay, stays as routed; the router then routes the changed nets
again. It then takes delay cells off each video input's path, last first,
while the hold at the fast corner on the extracted wires stays at 0.25 ns or
more, and routes again. Hold repair of the test modes and the routed repair
follow in the stages after it, as before.

The estimates themselves are not changed: the stage corrects their result
where it is measured. An estimate that priced the trunk on its routed layer
and width would let the tree and repair stages get both right at once, and
is left open.

Result
------

Layout run: a clean clone of commit 72e126c (the stage as it is now; the
later commits add the trunk estimate session and the record), built with
``make all THREADS=8`` (14 min 41 s), routed DEF MD5 076b410f. The balance
stage's log:

.. code-block:: text

   balance: round 1 slow group means 3.487/3.704/3.799/3.849 ns, spread 0.362 ns
   balance: round 1 fast group means 1.547/1.628/1.658/1.676 ns, spread 0.129 ns
   balance: round 1, stage 0.107 ns at slow, stages to add 3/1/0/0
   balance: round 2 slow group means 3.803/3.809/3.799/3.849 ns, spread 0.051 ns
   balance: round 2 fast group means 1.685/1.675/1.658/1.676 ns, spread 0.027 ns
   balance: u_pad_vin_data0 hold 0.580 ns at fast, 1 of 8 delay cells off, about 0.342 ns left
   balance: u_pad_vin_valid hold 0.653 ns at fast, 1 of 8 delay cells off, about 0.415 ns left
   balance: 11 video input delay cells removed

``make check-clocks`` on that layout (own clock tree check, sign-off's
extraction at 100 MHz constraints):

.. code-block:: text

   slow: insertion from the pad max 3.172 ns, group means 3.336/3.339/3.330/3.380, group skew 0.050 ns, all-pin spread 0.240 ns, port registers 17 spread 0.061 ns, shift steps 3.99/3.93/4.06 ns
   typ: insertion from the pad max 2.049 ns, group means 2.179/2.163/2.151/2.177, group skew 0.028 ns, all-pin spread 0.138 ns, port registers 17 spread 0.075 ns, shift steps 2.50/2.49/2.59 ns
   fast: insertion from the pad max 1.424 ns, group means 1.516/1.498/1.480/1.492, group skew 0.036 ns, all-pin spread 0.102 ns, port registers 17 spread 0.078 ns, shift steps 1.71/1.69/1.79 ns
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners

Before the stage the same check read a group skew of 0.359/0.198/0.114 ns
and a spread of the 17 video port registers of 0.316 ns at slow. The
insertion (3.173 ns before) and the shift steps stay within plan.

The video inputs, flow extraction, 110 MHz: hold at the fast corner +0.346
to +0.418 ns (before +0.577 to +0.653 ns) and setup at the slow corner
+0.946 ns (before +0.314 ns). ``make timing-modes TIMING_STAGE=final`` on
that layout, worst setup and hold of every mode (110 MHz):

.. code-block:: text

   func     slow  setup   0.082  hold   0.217
   func     fast  setup   2.693  hold   0.091
   shift    slow  setup   1.851  hold   0.340
   shift    fast  setup   5.933  hold   0.110
   capture  slow  setup   0.262  hold   0.217
   capture  fast  setup   1.644  hold   0.091
   bist     slow  setup   0.082  hold   0.217
   bist     fast  setup   2.693  hold   0.091

Sign-off of that layout with ``--only`` over the checks that give the
recorded figures (design, bench, size, structure, placement, routing, power,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, goals) and ``--record``, at each grade with ``-j 5``: every check
passed at both (slack 78 of 78, clocks 38 of 38, sdc 40 of 40), setup
+0.053 ns (``spi_miso``) and hold +0.083 ns, power 81.7 and 89.4 mW. Those
figures are the rows of ``runs/signoff.csv``. The whole sign-off of the
layout is the release run of 2.0 (``runs/release-2.0.rst``).
