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
     - ``READY``: the previous request has been answered (1 when no
       request has been made since the chip reset)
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
significant first, ``spi_miso`` 0) and is taken at bit 31. A read frame
continues with a turnaround byte (bits 16 to 23, ``spi_miso`` 0) and returns
the 16-bit word in bits 24 to 39. Bits after the end of a frame are ignored,
and ``spi_miso`` is 0 during them and while ``spi_cs_n`` is high. A frame cut
short by ``spi_cs_n`` lands no write. A read frame cut after bit 15 has issued
its read, or set ``OVERRUN`` if it could not. Its probe and ``OVERRUN`` are as
under Register crossing.

Register crossing
~~~~~~~~~~~~~~~~~

One request is in flight at a time. A request is a held word (read or write,
address, data) and a toggle, which crosses to PCLK through a two-flop
synchronizer. The PCLK side answers with an acknowledge toggle, which comes
back the same way, with the read data held beside it.

Each frame also sends one probe toggle to PCLK, which PCLK echoes back when
it is running and out of reset. The echo comes back through a two-flop
synchronizer clocked by SCLK alone, so an echo is seen at the third SCLK
rising edge after the one that sent its probe at the earliest, and an echo
that arrives after the last SCLK edge of a frame is seen only in the next
frame, at its bit 2. A frame sends its probe at the first of its SCLK rising
edges at which the previous probe is seen back: at bit 0 as a rule, at bit 2
after a frame that was cut after its probe or whose PCLK stopped, and not at
all while the previous probe has not returned. A request is issued only if
the probe of its own frame has been seen back at the edge that issues it, so
a probe sent at bit 0 serves a read from bit 3 and one sent at bit 2 from
bit 5.

At the rising edge of bit 0, ``READY`` and ``OVERRUN`` are captured for bits 1
and 2. ``READY`` compares the acknowledge as it stands at that edge.
``OVERRUN`` is cleared at the rising edge of bit 2, at which the host samples
it, so a frame cut before that edge leaves it set.

* A write is issued at the rising edge of bit 31 if, at that edge, the
  frame's probe has returned and no request is in flight. Otherwise it is
  dropped and ``OVERRUN`` is set.
* A read is issued at the rising edge of bit 15 under the same conditions.
  If it is not issued, or its answer has not returned by the rising edge of
  bit 23, the frame returns 0 and ``OVERRUN`` is set.

The issue at bit 15 or 31 and the answer of a read at bit 23 see the
acknowledge and the probe echo through two flops on SCLK, at the second or
third SCLK rising edge after the PCLK edge that gives them: ``E3`` for a
request, the third PCLK rising edge after the probe was sent for its echo.

A write lands at PCLK rising edge ``E3``, and a read takes the register's
value at ``E3``, where ``E1`` is the first PCLK rising edge after the SCLK
rising edge that issued the request and ``E2`` and ``E3`` the next two. With
PCLK stopped or its domain in reset from the start of the frame, the frame's
probe is not sent, or it is sent and does not return, and the request is
dropped with ``OVERRUN``. If PCLK starts during such a frame, the previous
probe's echo comes back, the frame sends its probe at the third SCLK rising
edge after the echo, and the request is issued if that probe is seen back
by the edge that issues it. A PCLK that stops later, once the frame's probe
has returned to the SPI and before ``E3``, leaves the write pending, and it
lands when PCLK runs again, as the table under Requests that meet gives.

After ``rst_n`` rises, the SPI takes no frame until ``spi_cs_n`` has been
high, so a frame cut by the reset is never half taken.

Register map
------------

Registers are 16 bits wide. Unused bits read 0 and ignore writes, and so do
the addresses that the table does not list: ``0x157``, ``0x15C`` to
``0x3FF``, the taps ``k`` from 25 to 31 of every set and the sets from
``KERNEL_SETS`` to 9 (``0x0C0`` to ``0x13F`` in this design). Reset values
are those of the chip reset. The soft reset changes no register.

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
     - Kernel set ``s`` (0 to ``KERNEL_SETS - 1``, so 0 to 5 here), tap
       ``k`` (0 to 24). ``k = 0`` is the 12-bit signed center tap, taken
       from data bits 11:0. ``k`` from 1 to 24 are the 10-bit signed pair
       taps, taken from bits 9:0. A read returns the tap sign-extended to 16
       bits. A write to ``COEF[s][k]``, ``s`` below ``KERNEL_SETS`` and ``k``
       from 0 to 24, that lands while ``PAGE_ACTIVE`` is 1 sets
       ``COEF_IN_PAGE``, whether or not the page uses set ``s``.
   * - ``0x140`` + c
     - ``CLASS_MAP[c]``
     - rw
     - 0
     - Bits 3:0, the kernel set of tile class ``c`` (0 to 15). A set of
       ``KERNEL_SETS`` or more selects a kernel of zeros.
   * - ``0x150``
     - ``CONTROL``
     - rw
     - 0
     - Bit 0 ``SOFT_RESET`` holds the video pipeline in reset while it is 1.
       Bit 1 ``BIST_START``: writing 1 starts the BIST if it is not running,
       and the bit reads 0. Every write to ``CONTROL`` also writes
       ``SOFT_RESET`` from bit 0, so ``0x0002`` starts the BIST and clears
       ``SOFT_RESET``, and ``0x0003`` starts it and keeps the video in reset
       after it ends.
   * - ``0x151``
     - ``DEFAULT_SET``
     - rw
     - 0
     - Bits 3:0, the set of tile row 0 of each page. A set of
       ``KERNEL_SETS`` or more selects a kernel of zeros.
   * - ``0x152``
     - ``EDGE_LEVEL``
     - rw
     - 16383
     - Bits 13:0, the gradient at and above which a pixel is tagged. The
       reset value is above the largest gradient (10,710), so no pixel is
       tagged.
   * - ``0x153``
     - ``EDGE_GAIN``
     - rw
     - 0
     - Bits 7:0, threshold offset per gradient step, in 1/256
   * - ``0x154``
     - ``LINE_LENGTH``
     - rw
     - 7168
     - Bits 12:0, pixels in a row, 64 to 7168. The register reads back as
       written, and a page that opens takes the value clamped to 64 to 7168.
       The classes of a tile row reach the next tile row in time only when
       rows start at least 34 cycles apart, which the lower bound keeps.
   * - ``0x155``
     - ``PAGE_LINES``
     - rw
     - 9921
     - Bits 13:0, rows in a page, 1 to 16383. It reads back as written, and
       a page that opens takes 0 as 1.
   * - ``0x156``
     - ``SCREEN_LEVEL``
     - rw
     - 64
     - Bits 14:0, the smallest tile sum that counts as a screen
   * - ``0x158``
     - ``STATUS``
     - r, w1c
     - 0
     - Bits 9:0, see below. Writing 1 to one of bits 9:2 clears it, and bits
       1:0 ignore writes.
   * - ``0x159``
     - ``IRQ_MASK``
     - rw
     - 0
     - Bits 9:0, one for each ``STATUS`` bit
   * - ``0x15A``
     - ``BIST_RESULT``
     - r
     - 0
     - Bits 12:0. Bit ``i`` is set if macro ``i`` failed in the last BIST:
       0 to 5 ``LB0`` to ``LB5``, 6 to 8 ``TS0`` to ``TS2``, 9 and 10
       ``CL0`` and ``CL1``, 11 and 12 ``ER0`` and ``ER1``. It is cleared
       when a BIST starts and loaded one edge before ``BIST_DONE`` is set.
   * - ``0x15B``
     - ``ID``
     - r
     - ``0xD526``
     - Bits 15:4 ``0xD52``, bits 3:0 ``KERNEL_SETS`` (6)

``STATUS`` bits 0 and 1 follow the chip's state, and bits 2 to 9 are sticky:
set by the event and cleared by writing 1 to them. An event at the edge where
a clearing write lands wins, so the bit stays set. An input event
(``LONG_LINE``, ``SHORT_LINE``, ``PIXEL_GAP``, ``NO_PAGE``,
``FLUSH_CONFLICT``) sets its bit at the second PCLK rising edge after the
edge that samples it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Set when
   * - 0
     - ``PAGE_ACTIVE``
     - a page is open or its flush slots have not all ended (live, 0 during
       the soft reset)
   * - 1
     - ``BIST_BUSY``
     - the BIST is running (live)
   * - 2
     - ``FLUSH_DONE``
     - the last flush slot of a page ends
   * - 3
     - ``BIST_DONE``
     - the BIST ends
   * - 4
     - ``LONG_LINE``
     - a valid pixel arrives outside a row
   * - 5
     - ``SHORT_LINE``
     - ``vin_lsync`` arrives with ``vin_valid`` inside a row
   * - 6
     - ``PIXEL_GAP``
     - ``vin_valid`` is low inside a row
   * - 7
     - ``NO_PAGE``
     - a row starts with no page open
   * - 8
     - ``FLUSH_CONFLICT``
     - a row is ignored because the output is busy with a flush slot that
       carries a row, or a new page is cut to the width of the flush slots
       before it (functional specification, Flush lines)
   * - 9
     - ``COEF_IN_PAGE``
     - a write to ``COEF[s][k]``, ``s`` below ``KERNEL_SETS`` and ``k`` from
       0 to 24, lands while ``PAGE_ACTIVE`` is 1, whether or not the page
       uses set ``s``. A write to an unlisted address sets nothing.

``irq`` is high while any ``STATUS`` bit and its ``IRQ_MASK`` bit are both 1.
It is registered, so it follows ``STATUS`` and ``IRQ_MASK`` one cycle later.
A write that clears the only pending bit at ``E3`` takes ``irq`` low from
cycle ``E3 + 2``.

Requests that meet
------------------

A write lands at PCLK rising edge ``E3`` (Register crossing). The cycles
below count from that edge, with "cycle ``n``" as in the functional
specification.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A ``STATUS`` write that clears a bit, and the event that sets it, at
       the same PCLK edge
     - The bit is set.
   * - A ``COEF`` write during a page
     - Each coefficient is replaced whole at ``E3``. Pixels of the open page
       may use the old or the new value, and which pixel changes first is
       free. ``COEF_IN_PAGE`` is set. Coefficients should change only
       between pages. ``PAGE_ACTIVE`` falls and ``FLUSH_DONE`` is set while
       the last pixels of the page's last flush slot are still in the
       pipeline (functional specification, Flush queue), so a write that
       lands just after ``PAGE_ACTIVE`` falls can still reach them and sets
       no ``COEF_IN_PAGE``.
   * - A ``CLASS_MAP`` or ``SCREEN_LEVEL`` write during a page
     - It takes effect at the next tile classification that reads it, and
       the order is free.
   * - A ``DEFAULT_SET`` write during a page
     - It is read for each tile in every row of tile row 0, so it takes
       effect at the next tile that reads it, and a write during tile row 0
       can give one 16x16 tile two sets.
   * - An ``EDGE_LEVEL`` or ``EDGE_GAIN`` write during a page
     - It takes effect within the row, and which pixel changes first is
       free.
   * - A ``LINE_LENGTH`` or ``PAGE_LINES`` write during a page
     - The open page keeps the values that it took at its ``vin_psync``. A
       page whose ``vin_psync`` is sampled at ``E3`` or earlier takes the old
       value, and one sampled at ``E3 + 1`` or later the new one.
   * - A ``SOFT_RESET`` write landing at the edge that samples a row start
     - The row is not taken.
   * - ``BIST_START`` during video
     - The start pulse is in cycle ``E3 + 1``, ``BIST_BUSY`` reads 1 from
       cycle ``E3 + 2``, and the soft reset follows as if a ``SOFT_RESET``
       write had landed at ``E3 + 2``. The video pipeline is cleared at edge
       ``E3 + 3``, so the video outputs are low from cycle ``E3 + 4``, every
       row and output row in progress is lost, and a row whose first pixel
       is sampled at ``E3 + 2`` or later is not taken. ``BIST_RESULT`` is
       cleared at edge ``E3 + 1`` and loaded at edge ``E3 + 10255``, and
       ``BIST_BUSY`` reads 0 from cycle ``E3 + 10256``. ``BIST_DONE`` is set
       and the soft reset ends at edge ``E3 + 10256``, unless ``SOFT_RESET``
       holds it. The video input then takes a row whose first pixel is
       sampled at edge ``E3 + 10257`` or later, from a ``vin_psync``.
   * - BIST and functional memory access
     - They never meet. The BIST holds the soft reset, so every functional
       enable is low for at least two cycles before ``A_BIST_EN`` rises
       until at least two cycles after it falls.
   * - ``BIST_START`` while the BIST runs
     - Ignored when it lands at any edge from ``E3 + 1`` to ``E3 + 10255``
       of the running BIST, that is from the start pulse to the last edge at
       which ``BIST_BUSY`` reads 1. The same write still sets or clears
       ``SOFT_RESET`` from its bit 0.
   * - A second SPI request while one is in flight
     - Dropped, ``OVERRUN`` set.
   * - An SPI request with PCLK stopped or its domain in reset from the
       start of the frame
     - Dropped, ``OVERRUN`` set, because the frame's probe is not sent or
       does not return (Register crossing). This holds when the frame
       before was cut after its probe or ran into a PCLK stop.
   * - A write frame whose PCLK stops after the probe of the frame has
       returned to the PCLK side, which takes three PCLK rising edges after
       the SCLK rising edge that sent it
     - The write is issued at bit 31 with no ``OVERRUN`` and lands at the
       third PCLK rising edge after PCLK runs again. Until then ``READY``
       reads 0 and every further request is dropped with ``OVERRUN``. A read
       in the same case returns 0 with ``OVERRUN`` and stays in flight until
       PCLK runs.
   * - ``rst_n`` low during a frame
     - The frame has no effect, and the SPI waits for ``spi_cs_n`` high.
   * - ``rst_n`` or the soft reset during a row
     - The row and every output row in progress are lost.
