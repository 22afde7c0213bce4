PCLK trunk priced on its own layers before routing
==================================================

The estimates before routing priced the PCLK trunk far above its routed
wire: the placement estimate at the signal wires' values, since the trunk's
nets are signal nets, and the tree stage's global-route estimate on the
Metal3 that the global router gave them, where the router lays the trunk on
Metal5 at twice the width. The tree stage therefore read each group the
later the further east it taps the trunk, gave the west groups 5 to 7 delay
stages, and the balance stage added 4 stages on the routed wires
(``runs/balance-stage.rst``).

The trunk's nets now keep to Metal4 and Metal5 from the trunk stage on
(``flow/trunk.tcl``, ``tools/hooks/trunk_layers.tcl``). The database keeps
the layers with each net, so the global router lays the trunk on Metal5,
and the estimates of every later stage price it on those layers. The
placement stages time PCLK as an ideal clock, and their DEFs (global
placement, stitch, place) are those of the release databases.

Runs
----

Before: the release databases (routed DEF before the balance stage MD5
15c856b9, final DEF 076b410f), with the trunk estimate session of commit
f4a2c80 at the tree, repair and route stages, and ``make check-clocks`` on
their final stage.

After: commit 96cb99f, ``make balance THREADS=8`` and ``make final
THREADS=8`` in a build of its own (final DEF MD5 e2b78a25), then ``make
trunk-estimate`` with ``TRUNK_STAGE`` cts, repair and route, ``make
check-clocks`` (with ``CHECKS_SOURCES`` set to the DEF and netlist alone,
since no GDS was made), ``make timing-modes TIMING_STAGE=final``, and
sign-off's slack check alone at both grades (``signoff run ... --only
slack``).

Trunk price
-----------

Wire capacitance of the pad net and the trunk nets per micron of their
pins' spread (4,455 um), from the trunk estimate session:

.. list-table::
   :header-rows: 1

   * - Wires
     - before, slow / fast (fF/um)
     - after, slow / fast (fF/um)
   * - tree stage, global-route estimate
     - 0.207 / 0.162 (guides on Metal3)
     - 0.110 / 0.086 (guides on Metal5 and Metal4)
   * - repair stage, placement estimate
     - 0.194 / 0.152
     - 0.132 / 0.104
   * - routed, flow extraction
     - 0.108
     - 0.112

The estimates scale the capacitance by 1.12 at slow and 0.88 at fast, as
sign-off does; the flow's extraction does not. The global-route estimate
takes the rule's width for the resistance, the placement estimate takes the
layers' least width.

Arrival at ``pclk_trunk_buf_8/A`` (the last buffer), in ns:

.. list-table::
   :header-rows: 1

   * - Wires
     - before, slow / fast
     - after, slow / fast
   * - tree stage, global-route estimate
     - 2.876 / 1.400
     - 2.203 / 0.944
   * - repair stage, placement estimate
     - 2.915 / 1.448
     - 2.288 / 0.984
   * - routed
     - 2.115 / 0.937
     - 2.129 / 0.945

The layers hold through the repair stage: on its database, after the
placement estimate, ``repair_design``, setup and hold repair and detailed
placement, the arrival stays at 2.288 / 0.984 ns, and a new estimate gives
the same.

Group means
-----------

Late mean arrival of each group (0 east to 3 west), tree stage estimate
against the routed wires before the balance stage, in ns:

.. list-table::
   :header-rows: 1

   * - 
     - slow means, spread
     - fast means, spread
   * - before, tree stage
     - 4.479/4.486/4.499/4.496, 0.020
     - 2.085/2.048/2.024/1.971, 0.114
   * - before, routed
     - 3.487/3.704/3.799/3.849, 0.362
     - 1.547/1.628/1.658/1.676, 0.129
   * - after, tree stage
     - 3.772/3.709/3.700/3.752, 0.071
     - 1.608/1.577/1.540/1.571, 0.068
   * - after, routed
     - 3.506/3.518/3.465/3.437, 0.082
     - 1.558/1.550/1.514/1.496, 0.062

The tree stage's spread now lies within 0.011 ns of the routed one at slow
and 0.006 ns at fast. The group mux inputs read 0.073 to 0.090 ns late at
slow (0.060 ns of it on the pad net, whose upright Metal4 run the estimate
prices at 101 fF against 55 fF extracted) and within 0.016 ns at fast. What
is left is the trees below the muxes, which the estimate reads 0.117 to
0.225 ns slow at slow, by group.

Delay stages
------------

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - tree stage, groups 0/1/2/3
     - 0/5/5/7
     - 0/3/0/3
   * - balance stage, added
     - 3/1/0/0 in one round
     - 0/0/2/1 in three rounds

On the new layout the balance stage's first stage on group 3 overshot the
latest group by 0.020 ns, and its first stage on group 2, which had no
delay stage, made that group 0.066 ns earlier, since a buf_8 drives the
tree faster than the mux; the third round's stage brought it back. The
balance stage's log gives final spreads of 0.036 ns at slow and 0.023 ns at
fast (before 0.051 and 0.027 ns).

Clock tree check
----------------

``make check-clocks`` (sign-off's extraction, 100 MHz constraints):

.. code-block:: text

   before slow: insertion from the pad max 3.172 ns, group means 3.336/3.339/3.330/3.380, group skew 0.050 ns
   after  slow: insertion from the pad max 2.851 ns, group means 3.038/3.045/3.034/3.069, group skew 0.035 ns
   after  typ:  insertion from the pad max 1.856 ns, group skew 0.026 ns (before 2.049, 0.028)
   after  fast: insertion from the pad max 1.293 ns, group skew 0.033 ns (before 1.424, 0.036)
   PASS clock_tree: insertion, group skew and shift stagger within plan at three corners

Video inputs and MISO
---------------------

The repair stage puts 6 delay cells on each of the 11 video inputs (before
8), and the balance stage takes none off (before one from each). On the
flow's extraction at the balance stage the inputs keep 0.237 to 0.309 ns of
hold at fast (before 0.346 to 0.418 ns) and 1.321 to 1.507 ns of setup at
slow (before 0.946 to 1.133 ns).

The tree stage now leaves group 2 without delay stages, so the MISO stage
takes the MISO flop's capture clock from the group 2 mux's net, which is
also the group's tree root. The balance stage's two trim stages on group 2
first took the MISO test gate behind them, and the MISO path in capture at
110 MHz missed by 0.077 ns at slow on the flow's extraction (before +0.262
ns). The gate now stays ahead of the trim stages, and the path keeps +0.194
ns; 0.068 ns less than before, because the gate's longer wire to the clock
gate beside the flop loads it with 111 fF against 91 fF.

Slack
-----

``make timing-modes TIMING_STAGE=final`` (110 MHz, flow extraction):

.. code-block:: text

   func     slow  setup   0.082  hold   0.216
   func     fast  setup   2.693  hold   0.093
   shift    slow  setup   1.787  hold   0.346
   shift    fast  setup   5.904  hold   0.103
   capture  slow  setup   0.194  hold   0.216
   capture  fast  setup   2.257  hold   0.093
   bist     slow  setup   0.082  hold   0.216
   bist     fast  setup   2.693  hold   0.093

Sign-off's slack check passed 78 of 78 at both grades, setup +0.044 ns
(``spi_miso`` in the SPI clock's path, before +0.053 ns) and hold +0.068 ns
(``u_lb0`` address into its SRAM at fast, before +0.083 ns); ``spi_miso``
in capture keeps +0.120 ns at 110 MHz.

On the layout of release 2.1
----------------------------

The runs above judged the change on the placement of release 2.0. The
layout of release 2.1 adds the spare groups and builds its tree with the
trunk on its own layers from the start (build of commit c71b36a, the
candidate of release 2.1, final DEF MD5 5e3f0078). ``make trunk-estimate``
at the tree stage and after routing reads:

.. list-table::
   :header-rows: 1

   * - Wires
     - slow group means (ns)
     - slow spread
     - fast group means (ns)
     - fast spread
   * - tree stage, global-route estimate
     - 3.649 / 3.692 / 3.719 / 3.720
     - 0.071
     - 1.564 / 1.580 / 1.550 / 1.592
     - 0.042
   * - routed, flow extraction
     - 3.433 / 3.462 / 3.475 / 3.439
     - 0.042
     - 1.525 / 1.528 / 1.515 / 1.518
     - 0.013

The spreads agree within 0.03 ns at both corners. Every group reads about
0.2 ns late before routing, mostly in the trees below the muxes and the pad
net's upright run, and since that error is common to the groups the balance
stage added no stage. The tree stage gave the groups 0/2/0/5 delay stages
(release 2.0: 0/5/5/7). The balance stage now adds stages only to a group
more than 0.1 ns early. An earlier build of the spare layout, with rounds of
single stages on groups about 0.06 ns early, overshot one round after
another and took the routed slow spread from 0.064 to 0.145 ns.

The clock check of the same build (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Corner
     - insertion, release 2.0 (ns)
     - insertion, release 2.1 (ns)
     - group skew, release 2.1 (ns)
   * - slow
     - 3.172
     - 2.795
     - 0.038
   * - typical
     - 2.049
     - 1.822
     - 0.022
   * - fast
     - 1.424
     - 1.274
     - 0.022

The repair stage put 6 delay cells on each video input and 7 on
``vin_data4`` to ``vin_data7``, and the balance stage took one off each of
those four, which leaves 66 (release 2.0: 77). Their hold at the fast corner
keeps 0.259 to 0.358 ns in the balance stage's reading.

The MISO capture clock was timed again. With group 2 left without delay
stages, the ``and2_2`` test gate drove the 730 um wire to the clock gate
from a group root that the mux drives directly, and ``spi_miso`` missed
capture setup at 110 MHz by 0.036 ns at sign-off. The test gate is now a
``nand2_2`` with an ``inv_8`` on the wire, and sign-off reads +0.124 ns
there (sign-off run 8803fde7; release 2.0: +0.262 ns). The PCLK port skew
in capture at the slow corner is 0.118 ns (release 2.0: 0.170 ns).
