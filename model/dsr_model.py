"""Bit-exact reference model of the Cashewen-DSR video path and registers."""

import copy
from dataclasses import dataclass, field

import numpy as np

KERNEL_SETS = 6
LATENCY = 20
TILE = 16
TAPS = 25

# Register addresses
COEF_BASE = 0x000
CLASS_MAP_BASE = 0x140
CONTROL = 0x150
DEFAULT_SET = 0x151
EDGE_LEVEL = 0x152
EDGE_GAIN = 0x153
LINE_LENGTH = 0x154
PAGE_LINES = 0x155
SCREEN_LEVEL = 0x156
STATUS = 0x158
IRQ_MASK = 0x159
BIST_RESULT = 0x15A
ID = 0x15B

# STATUS bits
PAGE_ACTIVE = 1 << 0
BIST_BUSY = 1 << 1
FLUSH_DONE = 1 << 2
BIST_DONE = 1 << 3
LONG_LINE = 1 << 4
SHORT_LINE = 1 << 5
PIXEL_GAP = 1 << 6
NO_PAGE = 1 << 7
FLUSH_CONFLICT = 1 << 8
COEF_IN_PAGE = 1 << 9
STICKY_BITS = 0x3FC

# Registers that the pixel path reads while a page is open
PIXEL_PATH_REGISTERS = {DEFAULT_SET, EDGE_LEVEL, EDGE_GAIN, SCREEN_LEVEL}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Registers:
    def __init__(self):
        self.coef = [[1024] + [0] * (TAPS - 1) for _ in range(KERNEL_SETS)]
        self.class_map = [0] * 16
        self.control = 0
        self.default_set = 0
        self.edge_level = 16383
        self.edge_gain = 0
        self.line_length = 7168
        self.page_lines = 9921
        self.screen_level = 64
        self.status = 0
        self.irq_mask = 0
        self.bist_result = 0

    def write(self, address, data, page_active=False):
        data &= 0xFFFF
        if address < CLASS_MAP_BASE:
            kernel_set, tap = address >> 5, address & 31
            if kernel_set < KERNEL_SETS and tap < TAPS:
                self.coef[kernel_set][tap] = to_signed(data, 12 if tap == 0 else 10)
            if page_active:
                self.status |= COEF_IN_PAGE
        elif address < CLASS_MAP_BASE + 16:
            self.class_map[address - CLASS_MAP_BASE] = data & 0xF
        elif address == CONTROL:
            self.control = data & 1
        elif address == DEFAULT_SET:
            self.default_set = data & 0xF
        elif address == EDGE_LEVEL:
            self.edge_level = data & 0x3FFF
        elif address == EDGE_GAIN:
            self.edge_gain = data & 0xFF
        elif address == LINE_LENGTH:
            self.line_length = data & 0x1FFF
        elif address == PAGE_LINES:
            self.page_lines = data & 0x3FFF
        elif address == SCREEN_LEVEL:
            self.screen_level = data & 0x7FFF
        elif address == STATUS:
            self.status &= ~(data & STICKY_BITS)
        elif address == IRQ_MASK:
            self.irq_mask = data & 0x3FF

    def read(self, address):
        if address < CLASS_MAP_BASE:
            kernel_set, tap = address >> 5, address & 31
            if kernel_set < KERNEL_SETS and tap < TAPS:
                return self.coef[kernel_set][tap] & 0xFFFF
            return 0
        if address < CLASS_MAP_BASE + 16:
            return self.class_map[address - CLASS_MAP_BASE]
        values = {
            CONTROL: self.control,
            DEFAULT_SET: self.default_set,
            EDGE_LEVEL: self.edge_level,
            EDGE_GAIN: self.edge_gain,
            LINE_LENGTH: self.line_length,
            PAGE_LINES: self.page_lines,
            SCREEN_LEVEL: self.screen_level,
            STATUS: self.status,
            IRQ_MASK: self.irq_mask,
            BIST_RESULT: self.bist_result,
            ID: (0xD52 << 4) | KERNEL_SETS,
        }
        return values.get(address, 0)

    def irq(self):
        return bool(self.status & self.irq_mask)

    def kernel(self, kernel_set):
        if kernel_set >= KERNEL_SETS:
            return [0] * TAPS
        return list(self.coef[kernel_set])

    def snapshot(self):
        """Copy of the settings that one page's pixel path uses."""
        return copy.deepcopy(self)


# Window

def pad_page(pixels):
    """Page padded by three pixels on every side with its nearest real pixel."""
    return np.pad(np.asarray(pixels, dtype=np.int64), 3, mode="edge")


def window(padded, dx, dy):
    """w(dx, dy) for every output pixel of the page at once."""
    height, width = padded.shape[0] - 6, padded.shape[1] - 6
    return padded[3 + dy:3 + dy + height, 3 + dx:3 + dx + width]


def position(n):
    return n % 7 - 3, n // 7 - 3


# Descreen filter

def round_half_even(total):
    """total / 1024 rounded to nearest, ties to even."""
    quotient = total >> 10
    remainder = total & 1023
    up = (remainder > 512) | ((remainder == 512) & ((quotient & 1) == 1))
    return quotient + up


def filter_sum(padded, kernel):
    total = kernel[0] * window(padded, 0, 0)
    for k in range(1, TAPS):
        if kernel[k]:
            n = k - 1
            total = total + kernel[k] * (window(padded, *position(n)) + window(padded, *position(48 - n)))
    return total


def filter_pixels(padded, kernel):
    return np.clip(round_half_even(filter_sum(padded, kernel)), 0, 255)


# Screen analyzer

DIRECTIONS = [(1, 0), (1, -1), (0, 1), (1, 1)]


def window_mean(padded):
    s49 = sum(window(padded, *position(n)) for n in range(49))
    return (s49 * 1337 + 32768) >> 16


def products(padded):
    """The twelve products q[i], i = 3 a + L - 1, as an array (12, H, W)."""
    mean = window_mean(padded)
    center = window(padded, 0, 0) - mean
    result = []
    for step_x, step_y in DIRECTIONS:
        for lag in (1, 2, 3):
            result.append(center * (window(padded, step_x * lag, step_y * lag) - mean))
    return np.array(result)


def row_partial_sums(q):
    """P[i] per output row and tile column, shape (12, H, tiles)."""
    width = q.shape[2]
    return np.add.reduceat(q, np.arange(0, width, TILE), axis=2)


def scale(partial):
    return np.sign(partial) * ((np.abs(partial) + 256) >> 9)


def classify(sums, screen_level):
    """Tile class from the twelve tile sums of one tile."""
    best = int(np.argmax(sums))
    if sums[best] < screen_level:
        return 0
    direction, lag = best // 3, best % 3 + 1
    return 4 * lag + direction


@dataclass
class Analysis:
    tile_sums: list      # per complete tile row, array (12, tiles) at its last row
    classes: list        # per complete tile row, class of each tile
    sets: np.ndarray     # (tile rows, tiles) kernel set used by each tile


def analyze(padded, registers):
    height, width = padded.shape[0] - 6, padded.shape[1] - 6
    tiles = (width + TILE - 1) // TILE
    units = scale(row_partial_sums(products(padded)))

    tile_sums, classes = [], []
    sums = np.zeros((12, tiles), dtype=np.int64)
    for y in range(height):
        if y % TILE == 0:
            sums[:] = 0
        sums = np.clip(sums + units[:, y, :], -32768, 32767)
        if y % TILE == TILE - 1:
            tile_sums.append(sums.copy())
            classes.append([classify(sums[:, t], registers.screen_level) for t in range(tiles)])

    tile_rows = (height + TILE - 1) // TILE
    sets = np.zeros((tile_rows, tiles), dtype=np.int64)
    sets[0, :] = registers.default_set
    for r in range(1, tile_rows):
        sets[r, :] = [registers.class_map[c] for c in classes[r - 1]]
    return Analysis(tile_sums, classes, sets)


# Edge map

def gradient(padded):
    height, width = padded.shape[0] - 6, padded.shape[1] - 6
    columns = sum(padded[3 + dy:3 + dy + height, :] for dy in range(-3, 4))
    rows = sum(padded[:, 3 + dx:3 + dx + width] for dx in range(-3, 4))
    gx = sum(columns[:, 3 + dx:3 + dx + width] for dx in (1, 2, 3)) \
        - sum(columns[:, 3 + dx:3 + dx + width] for dx in (-3, -2, -1))
    gy = sum(rows[3 + dy:3 + dy + height, :] for dy in (1, 2, 3)) \
        - sum(rows[3 + dy:3 + dy + height, :] for dy in (-3, -2, -1))
    return np.abs(gx) + np.abs(gy)


def edge_map(g, registers):
    tags = g >= registers.edge_level
    offsets = np.minimum(127, (g * registers.edge_gain) >> 8)
    return tags, offsets


# Rescreen

def diffuse(filtered, offsets):
    """Error diffusion of a page, rows in order, giving levels 0 to 3."""
    height, width = filtered.shape
    levels = np.zeros((height, width), dtype=np.int64)
    above = [0] * (width + 2)
    for y in range(height):
        f_row = filtered[y].tolist()
        o_row = offsets[y].tolist()
        current = [0] * (width + 2)
        left = 0
        for x in range(width):
            f = f_row[x]
            carry = 3 * above[x + 2] + 5 * above[x + 1] + above[x]
            v = f + ((7 * left + carry + 8) >> 4)
            shift = -o_row[x] if f >= 128 else o_row[x]
            if v >= 213 + shift:
                level = 3
            elif v >= 128 + shift:
                level = 2
            elif v >= 43 + shift:
                level = 1
            else:
                level = 0
            left = min(511, max(-512, v - 85 * level))
            current[x + 1] = left
            levels[y, x] = level
        above = current
    return levels


# Whole page

@dataclass
class PageResult:
    filtered: np.ndarray
    levels: np.ndarray
    tags: np.ndarray
    gradient: np.ndarray
    analysis: Analysis


def process_page(pixels, registers):
    """Output of every row of a complete page (H x W input pixels)."""
    padded = pad_page(pixels)
    height, width = padded.shape[0] - 6, padded.shape[1] - 6
    analysis = analyze(padded, registers)

    set_of_pixel = np.repeat(np.repeat(analysis.sets, TILE, axis=0), TILE, axis=1)[:height, :width]
    filtered = np.zeros((height, width), dtype=np.int64)
    for kernel_set in np.unique(set_of_pixel):
        selected = set_of_pixel == kernel_set
        filtered[selected] = filter_pixels(padded, registers.kernel(int(kernel_set)))[selected]

    g = gradient(padded)
    tags, offsets = edge_map(g, registers)
    levels = diffuse(filtered, offsets)
    return PageResult(filtered, levels, tags.astype(np.int64), g, analysis)


def photo(x, y, page):
    """Halftoned test photo, the same integer function as in the testbench."""
    tone = 40 + ((x // 4 + y // 3 + 17 * page) % 176)
    cx = (x % 8) - 4
    cy = (y % 8) - 4
    threshold = 8 * (cx * cx + cy * cy)
    if tone > threshold:
        return 224 - ((7 * x + 3 * y) % 16)
    return 24 + ((5 * x + 11 * y) % 16)


def photo_rows(width, height, page):
    return [[photo(x, y, page) for x in range(width)] for y in range(height)]


# Video stream

@dataclass
class InputRow:
    start: int
    psync: bool
    entries: list        # pixel value, or None for a cycle with vin_valid low


@dataclass
class OutputRow:
    start: int           # cycle of the first pixel at vout_pix
    page: int
    row: int
    levels: list = None
    tags: list = None

    def hex(self):
        return "".join("%x" % (4 * t + p) for p, t in zip(self.levels, self.tags))


@dataclass
class Page:
    number: int
    width: int
    page_lines: int
    settings: Registers
    starts: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    period: int = 0
    next_flush: int = 3          # flush slot k that starts next, 3 once all have started
    last_reference: int = 0      # reference cycle of the page's latest flush slot


@dataclass
class Slot:
    start: int
    length: int
    reference: int
    carries_row: bool
    flush: bool
    page: Page = None
    row: int = None      # output row index, None or negative for no output
    flush_index: int = None

    def active(self, cycle):
        return self.start <= cycle < self.start + self.length


MAX_WAITING_SLOTS = 3


class Stream:
    """Row, page and line slot rules of the video input and output."""

    def __init__(self, registers):
        self.registers = registers
        self.pages = []
        self.page = None             # open page
        self.slots = []
        self.flush_queue = []        # ended pages, oldest first, with flush slots still waiting
        self.flush_done = []         # last cycles of the pages' last flush slots
        self.most_waiting = (0, 0)   # most flush slots and pages that waited at once
        self.events = []

    def set_status(self, bit):
        self.registers.status |= bit

    def page_active(self, cycle):
        slot = self.last_slot()
        flushing = slot is not None and slot.flush and slot.active(cycle)
        return self.page is not None or bool(self.flush_queue) or flushing

    def last_slot(self):
        return self.slots[-1] if self.slots else None

    def output_idle(self, cycle):
        slot = self.last_slot()
        return slot is None or not slot.active(cycle)

    def output_free(self):
        slot = self.last_slot()
        return 0 if slot is None else slot.start + slot.length

    def waiting_slots(self):
        return sum(3 - page.next_flush for page in self.flush_queue)

    def check_queue(self):
        self.most_waiting = max(self.most_waiting, (self.waiting_slots(), len(self.flush_queue)))
        if self.waiting_slots() > MAX_WAITING_SLOTS or len(self.flush_queue) > MAX_WAITING_SLOTS:
            raise AssertionError("%d flush slots of %d pages wait"
                                 % (self.waiting_slots(), len(self.flush_queue)))

    def apply_flush_done(self, before):
        """FLUSH_DONE of every last flush slot whose last cycle is before cycle before."""
        if any(last < before for last in self.flush_done):
            self.set_status(FLUSH_DONE)
        self.flush_done = [last for last in self.flush_done if last >= before]

    # A timer that expires while the output is busy starts its slot at the
    # first idle cycle, and only the oldest waiting slot has a timer.
    def next_timed_start(self):
        page = self.flush_queue[0]
        return max(page.last_reference + page.period, self.output_free())

    def start_slot(self, start, length, reference, carries_row, flush, page, row, flush_index=None):
        slot = Slot(start, length, reference, carries_row, flush, page, row, flush_index)
        self.slots.append(slot)
        return slot

    def start_flush_slot(self, start, reference, carries_row):
        page = self.flush_queue[0]
        k = page.next_flush
        page.next_flush += 1
        page.last_reference = reference
        if page.next_flush == 3:
            self.flush_queue.pop(0)
            self.flush_done.append(start + page.width - 1)
        return self.start_slot(start, page.width, reference, carries_row, True,
                               page, len(page.rows) - 3 + k, k)

    def run_timers(self, until):
        """Start every timed flush slot that starts before cycle until."""
        while self.flush_queue:
            start = self.next_timed_start()
            if start >= until:
                return
            self.start_flush_slot(start, start, False)

    def end_page(self):
        page = self.page
        if len(page.starts) > 1:
            page.period = page.starts[-1] - page.starts[-2]
        else:
            page.period = page.width
        page.next_flush = max(0, 3 - len(page.starts))
        page.last_reference = page.starts[-1]
        self.flush_queue.append(page)
        self.page = None
        self.check_queue()

    def row_start(self, cycle, psync):
        """Decide what a row starting at cycle does. Returns (length, page or None)."""
        self.run_timers(cycle)
        slot = self.last_slot()

        if self.page is None and not psync:
            self.set_status(NO_PAGE)
            self.events.append((cycle, "no page"))
            return self.ignored_row_length(), None
        if slot is not None and slot.flush and slot.carries_row and slot.active(cycle):
            self.set_status(FLUSH_CONFLICT)
            self.events.append((cycle, "flush conflict"))
            return self.page.width if self.page else self.ignored_row_length(), None

        # A cut page queues its flush slots before this row carries the oldest
        if psync:
            if self.page is not None:
                self.end_page()
            width = self.registers.line_length
            if not 64 <= width <= 7168 or self.registers.page_lines == 0:
                raise ValueError("LINE_LENGTH or PAGE_LINES out of range at cycle %d" % cycle)
            if self.flush_queue:
                previous_width = self.flush_queue[-1].width
                if width > previous_width:
                    width = previous_width
                    self.set_status(FLUSH_CONFLICT)
                    self.events.append((cycle, "width cut"))
            self.page = Page(len(self.pages), width, self.registers.page_lines,
                             self.registers.snapshot())
            self.pages.append(self.page)

        page = self.page
        page.starts.append(cycle)
        y = len(page.starts) - 1

        if slot is not None and slot.flush and not slot.carries_row and slot.active(cycle):
            slot.carries_row = True
            slot.reference = cycle
            slot.page.last_reference = cycle
            self.events.append((cycle, "paired"))
        elif self.flush_queue:
            if not self.output_idle(cycle):
                raise AssertionError("row start while a slot without flush is active")
            self.start_flush_slot(cycle, cycle, True)
        else:
            if not self.output_idle(cycle):
                raise AssertionError("row start while the output is busy")
            self.start_slot(cycle, page.width, cycle, True, False, page, y - 3)

        if len(page.starts) == page.page_lines:
            self.end_page()
        return page.width, page

    def ignored_row_length(self):
        if self.pages:
            return self.pages[-1].width
        return self.registers.line_length


def simulate(registers, rows, writes=()):
    """Run input rows through the stream rules.

    rows are InputRow, writes are (cycle, address, data) landing at that
    cycle. Returns the output rows in order, the end cycle and the stream.
    """
    valid = {}
    for row in rows:
        for offset, pixel in enumerate(row.entries):
            if pixel is None:
                continue
            cycle = row.start + offset
            if cycle in valid:
                raise ValueError("input rows overlap at cycle %d" % cycle)
            valid[cycle] = (pixel, offset == 0, row.psync and offset == 0)
        if row.entries[0] is None:
            raise ValueError("row at cycle %d starts without a pixel" % row.start)

    stream = Stream(registers)
    pending_writes = sorted(writes)

    def land_writes(before):
        while pending_writes and pending_writes[0][0] < before:
            cycle, address, data = pending_writes.pop(0)
            stream.run_timers(cycle)
            stream.apply_flush_done(cycle)
            if address in PIXEL_PATH_REGISTERS or CLASS_MAP_BASE <= address < CLASS_MAP_BASE + 16:
                if stream.page_active(cycle):
                    raise ValueError("the outcome of a write at 0x%03x during a page is free" % address)
            if address < CLASS_MAP_BASE and stream.page_active(cycle):
                raise ValueError("the outcome of a COEF write during a page is free")
            registers.write(address, data, stream.page_active(cycle))

    cycles = sorted(valid)
    index = 0
    while index < len(cycles):
        cycle = cycles[index]
        pixel, lsync, psync = valid[cycle]
        if not lsync:
            registers.status |= LONG_LINE
            index += 1
            continue

        land_writes(cycle)
        length, page = stream.row_start(cycle, psync)
        taken = []
        for column in range(length):
            entry = valid.get(cycle + column)
            if entry is None:
                registers.status |= PIXEL_GAP
                taken.append(taken[-1])
            else:
                if column > 0 and entry[1]:
                    registers.status |= SHORT_LINE
                taken.append(entry[0])
        if page is not None:
            page.rows.append(taken)
        while index < len(cycles) and cycles[index] < cycle + length:
            index += 1

    land_writes(float("inf"))
    stream.run_timers(float("inf"))
    stream.apply_flush_done(float("inf"))

    results = {}
    for page in stream.pages:
        results[page.number] = process_page(np.array(page.rows), page.settings)

    outputs = []
    for slot in stream.slots:
        if slot.row is None or slot.row < 0:
            continue
        result = results[slot.page.number]
        outputs.append(OutputRow(slot.start + LATENCY, slot.page.number, slot.row,
                                 result.levels[slot.row].tolist(), result.tags[slot.row].tolist()))

    last_slot_end = max((s.start + s.length for s in stream.slots), default=0)
    last_output_end = max((o.start + len(o.levels) for o in outputs), default=0)
    last_input = max(cycles, default=0)
    end = max(last_slot_end + LATENCY, last_output_end, last_input + 1)
    return outputs, end, stream, results
