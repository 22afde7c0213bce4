"""Directed checks of the reference model against values worked out by hand."""

import sys

import numpy as np

import dsr_model as model


def checker(width, height, period, low, high):
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    return np.where(((x % period) < period // 2) == ((y % period) < period // 2), high, low)


def page_rows(start, width, height, psync=True, value=0):
    return [model.InputRow(start + y * width, psync and y == 0,
                           [(value + 7 * x + 3 * y) % 256 for x in range(width)])
            for y in range(height)]


# Filter

def test_round_half_even():
    totals = np.array([512, 1536, -512, -1536, 513, 511, 2560, 1023 * 1024 + 512])
    assert model.round_half_even(totals).tolist() == [0, 2, 0, -2, 1, 0, 2, 1024]


def test_pass_through_set():
    rng = np.random.default_rng(1)
    pixels = rng.integers(0, 256, (20, 40))
    registers = model.Registers()
    assert registers.kernel(0) == [1024] + [0] * 24
    result = model.process_page(pixels, registers)
    assert np.array_equal(result.filtered, pixels)


def test_set_beyond_kernel_sets_filters_to_zero():
    pixels = np.full((20, 40), 200)
    registers = model.Registers()
    registers.write(model.DEFAULT_SET, model.KERNEL_SETS)
    filtered = model.process_page(pixels, registers).filtered
    assert filtered[:16].max() == 0
    assert filtered[16:].min() == 200


def test_filter_against_direct_sum():
    rng = np.random.default_rng(2)
    pixels = rng.integers(0, 256, (9, 20))
    kernel = [700] + [int(v) for v in rng.integers(-60, 60, 24)]
    filtered = model.filter_pixels(model.pad_page(pixels), kernel)
    for y, x in [(0, 0), (4, 10), (8, 19), (2, 1)]:
        def w(n):
            dx, dy = n % 7 - 3, n // 7 - 3
            return int(pixels[min(max(y + dy, 0), 8), min(max(x + dx, 0), 19)])
        total = kernel[0] * w(24) + sum(kernel[k] * (w(k - 1) + w(49 - k)) for k in range(1, 25))
        expected = min(255, max(0, round(total / 1024)))
        assert filtered[y, x] == expected


# Analyzer

def test_faint_screen_is_kept():
    # Alone, a product of 225 rounds to 0, but 16 of them in a row give 7
    assert model.scale(np.array([225])).tolist() == [0]
    assert model.scale(np.array([16 * 225])).tolist() == [7]

    # +15/-15 checkerboard: the window mean is exactly 128, so every product
    # is +225 or -225 and a tile row sums to 16 * 7 = 112
    pixels = checker(64, 48, 2, 113, 143)
    analysis = model.analyze(model.pad_page(pixels), model.Registers())
    sums = analysis.tile_sums[1][:, 1]
    assert sums.max() == sums[1] == 112
    assert analysis.classes[1][1] == 4 * 2 + 0


def test_full_contrast_screen_does_not_wrap():
    # 50% screen at 150 lpi: lag 2 is anti-correlated along the axes and
    # correlated along both diagonals, about 16 * 127.5 * 127.5 / 512 a row
    pixels = checker(64, 48, 4, 0, 255)
    analysis = model.analyze(model.pad_page(pixels), model.Registers())
    sums = analysis.tile_sums[1][:, 1]
    assert -8128 <= sums[1] <= -7000
    assert 7000 <= sums[4] == sums[10] <= 8128
    assert analysis.classes[1][1] == 4 * 2 + 1


def test_classify_tie_and_level():
    sums = np.array([5, 90, 90, 0, 0, 0, 0, 0, 0, 0, 0, 90])
    assert model.classify(sums, 64) == 4 * 2 + 0
    assert model.classify(sums, 91) == 0


# Edge map

def test_tag_rate_screen_and_text():
    registers = model.Registers()
    registers.write(model.EDGE_LEVEL, 3000)

    screen = checker(64, 32, 4, 20, 235)
    gray = model.process_page(screen, registers).tags[3:-3, 3:-3]
    assert gray.mean() < 0.02

    text = np.where(np.arange(64)[None, :] < 30, 16, 240) + np.zeros((32, 1), dtype=int)
    result = model.process_page(text, registers)
    assert result.gradient[10, 29] == 21 * 224
    assert result.tags[:, 28:32].min() == 1
    assert result.tags[:, 40:].max() == 0


# Whole pixel path, one pixel at a time

def scalar_page(pixels, registers):
    height, width = len(pixels), len(pixels[0])

    def w(x, y, dx, dy):
        return int(pixels[min(max(y + dy, 0), height - 1)][min(max(x + dx, 0), width - 1)])

    tiles = (width + 15) // 16
    sets = [[registers.default_set] * tiles]
    tile_sums = []
    totals = [[0] * 12 for _ in range(tiles)]
    for y in range(height):
        if y % 16 == 0:
            totals = [[0] * 12 for _ in range(tiles)]
        partial = [[0] * 12 for _ in range(tiles)]
        for x in range(width):
            s49 = sum(w(x, y, dx, dy) for dx in range(-3, 4) for dy in range(-3, 4))
            mean = (s49 * 1337 + 32768) >> 16
            for a, (sx, sy) in enumerate([(1, 0), (1, -1), (0, 1), (1, 1)]):
                for lag in (1, 2, 3):
                    product = (w(x, y, 0, 0) - mean) * (w(x, y, sx * lag, sy * lag) - mean)
                    partial[x // 16][3 * a + lag - 1] += product
        for t in range(tiles):
            for i in range(12):
                p = partial[t][i]
                u = (abs(p) + 256) >> 9
                totals[t][i] = min(32767, max(-32768, totals[t][i] + (u if p >= 0 else -u)))
        if y % 16 == 15:
            tile_sums.append([list(sums) for sums in zip(*totals)])
            row = []
            for t in range(tiles):
                best = max(range(12), key=lambda i: (totals[t][i], -i))
                tile_class = 4 * (best % 3 + 1) + best // 3 if totals[t][best] >= registers.screen_level else 0
                row.append(registers.class_map[tile_class])
            sets.append(row)

    levels, tags = [], []
    above = [0] * width
    for y in range(height):
        errors, level_row, tag_row = [], [], []
        for x in range(width):
            kernel = registers.kernel(sets[y // 16][x // 16])
            total = kernel[0] * w(x, y, 0, 0)
            for k in range(1, 25):
                n = k - 1
                total += kernel[k] * (w(x, y, n % 7 - 3, n // 7 - 3) + w(x, y, 3 - n % 7, 3 - n // 7))
            f = min(255, max(0, round(total / 1024)))
            gx = sum(w(x, y, dx, dy) - w(x, y, -dx, dy) for dx in (1, 2, 3) for dy in range(-3, 4))
            gy = sum(w(x, y, dx, dy) - w(x, y, dx, -dy) for dy in (1, 2, 3) for dx in range(-3, 4))
            g = abs(gx) + abs(gy)
            offset = min(127, (g * registers.edge_gain) >> 8)

            def error(ex, row):
                return row[ex] if 0 <= ex < len(row) else 0
            v = f + ((7 * error(x - 1, errors) + 3 * error(x + 1, above) + 5 * error(x, above)
                      + error(x - 1, above) + 8) >> 4)
            level = sum(v >= 85 * k - 42 + (-offset if f >= 128 else offset) for k in (1, 2, 3))
            errors.append(min(511, max(-512, v - 85 * level)))
            level_row.append(level)
            tag_row.append(int(g >= registers.edge_level))
        above = errors
        levels.append(level_row)
        tags.append(tag_row)
    return tile_sums, levels, tags


def test_pixel_path_against_scalar():
    rng = np.random.default_rng(3)
    base = checker(40, 36, 4, 30, 220)
    pixels = np.clip(base + rng.integers(-40, 40, base.shape), 0, 255)
    pixels[:, 25:] = np.clip(checker(15, 36, 2, 100, 160) + rng.integers(-5, 5, (36, 15)), 0, 255)
    registers = model.Registers()
    registers.write(model.SCREEN_LEVEL, 96)
    registers.write(model.EDGE_LEVEL, 300)
    registers.write(model.EDGE_GAIN, 40)
    registers.write(model.DEFAULT_SET, 1)
    for tile_class in range(16):
        registers.write(model.CLASS_MAP_BASE + tile_class, tile_class % 3)
    for tap, value in enumerate([300, 10, -20, 30, 5, 0, 8, 40, 60, 0, 12, 7, 3, 90, -11, 15, 2, 50, 80, 1, 0, 4, 70, 100]):
        registers.write(model.COEF_BASE + 32 + tap, value)
    registers.write(model.COEF_BASE + 64, 1800)
    registers.write(model.COEF_BASE + 64 + 18, -200)

    result = model.process_page(pixels, registers)
    tile_sums, levels, tags = scalar_page(pixels.tolist(), registers)
    assert len(set(result.analysis.sets.flatten().tolist())) > 1
    assert [sums.tolist() for sums in result.analysis.tile_sums] == tile_sums
    assert result.levels.tolist() == levels
    assert result.tags.tolist() == tags


# Stream

def test_flush_example_slot_starts():
    registers = model.Registers()
    registers.write(model.PAGE_LINES, 4)
    width = 7168
    last = 3 * width
    rows = page_rows(0, width, 4) + page_rows(last + 10168, width, 4, value=50)
    _, _, stream, _ = model.simulate(registers, rows)
    flush = [slot for slot in stream.slots if slot.flush and slot.page.number == 0]
    assert [slot.start - last for slot in flush] == [7168, 17336, 24504]
    assert flush[0].reference - last == 10168


def test_page_opening_in_timed_flush_is_paired():
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 300)
    registers.write(model.PAGE_LINES, 6)
    last = 5 * 300
    rows = page_rows(0, 300, 6) + page_rows(last + 300 + 126, 300, 6, value=9)
    outputs, _, stream, _ = model.simulate(registers, rows)
    assert stream.events == [(last + 426, "paired")]
    assert len(stream.pages[1].rows) == 6
    flush_starts = [output.start for output in outputs if output.page == 0 and output.row >= 3]
    assert flush_starts == [last + 300 + 20, last + 726 + 20, last + 1026 + 20]
    assert registers.status & model.STICKY_BITS == model.FLUSH_DONE


def test_narrower_page_gives_flush_conflict():
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 300)
    registers.write(model.PAGE_LINES, 6)
    rows = page_rows(0, 300, 6) + page_rows(1800, 200, 8, value=3)
    writes = [(100, model.LINE_LENGTH, 200)]
    outputs, _, stream, _ = model.simulate(registers, rows, writes)
    assert registers.status & model.FLUSH_CONFLICT
    assert (2000, "flush conflict") in stream.events
    assert stream.pages[1].width == 200
    assert [o.start - 20 for o in outputs if o.page == 0 and o.row >= 3] == [1800, 2100, 2400]


def test_wider_page_during_flush_is_cut():
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 200)
    registers.write(model.PAGE_LINES, 6)
    rows = page_rows(0, 200, 6) + page_rows(1200, 300, 6, value=3)
    writes = [(100, model.LINE_LENGTH, 300)]
    outputs, _, stream, _ = model.simulate(registers, rows, writes)
    assert stream.pages[1].width == 200
    assert registers.status & model.STICKY_BITS == model.FLUSH_DONE | model.FLUSH_CONFLICT | model.LONG_LINE
    assert {len(o.levels) for o in outputs} == {200}

    # The flush timer runs on the measured line period, not on the row length
    last = 1200 + 5 * 300
    assert [o.start - 20 - last for o in outputs if o.page == 1 and o.row >= 3] == [300, 600, 900]


def test_short_and_gap_rows():
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 64)
    registers.write(model.PAGE_LINES, 3)
    rows = [model.InputRow(0, True, list(range(40))),
            model.InputRow(40, True, [100 + x for x in range(64)]),
            model.InputRow(160, False, [50, None, 52] + [60] * 61),
            model.InputRow(240, False, [0] * 64),
            model.InputRow(800, False, [0] * 64)]
    _, _, stream, _ = model.simulate(registers, rows)
    assert stream.pages[0].rows[0] == list(range(40)) + [100 + x for x in range(24)]
    assert stream.pages[0].rows[1] == [50, 50, 52] + [60] * 61
    expected = model.FLUSH_DONE | model.SHORT_LINE | model.LONG_LINE | model.PIXEL_GAP | model.NO_PAGE
    assert registers.status & model.STICKY_BITS == expected


def one_row(start, page, psync=True, width=100):
    return model.InputRow(start, psync, [(37 * page + 5 * x) % 256 for x in range(width)])


def output_starts(outputs):
    return [(o.page, o.row, o.start) for o in outputs]


def test_short_pages_have_one_slot_a_row():
    # A page of one row has flush slot 2 alone, a page of two rows slots 1 and 2
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 100)
    registers.write(model.PAGE_LINES, 1)
    rows = [one_row(1000, 0), one_row(2000, 1, psync=True), one_row(2150, 1, psync=False)]
    writes = [(1500, model.PAGE_LINES, 2)]
    outputs, _, stream, _ = model.simulate(registers, rows, writes)
    assert [(s.start, s.flush_index, s.row) for s in stream.slots if s.flush] == \
        [(1100, 2, 0), (2300, 1, 0), (2450, 2, 1)]
    assert output_starts(outputs) == [(0, 0, 1120), (1, 0, 2320), (1, 1, 2470)]
    assert registers.status & model.STICKY_BITS == model.FLUSH_DONE


def test_queue_run_table():
    # The queue run of the testbench: A and B of one row cut by the next
    # vin_psync, D of two rows ended by PAGE_LINES, rows W apart
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 100)
    registers.write(model.PAGE_LINES, 2)
    rows = [one_row(0, 0), one_row(100, 1), one_row(200, 2), one_row(300, 2, psync=False)]
    outputs, _, stream, _ = model.simulate(registers, rows)
    assert [(s.start, s.flush, s.carries_row) for s in stream.slots] == \
        [(0, False, True), (100, True, True), (200, True, True), (300, False, True),
         (400, True, False), (500, True, False)]
    assert output_starts(outputs) == [(0, 0, 120), (1, 0, 220), (2, 0, 420), (2, 1, 520)]
    assert registers.status & model.STICKY_BITS == model.FLUSH_DONE


def test_one_row_page_behind_waiting_page():
    # Page A of five rows ends by PAGE_LINES, B of one row is cut by C. A's
    # slots 1 and 2 and B's one slot ride on C's rows 0 to 2, and C's row 3
    # starts the slot of C's output row 0.
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 100)
    registers.write(model.PAGE_LINES, 5)
    rows = page_rows(1842, 100, 5) + [one_row(2342, 1)] + page_rows(2442, 100, 8, value=9)
    writes = [(1843, model.PAGE_LINES, 16383), (2343, model.PAGE_LINES, 8)]
    outputs, _, stream, _ = model.simulate(registers, rows, writes)
    assert output_starts(outputs) == \
        [(0, y, 2162 + 100 * y) for y in range(5)] + [(1, 0, 2662)] + \
        [(2, y, 2762 + 100 * y) for y in range(8)]
    assert registers.status & model.STICKY_BITS == model.FLUSH_DONE


def test_three_slots_of_two_pages_wait():
    # Rows 408 cycles apart. B of one row takes A's slot 0 at its timer and
    # ends at once, so A's slots 1 and 2 and B's slot wait when C opens
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 400)
    registers.write(model.PAGE_LINES, 6)
    rows = [model.InputRow(1542 + 408 * y, y == 0, [(3 * x + y) % 256 for x in range(400)]) for y in range(6)]
    rows += [one_row(3990, 1, width=400)]
    rows += page_rows(4390, 400, 6, value=11)
    writes = [(1552, model.PAGE_LINES, 1), (3993, model.PAGE_LINES, 6)]
    outputs, _, stream, _ = model.simulate(registers, rows, writes)
    assert [o.start for o in outputs if o.page == 0][3:] == [4010, 4410, 4810]
    assert [o.start for o in outputs if o.page == 1] == [5210]
    assert [o.start for o in outputs if o.page == 2] == [5610, 6010, 6410, 6810, 7210, 7610]
    assert registers.status & model.STICKY_BITS == model.FLUSH_DONE


def test_timer_waits_for_the_output():
    # B's timer expires at 900 while A's wider flush slots run to 1399
    registers = model.Registers()
    registers.write(model.LINE_LENGTH, 200)
    registers.write(model.PAGE_LINES, 4)
    rows = page_rows(0, 200, 4) + [one_row(800, 1)]
    writes = [(100, model.LINE_LENGTH, 100), (100, model.PAGE_LINES, 1)]
    outputs, _, stream, _ = model.simulate(registers, rows, writes)
    assert [(s.start, s.length, s.carries_row) for s in stream.slots if s.flush] == \
        [(800, 200, True), (1000, 200, False), (1200, 200, False), (1400, 100, False)]
    assert output_starts(outputs)[-1] == (1, 0, 1420)


def test_flush_done_when_the_last_slot_ends():
    # The one flush slot of a page of one row runs from 1100 to 1199
    rows = [one_row(1000, 0)]
    for clear, expected in ((1199, model.FLUSH_DONE), (1200, 0)):
        registers = model.Registers()
        registers.write(model.LINE_LENGTH, 100)
        registers.write(model.PAGE_LINES, 1)
        model.simulate(registers, rows, [(clear, model.STATUS, model.FLUSH_DONE)])
        assert registers.status & model.FLUSH_DONE == expected


def test_short_pages_in_every_order_lose_no_row():
    # Random chains of pages of one to four rows, ended by PAGE_LINES or cut,
    # with rows back to back or after a gap. Every row of every page must
    # come out once, 20 cycles after the start of the slot that outputs it,
    # and the model's own bound of three waiting slots must hold.
    rng = np.random.default_rng(5)
    width = 100
    for trial in range(400):
        registers = model.Registers()
        registers.write(model.LINE_LENGTH, width)
        rows, writes = [], []
        cycle = 1000
        lengths = []
        for page in range(int(rng.integers(2, 7))):
            height = int(rng.integers(1, 5))
            ended = bool(rng.integers(0, 2))
            writes.append((cycle - 1, model.PAGE_LINES, height if ended else 16383))
            for y in range(height):
                rows.append(model.InputRow(cycle, y == 0, [(page + y + x) % 256 for x in range(width)]))
                cycle += width + int(rng.choice([0, 0, 0, 8, 100, 250]))
            lengths.append(height)
        writes.append((cycle - 1, model.PAGE_LINES, 1))
        rows.append(one_row(cycle, len(lengths)))
        lengths.append(1)
        registers.write(model.PAGE_LINES, writes[0][2])
        outputs, _, stream, _ = model.simulate(registers, rows, writes[1:])
        assert sorted((o.page, o.row) for o in outputs) == \
            [(page, y) for page, height in enumerate(lengths) for y in range(height)], trial
        assert registers.status & model.FLUSH_CONFLICT == 0
        starts = [s.start for s in stream.slots]
        assert all(b - a >= width for a, b in zip(starts, starts[1:]))


# Registers

def test_register_reset_and_access():
    registers = model.Registers()
    assert registers.read(model.ID) == 0xD526
    assert registers.read(model.LINE_LENGTH) == 7168
    assert registers.read(model.PAGE_LINES) == 9921
    assert registers.read(model.EDGE_LEVEL) == 16383
    assert registers.read(model.SCREEN_LEVEL) == 64
    assert registers.read(model.COEF_BASE + 32 * 3) == 1024
    registers.write(model.COEF_BASE + 32 + 5, 0x0200)
    assert registers.read(model.COEF_BASE + 32 + 5) == 0xFE00
    registers.write(model.COEF_BASE + 32 * 8, 0x0123)
    assert registers.read(model.COEF_BASE + 32 * 8) == 0
    registers.status = model.FLUSH_DONE | model.NO_PAGE
    registers.write(model.STATUS, model.NO_PAGE | model.PAGE_ACTIVE)
    assert registers.read(model.STATUS) == model.FLUSH_DONE


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            try:
                test()
                print("PASS", name)
            except Exception as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
