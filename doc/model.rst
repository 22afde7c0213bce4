Reference model and test cases
==============================

The reference model (``model/dsr_model.py``) computes what Cashewen-DSR puts
on its output pins for a given register setting and input stream: every output
row with its first cycle, its pixels and tags, and the sticky ``STATUS`` bits.
It follows the functional specification and the interface specification bit
for bit. It is plain Python with NumPy and runs a case of 100,000 pixels in
about a second. The testbench does not run the model. It reads case files that
the model has written beforehand (``tests/cases/*.vec``), so a simulation needs
no Python.

How the model is organized
--------------------------

The model has two halves. The pixel path works on one whole page at a time,
because the window replicates row ``H - 1`` below the page and ``H`` is only
known when the page ends. The stream half follows rows and line slots through
time and decides which rows belong to which page and in which cycle each
output row appears.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function or class
     - What it computes
   * - ``pad_page``, ``window``
     - the page with three replicated pixels on each side, and ``w(dx, dy)``
       for every pixel of the page as one array
   * - ``filter_pixels``, ``round_half_even``
     - the filter sum ``S`` of one kernel set, rounding and clip
   * - ``products``, ``row_partial_sums``, ``scale``
     - the mean, the twelve products, the sums ``P[i]`` of each row and tile,
       and their scaled value ``u[i]``
   * - ``analyze``, ``classify``
     - saturating tile sums, the class of every complete tile row and the
       kernel set of every tile
   * - ``gradient``, ``edge_map``
     - ``g``, the edge tag and the threshold offset
   * - ``diffuse``
     - error diffusion, pixel by pixel
   * - ``process_page``
     - all of the above for one page
   * - ``Registers``
     - the register map with its reset values, write masks, sign extension
       and write-1-to-clear
   * - ``Stream``, ``simulate``
     - input rows, pages, line slots, flush slots and the status bits

``simulate`` first walks the valid input cycles in order. A cycle with
``vin_lsync`` and an idle input starts a row, and ``Stream.row_start`` decides
at that cycle whether the row opens a page, is counted, is paired with a timed
flush slot, starts a slot of its own or is ignored. Timed flush slots are
started lazily, when the next row or register write is reached, since nothing
but a row can change their timing.

The stream keeps the pages that have ended with flush slots still waiting, oldest
first. A page of ``H`` rows queues flush slots ``3 - H`` to 2 (from 0 for three
rows or more). Only the oldest waiting slot has a timer, and when it expires
while the output is busy the slot starts in the first idle cycle. The model
raises an error when more than three slots, or slots of more than three pages,
wait at once, so every case that it writes also checks that bound. The row's ``W`` columns are then taken with
the gap, long and short rules. When the stream has ended, every page goes
through ``process_page`` with the registers copied at its ``vin_psync``, and
each slot that carries an output row gets its pixels.

Every output row starts 20 cycles after its slot. A slot lasts ``W`` cycles of
the page that it outputs, so a flush slot of a wider old page is still active
when the next row of a narrower page starts. That is the ``FLUSH_CONFLICT``
case.

Readings of the specification
-----------------------------

The model takes the following readings where the specification leaves room.
The cases are built so that their expected results do not depend on the first
two.

* A row that is ignored (``NO_PAGE`` or ``FLUSH_CONFLICT``) still occupies
  the input for ``W`` cycles, so its pixels are neither long-row pixels nor
  the start of a new row. For ``NO_PAGE`` the length is the last page's
  ``W``, or ``LINE_LENGTH`` before the first page. Gaps inside an ignored row
  still set ``PIXEL_GAP``.
* A row that meets a flush slot carrying a row is ignored even when it has
  ``vin_psync``, so it neither ends the open page nor opens a new one.
* A write to a coefficient, the class map, ``DEFAULT_SET``, ``EDGE_LEVEL``,
  ``EDGE_GAIN`` or ``SCREEN_LEVEL`` while a page is active may take effect at
  more than one pixel, so the model refuses it rather than pick one.
* ``FLUSH_DONE`` is set after the last cycle of a page's last flush slot, so a
  write that clears it in that last cycle leaves it set. Only its value after
  ``end`` is compared, when every slot has ended.

Two limits in the specification can never be reached. A tile sum is at most
16 times 2,032, so ``sat16`` never clamps, and the diffusion error stays
within -169 to 169 (42 plus the largest offset), so its clamp to 10 bits never
acts. The model keeps both, but no case can show that they work.

Checks of the model
-------------------

``model/test_model.py`` holds directed checks against values worked out by
hand from the specification. It runs under pytest, or alone with
``python3 model/test_model.py``, which prints one line per check and exits
with 1 if any fails.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Hand value
   * - rounding
     - ``S`` = 512, 1536, -512, -1536 give 0, 2, 0, -2
   * - pass-through set
     - reset coefficients return the input, a set of 8 or more gives 0
   * - faint screen
     - a +15/-15 checkerboard has a window mean of exactly 128, so a tile
       sums to 16 times 7 = 112 and gets class 8
   * - full-contrast screen
     - a 50% screen at 150 lpi gives about -8,128 at lag 2 along the axes
       and +7,808 on both diagonals, class 9 by the first-index rule
   * - edge map
     - a step from 16 to 240 gives ``g`` = 21 times 224 at the edge, and a
       150 lpi screen stays under 2% tags at ``EDGE_LEVEL`` 3000
   * - pixel path
     - a second implementation written pixel by pixel from the formulas
       gives the same tile sums, levels and tags
   * - flush example
     - flush slots at 7,168, 17,336 and 24,504 after the last row, with the
       new page's row at 10,168 paired
   * - stream errors
     - pairing, ``FLUSH_CONFLICT`` for a narrower page, the width cut, the
       flush timer on the measured line period, short rows and pixel gaps
   * - short pages
     - a page of one row has flush slot 2 alone and a page of two rows slots
       1 and 2, and ``FLUSH_DONE`` comes with the end of the last one
   * - flush queue
     - the slots of the testbench's ``queue`` run, a page of one row between
       a waiting page and a page of eight rows (every row of the last out
       100 cycles apart from cycle 2,762), three slots of two pages waiting
       when a page opens, and a timer that expires while a wider page's flush
       slots run
   * - queue of short pages
     - 400 random chains of pages of one to four rows, ended or cut, with and
       without gaps, lose no row and set no ``FLUSH_CONFLICT``
   * - registers
     - reset values, ``ID`` = 0xD526, sign extension and write-1-to-clear

Each check was run once with a wrong expected value and failed. The model
itself was also changed in eleven places (round half up, scaling each product
instead of each row sum, the last index on a tie, the timer on ``W`` instead
of the line period, no pairing, no conflict, no width cut, a gap read as 0,
the mean without rounding, a shorter gradient box and the error clamp). Every
change but the error clamp made at least one check fail. For the flush queue
the model was run with three flush slots for every page, with a bound of two
waiting slots and with a timer that does not wait for the output, and each
of these made several checks fail.

Test cases
----------

``tests/cases/make_cases.py`` builds the cases, runs each through the model
and writes its ``.vec`` file, whose first line says that it is generated.
Running it again gives the same files. It also prints the classes found and
the tag rates of the screened and text areas.

The test photo is the integer function ``photo`` of the model, which the
testbench repeats exactly. It is a clustered-dot screen with an 8-pixel
period over a tone ramp.

Every case sets all 25 taps of the eight kernel sets, the class map,
``DEFAULT_SET``, ``EDGE_LEVEL`` (3000), ``EDGE_GAIN`` (8) and
``SCREEN_LEVEL`` (96). The kernel sets are a pass-through, a mild blur, a
strong 7x7 lowpass (a Gaussian of 1.6 pixels), four oriented lowpass kernels
at 0, 45, 90 and 135 degrees and a sharpening kernel. Class 0 goes to the
pass-through set, and screens go to the lowpass along their direction.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Case
     - Cycles
     - Pixels
     - Contents
   * - ``small``
     - 824
     - 512
     - one photo page of 64 by 8, flushed by the timer
   * - ``workload``
     - 170,104
     - 163,840
     - two photo pages of 2,048 by 40 with no gap between rows or pages,
       so that page 1 carries the flush of page 0
   * - ``screens``
     - 13,176
     - 12,288
     - a page of 256 by 48 in regions of 32 by 16 pixels: full-contrast
       screens at 150 and 100 lpi and a 45 degree line screen, the faint
       +15/-15 screen, screened gray at two tones, text strokes and flat
       gray. The regions move by three places in each tile row, so tiles
       change class and set from one tile row to the next. Class 9 is mapped
       to set 9, which filters to 0.
   * - ``lines``
     - 109,345
     - 72,774
     - six back-to-back rows of 7,168 pixels, then six of 4,961
   * - ``pages``
     - 16,346
     - 11,900
     - rows of 300 pixels: a page cut by ``vin_psync`` after five rows,
       a page back to back with it, a flush by the timer, the flush example
       of the functional specification scaled down (a page opening 126 cycles
       into a timed flush slot), a page of 200 pixels following at once
       (two rows lost to ``FLUSH_CONFLICT``), and a page with ``LINE_LENGTH``
       300 cut to 200
   * - ``errors``
     - 2,164
     - 640
     - rows of 64 pixels with a pixel gap, a row sent short, a long row, a
       short row whose cut-off successor carries ``vin_psync``, and a row
       with no page open
   * - ``flushes``
     - 15,520
     - 2,400
     - rows of 100 pixels of a page cut with 150 cycles between its rows, a
       page of two rows of 200 pixels whose flush slot 1 starts by its timer
       and slot 2 with the first row of a narrower page, a row with no page
       open, and five pages of one row 300 cycles apart
   * - ``one_row_between``
     - 3,662
     - 1,400
     - rows of 100 pixels back to back: a page of five rows ending by
       ``PAGE_LINES``, a page of one row cut by a page of eight rows, whose
       rows 0 to 2 carry the three waiting flush slots
   * - ``three_waiting``
     - 8,110
     - 5,200
     - rows of 400 pixels 408 cycles apart: a page of six rows, a page of one
       row at its first flush timer, and a page of six rows 8 cycles before
       the next timer, when three slots of two pages wait
   * - ``three_pages_waiting``
     - 3,762
     - 1,200
     - rows of 100 pixels 108 cycles apart: a page of six rows cut at its
       first flush timer by a page of one row, a second page of one row 8
       cycles before the next timer, so that one slot of each of three pages
       waits and the timers start them one after the other, then a page of
       four rows
   * - ``short_pages``
     - 87,320
     - 85,600
     - rows of 400 pixels back to back: pages of one and two rows, ended by
       ``PAGE_LINES`` or cut, alone and in pairs in all 16 orders, each chain
       behind a page of four rows whose flush slots wait and before a page of
       four rows. Three slots of three pages wait at the most.
   * - ``row_gaps``
     - 5,139
     - 3,920
     - a page of 20 rows of 96 pixels and one of 20 rows of 100 pixels,
       with a gap of ``y`` cycles after row ``y`` (0 to 18). An error row
       write of a row meets an error row read of the next only at gaps of
       17 cycles or less: here at a gap of 6 (the full last word of a
       96-pixel row), 2 (a full word of a 100-pixel row) and 3 and 14 (its
       short last word)

The cases other than ``workload`` stream about 265,000 cycles in all. In
the four flush queue cases and ``row_gaps`` the generator also checks that
every row of every page comes out once.

Case file format
~~~~~~~~~~~~~~~~

A case file is text with one directive a line, and ``#`` starts a comment.
Numbers are decimal, and register addresses and data are hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Directive
     - Meaning
   * - ``reg AAA DDDD``
     - register write before streaming, in file order
   * - ``run``
     - streaming starts, and cycle 0 is the first PCLK cycle after it
   * - ``row C P HEX``
     - an input row with ``vin_lsync``, ``vin_valid`` and ``vin_psync = P``
       in cycle ``C``, and one entry per cycle from ``C`` on (two hex digits
       for a pixel, ``--`` for ``vin_valid`` low)
   * - ``photo C W H PAGE``
     - ``H`` rows of the test photo, row ``r`` at cycle ``C + r W`` with
       ``W`` valid pixels, ``vin_psync`` on row 0
   * - ``write C AAA DDDD``
     - register write during streaming, its SPI frame starting at cycle
       ``C``. It must land within 2,000 cycles, and the generator checks
       that a landing anywhere in that window gives the same result.
   * - ``land L H AAA DDDD``
     - register write during streaming that must land at an edge from ``L``
       to ``H``. The testbench starts its frame so that it lands as soon as
       it can from ``L`` on, and the generator checks that landings at ``L``
       and at ``H`` give the same result and that two such windows start at
       least 400 cycles apart, the length of a frame.
   * - ``out C Y W HEX``
     - expected output row ``Y`` with its first pixel in cycle ``C``, one hex
       digit ``4 vout_tag + vout_pix`` per pixel
   * - ``end C``
     - every output row is out, and ``vout_valid`` stays low up to ``C``
   * - ``status HHHH``
     - expected ``STATUS`` after ``end`` with bits 1 and 0 read as 0
       (``0004`` is ``FLUSH_DONE`` alone). A comment above it names the bits.

The expected status assumes that ``STATUS`` was cleared before ``run``, so
that a ``BIST_DONE`` left by an earlier BIST does not show.
