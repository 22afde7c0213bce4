Cashewen-DSR specification
==========================

Cashewen-DSR is a copier video chip. It takes 8-bit gray scan data at one
pixel per PCLK cycle, removes the halftone screen of the original with a 7x7
lowpass kernel chosen per 16x16 tile, and screens the result again by error
diffusion to 2-bit pixels with an edge tag. The chip is one flat IHP SG13G2
die with a 64-pad ring, 13 SRAM macros and about 32,000 standard cells, timed
at 100 MHz at the slow corner (1.08 V, 125 C).

This document is the functional specification. The ports, the SPI protocol,
the register map and the outcome of colliding requests are in the interface
specification. The floorplan, clocking and budgets are in the implementation
plan. The Python reference model (``model/dsr_model.py``) follows this
document bit for bit, and where the two disagree this document is right.

Terms
-----

Rows are numbered from 0 within a page, columns from 0 within a row. ``W`` is
the row length (``LINE_LENGTH``) and ``H`` the number of rows in the page.
``p(x, y)`` is the input pixel at column ``x`` of row ``y``. A cycle is one
PCLK period. "Cycle ``n``" names the clock period that ends with PCLK rising
edge ``n``, and a value "at" cycle ``n`` is the value that the rising edge
``n`` samples.

Video stream
------------

Input rows
~~~~~~~~~~

A row starts in the cycle in which ``vin_lsync`` and ``vin_valid`` are both
high and the input is idle. From then on the row occupies exactly ``W``
cycles. Its column ``c`` is taken in cycle ``start + c``, whatever
``vin_valid`` does, so the row always has exactly ``W`` pixels.

The first row of a page has ``vin_psync`` high together with ``vin_lsync``
and ``vin_valid``. ``LINE_LENGTH`` and ``PAGE_LINES`` are copied from their
registers at that cycle and hold for the whole page.

An ignored row (below) still occupies the input for ``W`` cycles, with ``W``
of the last page (``LINE_LENGTH``, clamped to 64 to 7168, before the first
page and after a soft reset), and a gap in it counts as a pixel gap.

The error cases below each set a sticky status bit (interface specification,
``STATUS``), and none of them changes the timing of rows already started.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What the chip does
     - Status bit
   * - ``vin_valid`` low inside a row (pixel gap, or a row sent with fewer
       than ``W`` pixels)
     - The column takes the previous column's pixel of the same row.
     - ``PIXEL_GAP``
   * - ``vin_valid`` high after the row's ``W`` cycles without a new
       ``vin_lsync`` (long row), or outside any row
     - The pixel is ignored.
     - ``LONG_LINE``
   * - ``vin_lsync`` and ``vin_valid`` high while a row is still being
       taken (short row)
     - The sync is ignored, with any ``vin_psync``. The valid pixel in that
       cycle is taken as the current row's next column, and the rest of the
       new row is ignored as a long row. ``vin_lsync`` without ``vin_valid``
       inside a row is ignored, and the cycle is only a pixel gap.
     - ``SHORT_LINE``
   * - A row that starts when no page is open (after the page has ended and
       before the next ``vin_psync``)
     - The row is ignored: it is not stored, counted or output. It sets
       ``NO_PAGE`` alone, also while a flush slot that carries a row is
       active.
     - ``NO_PAGE``
   * - A row that starts while the output is busy with a flush line that has
       already taken a row (see Flush lines)
     - The row is ignored.
     - ``FLUSH_CONFLICT``

Pages
~~~~~

A page opens at a row with ``vin_psync``. It ends after ``PAGE_LINES`` rows,
or at the next ``vin_psync``, whichever comes first, so ``H`` is at most
``PAGE_LINES``. A page shorter than ``PAGE_LINES`` that is followed by no new
page therefore stays open. Software sets ``PAGE_LINES`` to the page length
when the last three rows must come out without a following page.

Output rows
~~~~~~~~~~~

The output is a sequence of line slots. Each slot outputs one row of exactly
``W`` pixels of the page that the row belongs to, with ``vout_valid`` high in
``W`` consecutive cycles. ``vout_lsync`` is high with the first pixel of each
row, and ``vout_psync`` also with the first pixel of row 0 of each page.
``vout_valid``, ``vout_lsync`` and ``vout_psync`` are low outside output rows,
and ``vout_pix`` and ``vout_tag`` are 0 there.

Output row ``y`` is produced in the slot of input row ``y + 3`` of the same
page. Its first pixel is at ``vout_pix`` exactly 20 cycles after the first
pixel of row ``y + 3`` was at ``vin_data`` (the latency), on every row and
page. Input rows 0 to 2 of a page output nothing of that page. A slot that
belongs to an input row lasts ``W`` cycles from the row's start, and a row
always starts a slot, except in the flush case below.

Flush lines
~~~~~~~~~~~

The last three rows of a page (``H - 3`` to ``H - 1``) have no rows ``H`` to
``H + 2`` to carry them. They are output in flush slots, numbered ``k`` from
0 to 2, where slot ``k`` outputs row ``H - 3 + k``. A page has a flush slot
``k`` only where that row exists (``k`` of at least ``3 - H``): a page of two
rows has flush slots 1 and 2, and a page of one row has flush slot 2 alone,
so every flush slot outputs a row and a page of ``H`` rows has ``min(H, 3)``
of them. A flush slot outputs ``W`` pixels of the old page, even when the
next page has another length, and its first pixel is at ``vout_pix`` 20
cycles after the slot starts.

Every slot has a reference cycle ``R``: the start of the input row that it
carries, or its own start if it carries none. ``P``, the measured line
period, is the number of cycles between the starts of the page's last two
rows (``W`` for a page of one row). A page's flush slots wait in a queue
from the end of the page, in page order (below), and the oldest waiting
slot starts at the earlier of:

* the start of a row of a later page, if the output is idle then, and
* cycle ``R_prev + P``, where ``R_prev`` is the reference cycle of the page's
  previous slot (its last input row for the page's first flush slot), or the
  first cycle after that in which the output is idle.

A slot started by the timer carries no row at its start. A row of a later
page that starts while such a slot is active is paired with it. The row is
stored as usual, counted as a row of its page, and becomes the slot's
reference cycle, but it starts no slot of its own. A second row that starts
while a slot that already carries a row is active is ignored
(``FLUSH_CONFLICT``). This occurs only when the new page's line period is
shorter than the old page's row length during the old page's flush, which the
host must avoid. A flush slot that carries no row writes nothing into the
line buffers.

A page that opens while flush slots still wait takes ``LINE_LENGTH`` as
usual, but no more than the row length of the page before it. If
``LINE_LENGTH`` is larger, the new page's rows are cut to that length (their
extra pixels count as a long row) and ``FLUSH_CONFLICT`` is set. Row lengths
therefore never grow along the queue, and the line buffers never hold a row
wider than the flush slots that shift them.

Flush queue
~~~~~~~~~~~

The flush slots of successive pages queue in page order, oldest first, and
every row of a later page that starts while slots wait carries the oldest of
them, one slot a row, whatever page it belongs to. A page that a
``vin_psync`` cuts ends at that row, so its flush slots join the queue
before the row carries the oldest waiting slot: with no older page waiting,
the new page's first row carries the cut page's first flush slot. A page of
one row whose ``PAGE_LINES`` is 1 ends at its own row, which carries an older
slot if one waits and otherwise starts the row's own slot, as any row does.

At most three flush slots wait at any time. A page that opens with ``n`` slots
waiting (``n`` at most 3) and ends after ``h`` rows has carried or seen the
timer start at least ``min(h, n)`` of them and adds ``min(h, 3)``, which
leaves at most ``max(n, min(h, 3))``. So at most three pages wait, each with
at least one slot, and rows 0 to 2 of every page carry all the slots that wait
when it opens: its row 3 always starts the slot of its own output row 0, 20
cycles later, and no row of any page is lost unless it is ignored with
``FLUSH_CONFLICT`` (Input rows). The line buffers hold the six rows stored
last before the row that is being stored. When flush slot ``k`` of a page
starts, each row stored after that page carried one of the at most ``k`` slots
ahead of it, so the six rows still hold the page's rows ``H - 6 + k`` to
``H - 1``, which are all that its window reads (Window).

When the last flush slot of a page ends, ``FLUSH_DONE`` is set: with ``L`` the
slot's last cycle, at edge ``L + 2``, and ``PAGE_ACTIVE`` reads 0 from cycle
``L + 2`` if no other page is open or waiting. The last pixels of that slot's
row are then still in the pipeline (interface specification, Requests that
meet). Rows 0 to 2 of the new page carry the old page's flush slots when they
follow at once, so back-to-back pages lose no time.

Example: pages of 7,168-pixel rows with no gap. The last row of page A starts
at cycle 0. No row follows, so flush slot 0 starts at 7,168 by the timer.
Page B's first row starts at 10,168 and is paired with flush slot 0, which
still outputs its 7,168 pixels of row ``H - 3`` of page A. Flush slot 1 starts
at the earlier of page B's second row (17,336) and 10,168 + 7,168 = 17,336.

Window
------

The filter, the edge map and the analyzer all read the same 7x7 window of the
page, centered on output pixel ``(x, y)``. Window position ``(dx, dy)``, with
``dx`` and ``dy`` from -3 to 3 and ``dy`` positive downwards, holds

``w(dx, dy) = p(clamp(x + dx, 0, W - 1), clamp(y + dy, 0, H - 1))``

so rows above the page replicate row 0, rows below it replicate row ``H - 1``
(in the flush slots), and columns outside the row replicate the end pixels.
Raster index ``n = 7 (dy + 3) + (dx + 3)`` numbers the positions from 0 to
48, and 24 is the center.

Descreen filter
---------------

Kernel
~~~~~~

A kernel set holds 25 signed coefficients in units of 1/1024. ``C[0]`` is the
center tap (12 bits, -2048 to 2047). ``C[k]`` for ``k`` from 1 to 24 is a
pair tap (10 bits, -512 to 511), which weights window position ``n = k - 1``
and its point reflection ``48 - n`` alike. The filtered pixel is

``S = C[0] * w(24) + sum over k = 1..24 of C[k] * (w(k - 1) + w(49 - k))``

``f = clamp(round_half_even(S / 1024), 0, 255)``

where ``round_half_even`` rounds to the nearest integer and a tie to the even
one (``S = 512`` gives 0, ``S = 1536`` gives 2, ``S = -512`` gives 0 and
``S = -1536`` gives -2). Truncation would shift every tone by half a level,
which shows on the copy. With ``C[0] = 1024`` and all pair taps 0 the filter
passes the center pixel through.

Set selection
~~~~~~~~~~~~~

The kernel set of pixel ``(x, y)`` is chosen per tile of 16x16 output pixels,
tile column ``t = x / 16`` (integer division) and tile row ``r = y / 16``. In
tile row 0 of a page every tile uses ``DEFAULT_SET``. In tile row ``r > 0``
tile ``t`` uses the set that the classifier chose for tile ``t`` of tile row
``r - 1``. A set index of ``KERNEL_SETS`` or more selects a kernel whose
coefficients are all 0.

``KERNEL_SETS`` is a design parameter from 6 to 10. It is 6 in this design,
the setting nearest the planned 32,000 cells (see the implementation plan for
the cell count that chose it).

Screen analyzer
---------------

Products
~~~~~~~~

For each window the analyzer removes the mean

``m = (s49 * 1337 + 32768) >> 16``, with ``s49`` the sum of all 49 window
pixels,

``d(dx, dy) = w(dx, dy) - m`` (from -255 to 255)

and forms twelve products of the center with a neighbour at lag ``L`` from 1
to 3 in four directions:

.. list-table::
   :header-rows: 1

   * - Direction ``a``
     - Angle
     - Neighbour ``(dx, dy)``
   * - 0
     - 0 degrees
     - ``(L, 0)``
   * - 1
     - 45 degrees
     - ``(L, -L)``
   * - 2
     - 90 degrees
     - ``(0, L)``
   * - 3
     - 135 degrees
     - ``(L, L)``

``q[i] = d(0, 0) * d(neighbour)`` for ``i = 3 a + (L - 1)``, from 0 to 11.
The hardware carries ``d`` in sign-magnitude, since most values are small,
but the products are the plain integer products.

Tile sums
~~~~~~~~~

For each output row ``y`` and tile column ``t`` the products of the row's
pixels in that tile (16, or fewer in the last tile of the row) are added at
full width into ``P[i]`` (at most 21 bits with sign). Each partial sum is
then scaled once, rounding half away from zero,

``u[i] = sign(P[i]) * ((|P[i]| + 256) >> 9)``

and added to the tile's stored 16-bit sum with saturation:

``T[t][i] = sat16(T[t][i] + u[i])``, with ``sat16`` clamping to -32768 to
32767, and ``T[t][i]`` taken as 0 before the first row of each tile row
(``y mod 16 = 0``).

Scaling each row's partial sum rather than each product keeps faint screens.
A +15/-15 screen gives products of 225, which would all round to 0 alone. A
fully correlated row of 16 of them gives ``u = 7`` and a tile row 112.

Classification
~~~~~~~~~~~~~~

In the last row of each tile row (``y mod 16 = 15``), once a tile's sums are
complete, the classifier picks the largest of its twelve sums, the first one
in index order on a tie. Its index gives the direction ``a = i / 3`` and the
ruling ``L = (i mod 3) + 1``. The tile class is

``class = 4 L + a`` if that sum is at least ``SCREEN_LEVEL``, else 0

and the tile's set is ``CLASS_MAP[class]``. Both go into the class memory for
the next tile row. A partial last tile row of a page is not classified.

Edge map
--------

The gradient uses box sums of three columns and three rows across the whole
window, so that screen dots average out and only real edges remain:

``gx = sum of w(dx, dy) for dx = 1..3, dy = -3..3`` minus the same for
``dx = -3..-1``

``gy = sum of w(dx, dy) for dy = 1..3, dx = -3..3`` minus the same for
``dy = -3..-1``

``g = |gx| + |gy|`` (0 to 10,710)

The edge tag is ``g >= EDGE_LEVEL``, and the threshold offset is
``o = min(127, (g * EDGE_GAIN) >> 8)``.

Rescreen
--------

Error diffusion quantizes ``f`` to four levels 0, 85, 170 and 255 with
Floyd-Steinberg weights. ``e(x, y)`` is the error left at pixel ``(x, y)``,
taken as 0 outside the row and in the row above row 0 of the page.

``v = f + ((7 e(x-1, y) + 3 e(x+1, y-1) + 5 e(x, y-1) + e(x-1, y-1) + 8) >> 4)``

with ``>>`` an arithmetic shift (rounding towards minus infinity). The
thresholds move with the edge map, away from the pixel's side of mid-gray,
which sharpens edges:

``t_k = 85 k - 42 + (f >= 128 ? -o : o)`` for ``k = 1, 2, 3``

The output level ``l`` is 3 if ``v >= t_3``, else 2 if ``v >= t_2``, else 1
if ``v >= t_1``, else 0. ``vout_pix = l``, ``vout_tag`` is the edge tag, and

``e(x, y) = clamp(v - 85 l, -512, 511)``

which fits the 10 bits per pixel of the error memory. The flush rows of a
page diffuse like the others. Only the term ``7 e(x-1, y)`` depends on the
previous pixel, so only that add, the three compares and the error select sit
in the one-cycle loop.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Ports accept again
   * - Chip reset, ``rst_n`` low
     - Everything, asynchronously. It is released in the PCLK domain through
       a two-flop synchronizer.
     - The video input takes a row from the third PCLK rising edge after
       ``rst_n`` rises, and waits for a ``vin_psync``. The SPI takes the
       first frame that starts after ``spi_cs_n`` has been high following
       the rise of ``rst_n``. A frame cut by the reset is never half taken.
   * - SPI frame reset, ``spi_cs_n`` high
     - The SPI shift logic only. The write and read handshakes, the overrun
       flag and the registers are kept.
     - The next frame, from its first SCLK rising edge.
   * - Soft reset, ``CONTROL.SOFT_RESET`` or a running BIST
     - The video pipeline: input row and page state, line slots, window,
       analyzer, filter pipeline, diffusion and output. Registers, status and
       the SPI are kept, and ``PAGE_ACTIVE`` reads 0.
     - A row from the first cycle after the soft reset ends, and the video
       input waits for a ``vin_psync``.

A write that sets ``SOFT_RESET`` and lands at PCLK rising edge ``E3``
(interface specification, Register crossing) clears the video pipeline at
edge ``E3 + 1``, so the video outputs are low from cycle ``E3 + 2``. Every row
and output row in progress then is lost, a row whose first pixel is sampled
at ``E3`` is not taken, and no output row is produced while the soft reset
holds. A write that clears ``SOFT_RESET`` and lands at ``E3`` lets the video
input take a row whose first pixel is sampled at edge ``E3 + 1`` or later,
again from a ``vin_psync``. A row sampled at ``E3`` is still lost. Input
sampled from the edge at which the soft reset lands (``E3`` of a
``SOFT_RESET`` write, ``E3 + 2`` of ``BIST_START``) until the edge at which it
ends sets no ``STATUS`` bit. During the chip reset the video input takes no
pixel, the SPI lands no write and a read returns 0.

In test mode (``test_mode`` high) the synchronizers and the ``spi_cs_n`` reset
are bypassed, so that ``rst_n`` drives every flop's reset directly.

Memory BIST
-----------

Writing 1 to ``CONTROL.BIST_START`` starts a March C- test on all 13 macros at
once through their BIST ports:

``{ up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0) }``

with all-0 and all-1 words. Each macro runs over its own address range. A
read that differs in any bit from the expected word sets that macro's bit in
``BIST_RESULT``. The BIST asserts the soft reset from its start until it ends,
so that every functional memory enable is low. ``A_BIST_EN`` of each macro
rises only after both enables have been low for two cycles, and falls the
same way. At the end ``BIST_DONE`` is set and the soft reset is released,
unless ``CONTROL.SOFT_RESET`` holds it. Video resumes at the next
``vin_psync``. A BIST takes about 10,300 PCLK cycles, and never more than
10,500.

Throughput and latency
----------------------

The chip takes and gives one pixel per PCLK cycle with no gap between rows,
at every row length up to 7,168 (also lengths that are not a multiple of 8),
which is 100 Mpixel/s at 100 MHz. The latency is 20 cycles on every row and
page, against the limit of 28.
