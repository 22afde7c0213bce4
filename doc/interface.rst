Cashewen-DSR interface specification
====================================

This document gives what is seen at the pins and through the registers of
Cashewen-DSR, fully enough to verify the chip from it. The video function
behind the ports is in the functional specification.

Pins
----

Every signal pin has its own pad. Inputs use the kit's input pad, outputs its
16 mA output pad. Within a side the signal pads keep the order of the table
and sit in the middle of their group, with supply pads at both ends.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``vin_clk``
     - in
     - west
     - PCLK, 100 MHz, forwarded by the scanner with the video data
   * - ``vin_data[7:0]``
     - in
     - west
     - pixel, 0 is black and 255 white
   * - ``vin_valid``
     - in
     - west
     - pixel valid
   * - ``vin_lsync``
     - in
     - west
     - first pixel of a row (with ``vin_valid``)
   * - ``vin_psync``
     - in
     - west
     - first pixel of a page (with ``vin_lsync`` and ``vin_valid``)
   * - ``vout_clk``
     - out
     - east
     - forwarded PCLK, data launched on its rising edge
   * - ``vout_pix[1:0]``
     - out
     - east
     - rescreened pixel level 0 to 3
   * - ``vout_tag``
     - out
     - east
     - edge tag of the pixel
   * - ``vout_valid``, ``vout_lsync``, ``vout_psync``
     - out
     - east
     - valid, first pixel of a row, first pixel of a page
   * - ``spi_sclk``
     - in
     - north
     - SPI clock, up to 10 MHz, asynchronous to PCLK
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``, ``spi_miso``
     - in, out
     - north
     - SPI data, mode 0, most significant bit first
   * - ``rst_n``
     - in
     - north
     - chip reset, asynchronous, active low
   * - ``irq``
     - out
     - north
     - interrupt, active high level
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - scan chain inputs and outputs
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - south
     - test mode, low in functional use
   * - ``tclk``
     - in
     - south
     - scan shift clock, 25 MHz

The other 20 pads are supplies: six core VDD and six core VSS (two of each on
the north and south sides, one on the west and east), and one IOVDD and one
IOVSS on each side.

In functional use ``test_mode``, ``scan_en``, ``tclk`` and ``scan_in`` are
tied low, and ``scan_out`` is low. The modes are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``vin_clk``, ``spi_sclk``
   * - shift
     - 1
     - 1
     - ``tclk``
   * - capture
     - 1
     - 0
     - ``vin_clk``
   * - bist
     - 0
     - 0
     - ``vin_clk``, ``spi_sclk``, BIST started over the SPI

Video timing
------------

Inputs are sampled and outputs launched on the rising edge of PCLK. Input
delay is at most 4.5 ns and at least 0 against ``vin_clk``. Outputs are valid
5.0 ns before the next rising edge of ``vout_clk`` and hold until after it.
Row, page and error rules and the latency of 20 cycles are in the functional
specification.

SPI protocol
------------

The SPI is a mode 0 slave: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``, and ``spi_miso`` changes on the falling edge. Bit ``b`` of a
frame (``b = 0`` first) is sampled at the ``b``-th rising edge after
``spi_cs_n`` falls. Every frame begins with a command byte and an address
byte:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Bits
     - ``spi_mosi``
     - ``spi_miso``
   * - 0
     - ``W``: 1 write, 0 read
     - 0
   * - 1
     - reserved, 0
     - ``READY``: the previous request has been answered
   * - 2
     - reserved, 0
     - ``OVERRUN``: a request was dropped since the last frame that showed 1
   * - 3 to 5
     - reserved, 0
     - 0
   * - 6, 7
     - address bits 9 and 8
     - 0
   * - 8 to 15
     - address bits 7 to 0
     - 0

A write frame continues with the 16-bit data word (bits 16 to 31, most
significant first) and is taken at bit 31. A read frame continues with a
turnaround byte (bits 16 to 23, ``spi_miso`` 0) and returns the 16-bit word in
bits 24 to 39. Bits after the end of a frame are ignored, and ``spi_miso`` is
0 during them and while ``spi_cs_n`` is high. A frame cut short by
``spi_cs_n`` has no effect.

Register crossing
~~~~~~~~~~~~~~~~~

One request is in flight at a time. A request is a held word (read or write,
address, data) and a toggle, which crosses to PCLK through a two-flop
synchronizer. The PCLK side answers with an acknowledge toggle, which comes
back the same way, with the read data held beside it.

In the command byte the SPI also sends a probe toggle to PCLK, which PCLK
echoes back when it is running and out of reset. At the rising edge of bit 0,
``READY`` and ``OVERRUN`` are captured for bits 1 and 2, ``OVERRUN`` is then
cleared, and a new probe is sent if the last one has returned.

* A write is issued at the rising edge of bit 31 if, at that edge, the probe
  has returned and no request is in flight. Otherwise it is dropped and
  ``OVERRUN`` is set.
* A read is issued at the rising edge of bit 15 under the same conditions.
  If it is not issued, or its answer has not returned by the rising edge of
  bit 23, the frame returns 0 and ``OVERRUN`` is set.

A write lands at PCLK rising edge ``E3``, and a read takes the register's
value at ``E3``, where ``E1`` is the first PCLK rising edge after the SCLK
rising edge that issued the request and ``E2`` and ``E3`` the next two. Thus
a write never lands late: with PCLK stopped or its domain in reset, the probe
does not return and the write is dropped with ``OVERRUN``. The one exception
is a PCLK that stops in the three PCLK cycles between the issuing SCLK edge
and ``E3``, after which the write lands when PCLK runs again.

After ``rst_n`` rises, the SPI takes no frame until ``spi_cs_n`` has been
high, so a frame cut by the reset is never half taken.

Register map
------------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000`` + 32 s + k
     - ``COEF[s][k]``
     - rw
     - 1024 for k = 0, else 0
     - Kernel set ``s`` (0 to ``KERNEL_SETS - 1``), tap ``k`` (0 to 24).
       ``k = 0`` is the 12-bit signed center tap, ``k`` from 1 to 24 the
       10-bit signed pair taps. Written from the low bits of the data, read
       sign-extended. Sets at or above ``KERNEL_SETS`` and ``k`` from 25 to
       31 read 0.
   * - ``0x140`` + c
     - ``CLASS_MAP[c]``
     - rw
     - 0
     - bits 3:0, the kernel set of tile class ``c`` (0 to 15)
   * - ``0x150``
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``SOFT_RESET``: holds the video pipeline in reset. Bit 1
       ``BIST_START``: writing 1 starts the BIST (ignored while it runs),
       reads 0.
   * - ``0x151``
     - ``DEFAULT_SET``
     - rw
     - 0
     - bits 3:0, the set of tile row 0 of each page
   * - ``0x152``
     - ``EDGE_LEVEL``
     - rw
     - 16383
     - bits 13:0, the gradient at and above which a pixel is tagged
   * - ``0x153``
     - ``EDGE_GAIN``
     - rw
     - 0
     - bits 7:0, threshold offset per gradient step, in 1/256
   * - ``0x154``
     - ``LINE_LENGTH``
     - rw
     - 7168
     - bits 12:0, pixels in a row, 64 to 7168 (other values are clamped to
       that range), copied at ``vin_psync``. The classes of a tile row reach
       the next tile row in time only when rows start at least 34 cycles
       apart, which the lower bound keeps.
   * - ``0x155``
     - ``PAGE_LINES``
     - rw
     - 9921
     - bits 13:0, rows in a page, 1 to 16383 (0 counts as 1), copied at
       ``vin_psync``
   * - ``0x156``
     - ``SCREEN_LEVEL``
     - rw
     - 64
     - bits 14:0, the smallest tile sum that counts as a screen
   * - ``0x158``
     - ``STATUS``
     - r, w1c
     - 0
     - see below
   * - ``0x159``
     - ``IRQ_MASK``
     - rw
     - 0
     - bits 9:0, one for each ``STATUS`` bit
   * - ``0x15A``
     - ``BIST_RESULT``
     - r
     - 0
     - bit ``i`` set if macro ``i`` failed in the last BIST: 0 to 5
       ``LB0`` to ``LB5``, 6 to 8 ``TS0`` to ``TS2``, 9 and 10 ``CL0`` and
       ``CL1``, 11 and 12 ``ER0`` and ``ER1``. Cleared when a BIST starts.
   * - ``0x15B``
     - ``ID``
     - r
     - ``0xD52`` and ``KERNEL_SETS``
     - bits 15:4 ``0xD52``, bits 3:0 ``KERNEL_SETS``

``STATUS`` bits 0 and 1 follow the chip's state, and bits 2 to 9 are sticky:
set by the event and cleared by writing 1 to them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Set when
   * - 0
     - ``PAGE_ACTIVE``
     - a page is open or its flush slots have not all ended (live)
   * - 1
     - ``BIST_BUSY``
     - the BIST is running (live)
   * - 2
     - ``FLUSH_DONE``
     - the third flush slot of a page ends
   * - 3
     - ``BIST_DONE``
     - the BIST ends
   * - 4
     - ``LONG_LINE``
     - a valid pixel arrives outside a row
   * - 5
     - ``SHORT_LINE``
     - ``vin_lsync`` arrives inside a row
   * - 6
     - ``PIXEL_GAP``
     - ``vin_valid`` is low inside a row
   * - 7
     - ``NO_PAGE``
     - a row starts with no page open
   * - 8
     - ``FLUSH_CONFLICT``
     - a row is ignored because the output is busy with a flush slot that
       carries a row
   * - 9
     - ``COEF_IN_PAGE``
     - a ``COEF`` write lands while ``PAGE_ACTIVE`` is 1

``irq`` is high while any ``STATUS`` bit and its ``IRQ_MASK`` bit are both 1.
It follows ``STATUS`` one cycle later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A ``STATUS`` write that clears a bit, and the event that sets it, at
       the same PCLK edge
     - The bit is set.
   * - A ``COEF`` write and the filter's use of that coefficient
     - Each coefficient is replaced whole at the landing edge. Pixels of a
       page that is open may use the old or the new value, and which pixel
       changes first is free. ``COEF_IN_PAGE`` is set. Coefficients should
       change only between pages.
   * - A ``CLASS_MAP`` or ``DEFAULT_SET`` write during a page
     - It takes effect at the next tile classification or tile row that
       reads it, and the order is free.
   * - A ``LINE_LENGTH`` or ``PAGE_LINES`` write landing at the edge that
       samples ``vin_psync``
     - The new page takes the old value.
   * - A ``SOFT_RESET`` write landing at the edge that samples a row start
     - The row is not taken.
   * - BIST and functional memory access
     - They never meet: the BIST holds the soft reset, so every functional
       enable is low, for two cycles before ``A_BIST_EN`` rises until two
       cycles after it falls.
   * - ``BIST_START`` while the BIST runs
     - Ignored.
   * - A second SPI request while one is in flight
     - Dropped, ``OVERRUN`` set.
   * - An SPI request with PCLK stopped or its domain in reset
     - Dropped, ``OVERRUN`` set (the probe does not return).
   * - ``rst_n`` low during a frame
     - The frame has no effect, and the SPI waits for ``spi_cs_n`` high.
   * - ``rst_n`` or the soft reset during a row
     - The row and every output row in progress are lost.
