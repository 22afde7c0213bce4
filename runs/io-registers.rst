Video I/O registers at their pads
=================================

This run puts the video input and output registers beside their pads and
takes ``vout_clk`` from the tree level above the output registers, for the
110 MHz grade (PCLK and ``vout_clk`` at 9.0909 ns). Both layouts below were
built from the same netlist by the flow's stages up to the routed repair, on
three threads, and timed with::

    signoff run signoff/dsr_chip_110.toml --only slack,clocks -j 3

The layout after the change was built before the last edits to the scripts'
comments and before the input register search moved into the global
placement stage, which change no command.

The final stage of the flow stops on both, because the antenna gate list of
release 1.1 names places where the new layouts have no cell
(``eco: no cell at the antenna gate 2457.805 881.755``). The routed databases
were therefore finished by a copy of that stage, outside the clone, that reads
an empty gate list. It still rebuilds the MISO clock and runs the router's own
antenna repair, and its antenna check found no violation on either layout.
The stage itself was not changed here.

Cause
-----

On the layout before this change (commit 326c1f0, built at 110 MHz) the input
registers stood 1.3 to 1.4 mm into the band, where the placer had gathered
the video input logic. The output registers already stood at the east edge,
and ``vout_clk`` left from their own leaf net. The data then led the clock by
the registers' clock to Q alone. The 16 mA pad falls about 0.3 ns sooner than
it rises into the 10 pF board load at the fast corner, so the falling data
edge reached the pad before the rising clock edge, and the hold repair padded
every output with four delay cells. Placement repair had also strung an
inverter pair onto each output net against the ideal forwarded clock. At the
slow corner those cells put the data 3.8 ns after the clock::

    vout_pix[0]  setup func slow  +0.346 ns  (offset 3.844 ns)
    vout_psync   hold  func fast  +0.343 ns  (offset 0.261 ns)

Fix
---

The first registers behind the eleven video input pads and the six output
registers are found from the pad nets and fixed on the free site nearest
their pad before global placement. The output registers get a leaf buffer of
their own under the tree net above their old leaves, and the ``vout_clk``
branch buffer hangs on that same net, so the data leaves after the clock by
that leaf level and clock to Q. The output nets are kept from the repairs
from placement on. Each scan link out of an output register gets a
``buf_1`` of its own, where shift hold can still be repaired. The clock tree
stage adds delay cells on each output until its offset at the pads reaches
0.5 ns at the fast corner in its own estimate, which took two
``dlygate4sd3`` and one ``dlygate4sd1`` on each output::

    cts: u_pad_vout_valid data after vout_clk 0.514 ns fast, 2.239 ns slow,
         delay cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}

The floorplan check now holds every video I/O register within 150 um of its
pad with at most one cell to an output pad. It failed on the placement before
the change (``in_data[0]`` 1,438 um from its pad, and two inverters on every
output) and passes on the new one (103 um at most).

Results
-------

The offsets are data arrival minus clock arrival at the pads, as the sign-off
reports give them, with OCV on the common clock path not yet taken back
(CRPR in brackets). The flow's own estimate without OCV is 0.51 ns at the fast
corner and 2.24 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Item (func mode)
     - Before
     - After
     - Target
   * - ``vout_*`` offset, fast (hold edge)
     - 0.261 ns (+0.132)
     - 0.129 ns (+0.159)
     - at least 0.45 ns without OCV
   * - ``vout_*`` offset, slow (setup edge)
     - 3.844 ns (+0.372)
     - 3.022 ns (+0.377)
     - 1.1 to 1.5 ns without OCV
   * - ``vout_*`` output hold, fast
     - +0.343 ns
     - +0.239 ns
     - about +0.18 ns
   * - ``vout_*`` output setup, slow
     - +0.346 ns
     - +1.173 ns
     - 1.8 to 2.3 ns
   * - spread of the six offsets, fast
     - 0.109 ns
     - 0.004 ns
     -
   * - ``vin_*`` setup, slow
     - +0.810 ns
     - +0.684 ns
     - about +0.8 ns
   * - ``vin_*`` hold, fast
     - +0.311 ns
     - +0.497 ns
     - about +0.29 ns
   * - PCLK port skew, capture, slow / typical / fast
     - 0.299 / 0.149 / 0.095 ns
     - 0.148 / 0.122 / 0.097 ns
     - at most 0.5 ns
   * - PCLK port skew, func, slow / typical / fast
     - 0.143 / 0.089 / 0.067 ns
     - 0.058 / 0.047 / 0.035 ns
     - at most 0.5 ns
   * - PCLK mean arrival from ``vin_clk``, func, slow (sign-off)
     - 3.335 ns
     - 3.369 ns
     -
   * - PCLK insertion from the pad, slow (own clock check)
     - 2.905 ns
     - 2.898 ns
     - 3.2 ns planned, under 3.5 ns
   * - group skew, slow (own clock check)
     - 0.231 ns
     - 0.172 ns
     - at most 0.3 ns
   * - clock spread of the 17 video port registers, slow (own clock check)
     - 0.294 ns
     - 0.063 ns
     -
   * - shift steps, slow (own clock check)
     - 4.08 / 3.94 / 4.17 ns
     - 4.12 / 4.15 / 3.96 ns
     - 3.9 ns within 20%

Output hold is kept and no repair cell sits on the video outputs, but the
slow-corner offset misses its range by 0.6 to 0.7 ns, and setup falls 0.63 ns
short of its 1.8 ns. Every cell on the data
costs about 2.5 times its fast-corner delay at the slow corner, and the pad's
0.3 ns between fall and rise at the fast corner has no counterpart in the
setup check, so 0.45 ns on the falling edge at the fast corner comes with
about 2 ns at the slow corner. Delay cells alone cannot meet both ends, and
the setup target needs a decision in the plan.

The input registers lost 0.13 ns of setup to the hold delay on their paths,
which now leave 0.19 ns more hold at the fast corner than before. Why the
repair put in that much more is not yet known.

What failed
-----------

Sign-off ``clocks`` passed 38 of 38 items on both layouts. Sign-off
``slack`` passed 72 of 78 items after the change, against 75 before.
``spi_miso``, which failed before, now passes. Six items fail:

* shift hold at every corner, worst -1.612 ns at slow and -0.843 ns at fast,
  22 endpoints: ``u_spi.req_addr`` into the GATE pins of coefficient clock
  gates, which this placement put in the west group, one shift step after
  the SPI registers. The shift stage padded those nets (the flow read
  +0.107 ns of shift hold at fast after it), and the routed setup repair of
  the functional mode then sized the padding down to ``buf_1`` cells to win
  back the SCLK to PCLK bound on the same nets (-2.802 ns before it).
* setup in func and bist at slow, -0.113 ns, ``u_spi.req_addr[4]`` into
  ``u_regs.ack_rdata[0]``, the same nets.
* setup in capture at slow, -0.810 ns, ``u_spi.req_addr[0]`` into a
  coefficient clock gate.

The placement moved because the registers fixed at the pads changed global
placement as a whole (the SPI's median moved 420 um west and the coefficient
table spread 530 um further west), as far as we can tell not through the
video paths themselves.
The conflict between shift hold and the functional bound on these nets lies
in the repair stages and is left open here.

Not run: the rest of sign-off, the electrical check of the new output nets,
the own checks other than the clock tree, and the 100 MHz grade.
