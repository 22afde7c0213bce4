Clock trees, repair and the first routed database
=================================================

These runs take the placed scan netlist at six kernel sets (49,167 cells out
of synthesis, 9,411 registers) through the clock trees, timing repair in the
functional mode at the slow and fast corners, routing and one ECO on the
routed database. Every run used eight threads. Timing below is the flow's
own, from placement estimates up to the repair stage and from extraction
with the platform's rules after routing.

Clock trees
-----------

The first build named every group mux output and all 150 clock gate outputs
as roots in one call. Each gated branch was then built on its own and came
out up to 0.65 ns after the free flops of its group. Building the gated
branches first and the group trees after them lets the group trees count
each gate and its branch as insertion delay, and the gated and free flops of
a group then lie within 0.15 ns.

The trunk taps the west groups earlier than the east group, so the group
means differed by up to 0.7 ns. Each west group now gets ``buf_8`` stages
between its mux and its tree until its mean is within 0.1 ns of the latest
group at the slow corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Delay stages
     - Mean before (ns, slow)
     - Mean after (ns, slow)
     - Mean after (ns, fast)
   * - 0 (east)
     - 0
     - 3.683
     - 3.683
     - 1.937
   * - 1
     - 4
     - 3.292
     - 3.659
     - 1.839
   * - 2
     - 3
     - 3.334
     - 3.639
     - 1.789
   * - 3 (west)
     - 7
     - 2.976
     - 3.650
     - 1.727

The groups are within 0.05 ns of each other at the slow corner and 0.21 ns at
the fast one. The insertion from the ``vin_clk`` port is about 3.7 ns at the
slow corner on placement estimates, over the 3.5 ns limit. Of it the trunk
takes 2.2 ns to the east group's mux, against the 1.6 ns planned, because a
``buf_16`` stage takes 0.21 ns at the slow corner. A trial with buffers every
950 um instead of 478 um gained nothing, since the longer wire then took the
same time, and was dropped. ``vout_clk`` now leaves from the leaf net of the
output registers.

Hold
----

A hold margin of 0.1 ns everywhere padded nearly every chain link, whose
hold slack at the fast corner sits between 0.05 and 0.1 ns, with 9,407
buffers. The SRAM data inputs want 1.0 ns of hold at the slow corner, which
buffers alone filled with thousands of cells. Repair now runs at a margin of
0.05 ns with the delay cells allowed, and the SRAM inputs get their own delay
cells up to 0.1 ns. That took 1,982 hold cells and 516 more at the SRAM pins.

Routing
-------

Global routing ended with 3 overflowing gcell edges on Metal2, and detailed
routing left 16 markers, all on the power grid::

    violation type: Cut Short
        srcs: net:VDD
        bbox = (3290.2100, 419.6700) - (3290.5900, 419.7900) on Layer TopVia1

After extraction the setup misses are the video input registers and
``spi_miso``. The extraction gives each input port net 1.62 pF of wire,
which is the bond pad, so the board driver takes 1.8 ns and the input pad
2.4 ns on a falling edge::

    2    1.853    2.349    1.816   11.235 v vin_psync (in)
    1    0.085    0.323    2.400   13.641 v u_pad_vin_psync/p2c (sg13g2_IOPadIn)
                                   -0.433   slack (VIOLATED)

The same load sits on ``vin_clk``, which adds about 1.5 ns to the insertion
after routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Cell area (mm2)
   * - placed, six kernel sets
     - -0.256
     - -1.445
     - -0.715
     - not read
     - 1.030
   * - functional repair
     - 1.186
     - 0.000
     - 0.200
     - 0.051
     - 1.121
   * - routed, extracted
     - -0.433
     - -1.597
     - 0.151
     - 0.070
     - not read
   * - routed ECO
     - -0.252
     - -0.699
     - 0.206
     - 0.089
     - 1.122

Open
----

The capture, shift and BIST modes were not repaired or read by the flow. The
shift hold repair at the capturing pins is not written yet. The 16 router
markers on the power grid, the 3 overflowing edges, the input port misses
and the insertion over 3.5 ns are open. No antenna cells sit at the SRAM
pins. The GDS, with seal ring and fill, was not checked by the decks.
