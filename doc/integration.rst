Integration notes
=================

Cashewen-DSR is delivered as a complete die: the pad ring, the seal ring and
fill are part of its GDS, so it is bonded rather than placed in a larger
design. These notes tell a board and system integrator how to bring it up.
The pins, modes, SPI protocol and register map are in the interface
specification.

Supplies and pads
-----------------

The ring has 64 pads of 80 um on 180 um deep cells with 70 um bond pads. Six
core VDD and six core VSS pads feed the core (two of each on the north and
south sides, one on the west and east), and one IOVDD and one IOVSS on each
side feed the pad ring. The core runs at 1.2 V nominal (1.08 V to 1.32 V),
the pad ring at 3.3 V. Every output is a 16 mA pad, and the outputs are timed
into a 10 pF board load.

Bring-up
--------

1. Hold ``rst_n`` low with ``vin_clk`` running, and ``test_mode``,
   ``scan_en``, ``tclk`` and ``scan_in`` tied low.
2. Release ``rst_n``. The video input takes rows from the third PCLK edge
   after the release, once a ``vin_psync`` arrives.
3. Raise ``spi_cs_n`` once before the first SPI frame, because the SPI ignores
   a frame that was already running when the reset ended.
4. Read ``ID`` (``0x15B``): ``0xD526`` for the six kernel sets of this
   design. The command byte of every frame returns ``READY`` and
   ``OVERRUN``.
5. Write the coefficient table, the class map, ``DEFAULT_SET``, the edge and
   screen levels, ``LINE_LENGTH`` and ``PAGE_LINES`` between pages.
6. Stream pages. The output row ``y`` starts 20 PCLK cycles after row
   ``y + 3`` starts at the input. The last three rows of a page leave with
   the next page's first three rows, or on their own after one line period
   when no page follows.

A write is answered within a few PCLK cycles. With PCLK stopped the probe
of the command byte does not return, the write is dropped and ``OVERRUN`` is
set in the next command byte, so software can tell a lost write from a late
one.

Memory test
-----------

Writing 1 to ``CONTROL.BIST_START`` runs March C- on all 13 SRAMs in about
10,300 PCLK cycles, with the video pipeline held in reset. ``BIST_DONE`` is
set at the end and ``BIST_RESULT`` holds one bit a failing macro. Video
resumes at the next ``vin_psync``.

Scan
----

Scan is entered with ``test_mode`` high. With ``scan_en`` high the eight
chains shift on ``tclk`` (25 MHz) from ``scan_in`` to ``scan_out``, the east
quarter of the die first and each quarter to the west 2.5 ns later; with
``scan_en`` low one PCLK pulse captures. Each chain holds about 1,180 flops
and ends in a retiming flop on ``tclk`` beside the south pads, so
``scan_out`` changes on the rising edge of ``tclk``.

The tester drives and strobes the pins of each test mode as follows, each time
counted from the clock edge at its pad.

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs
     - Outputs
   * - shift
     - ``scan_in`` 0 to 20 ns after the group's ``tclk`` edge, other inputs
       0 to 20 ns
     - ``scan_out`` strobed 20 ns before the next ``tclk`` edge
   * - capture
     - video inputs 0 to 4.5 ns after the PCLK edge, ``spi_cs_n``,
       ``spi_mosi`` and ``scan_in`` 0 to 2 ns
     - video outputs as in functional use, ``spi_miso`` at the next falling
       PCLK edge

Hand-off views
--------------

``make handoff`` writes the views of the routed chip into
``build/flow/handoff``: the GDS with seal ring and fill beside it, a LEF
abstract, the routed netlist, each mode's constraints as the timer reads them
on the routed chip, and SPEF and a Liberty timing model for the slow and fast
corners. The timing model leaves out the board driver, the load and the
derates, which its user adds, and it leaves out the exceptions that name
``-through`` or ``-to`` points, so it may be tighter than the chip.
