import sys
from collections import deque
from pathlib import Path

import numpy as np

# RECORD TYPES
EDGE = 1
MISSING = 2
EXTRA = 3
OPEN = 4
OVERRUN = 5
TABLE_FULL = 6
FILE_FULL = 7
BAND_MISMATCH = 8
FRAMING = 9
NO_BACKGROUND = 10
BAND_END = 15

RECORD_NAMES = {
    EDGE: "EDGE",
    MISSING: "MISSING",
    EXTRA: "EXTRA",
    OPEN: "OPEN",
    OVERRUN: "OVERRUN",
    TABLE_FULL: "TABLE_FULL",
    FILE_FULL: "FILE_FULL",
    BAND_MISMATCH: "BAND_MISMATCH",
    FRAMING: "FRAMING",
    NO_BACKGROUND: "NO_BACKGROUND",
    BAND_END: "BAND_END",
}

# GEOMETRY
ROWS = 256
COLUMNS = 256
BEATS_PER_ROW = 128
INNER_FIRST = 4
INNER_LAST = 251
LABELS = 64
GRID_CELLS = 4
GRID_BEATS = 8
FLUSH_ROWS = 4
BLUR_ROWS = 4                  # blurred row o leaves with input row o + 4

# REGISTERS
COMMIT_ADDRESS = 0x20
RING_WRITE = 1
BANK_REGISTERS = 32
HIGH_BYTE_MASKS = {0x12: 0x0F, 0x14: 0x0F, 0x16: 0x0F, 0x18: 0x0F, 0x1A: 0x0F, 0x1C: 0x03, 0x1E: 0x3F}
RESET_BANK = [17 * g for g in range(16)] + [0x80, 0xFF, 0x0F] + [0] * 8 + [0x00, 0x00, 0x00, 0x20, 32]

DEFAULT_EDGE_ENTRIES = 16


class ModelError(Exception):
    pass


def make_record(kind, band, payload=0):
    return (kind << 60) | ((band & 0xFF) << 52) | payload


def record_kind(record):
    return (record >> 60) & 0xF


def record_band(record):
    return (record >> 52) & 0xFF


def to_signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


class Settings:
    def __init__(self, bank):
        self.gray_table = list(bank[0:16])
        self.scale = bank[0x10]
        self.coeff = [bank[0x11 + 2 * k] | (bank[0x12 + 2 * k] << 8) for k in range(5)]
        self.ratio = bank[0x1B] | (bank[0x1C] << 8)
        self.threshold = bank[0x1D] | (bank[0x1E] << 8)
        self.match_distance = bank[0x1F]


def reset_settings():
    return Settings(RESET_BANK)


class RegisterBanks:
    def __init__(self):
        self.banks = [list(RESET_BANK), list(RESET_BANK)]
        self.committed = 0

    def ring_write(self, address, data):
        idle = 1 - self.committed
        if address < BANK_REGISTERS:
            self.banks[idle][address] = data & HIGH_BYTE_MASKS.get(address, 0xFF)
        elif address == COMMIT_ADDRESS:
            self.committed = idle

    def committed_settings(self):
        return Settings(self.banks[self.committed])


# FRONT END ARITHMETIC

def render(gray, settings):
    table = np.array(settings.gray_table, dtype=np.int64)
    entry = table[np.asarray(gray, dtype=np.int64)]
    return np.minimum(255, (entry * settings.scale + 64) >> 7)


def vertical_blur(dose, coeff):
    dose = np.asarray(dose, dtype=np.int64)
    padded = np.zeros((ROWS + 8, dose.shape[1]), dtype=np.int64)
    padded[4:4 + ROWS] = dose
    total = coeff[0] * padded[4:4 + ROWS]
    for k in range(1, 5):
        total = total + coeff[k] * (padded[4 - k:4 - k + ROWS] + padded[4 + k:4 + k + ROWS])
    return np.minimum(4095, (total + 128) >> 8)


def horizontal_blur(vertical, coeff):
    vertical = np.asarray(vertical, dtype=np.int64)
    padded = np.zeros((vertical.shape[0], COLUMNS + 8), dtype=np.int64)
    padded[:, 4:4 + COLUMNS] = vertical
    total = coeff[0] * padded[:, 4:4 + COLUMNS]
    for k in range(1, 5):
        total = total + coeff[k] * (padded[:, 4 - k:4 - k + COLUMNS] + padded[:, 4 + k:4 + k + COLUMNS])
    return np.minimum(16383, (total + 512) >> 10)


def cell_index(p):
    if p < 32:
        return 0, 0
    if p >= 224:
        return 3, 0
    return (p - 32) >> 6, (p - 32) & 63


def background_add(grid, ratio):
    grid = np.asarray(grid, dtype=np.int64).reshape(GRID_CELLS, GRID_CELLS)
    index = [cell_index(p) for p in range(ROWS)]
    cell = np.array([n for n, _ in index], dtype=np.int64)
    weight = np.array([f for _, f in index], dtype=np.int64)
    cell_next = np.minimum(cell + 1, 3)
    rows = (64 - weight)[:, None] * grid[cell] + weight[:, None] * grid[cell_next]
    full = (64 - weight)[None, :] * rows[:, cell] + weight[None, :] * rows[:, cell_next]
    return (full * ratio + (1 << 19)) >> 20


def printed_values(vertical, settings, grid):
    horizontal = horizontal_blur(vertical, settings.coeff)
    if grid is None:
        return horizontal
    return np.minimum(16383, horizontal + background_add(grid, settings.ratio))


def band_values(gray, settings, grid):
    return printed_values(vertical_blur(render(gray, settings), settings.coeff), settings, grid)


def cut_band_values(band, settings, grid):
    """Values of a cut band with the lost vertical values of its last row at 0 and at
    4095, and the pixels that reach the tracer. The model leaves the lost values open,
    so only pixels that come out the same either way are defined."""
    rows, beats = divmod(band.kept_beats, BEATS_PER_ROW)
    last_row = rows - BLUR_ROWS
    kept = np.zeros((ROWS, COLUMNS), dtype=bool)
    kept[:max(0, last_row)] = True
    if last_row >= 0:
        kept[last_row, :2 * beats] = True
    vertical = vertical_blur(render(band.gray, settings), settings.coeff)
    bounds = []
    for level in (0, 4095):
        if last_row >= 0:
            vertical[last_row, 2 * beats:] = level
        bounds.append(printed_values(vertical, settings, grid))
    return bounds, kept, last_row


def crossing_offset(first_value, second_value, threshold):
    numerator = abs(16 * (threshold - first_value))
    denominator = abs(second_value - first_value)
    return numerator // denominator


# EDGE FILE

class TargetEdge:
    def __init__(self, word, match_distance):
        self.position = word & 0xFFF
        self.first = (word >> 12) & 0xFF
        self.last = (word >> 20) & 0xFF
        self.identifier = (word >> 28) & 0xFF
        self.horizontal = (word >> 36) & 1
        self.band = (word >> 37) & 0xFF
        if self.horizontal:
            self.start = max(0, (self.position - match_distance) >> 4)
            self.end = min(255, ((self.position + match_distance) >> 4) + 1)
        else:
            self.start = self.first
            self.end = self.last
        self.worst = 0
        self.matched = False
        self.matches = []

    def key(self):
        return (self.horizontal, self.position)

    def load_row(self):
        return max(self.start, 4) - 4


class EdgeFile:
    def __init__(self, entries):
        self.slots = [None] * entries
        self.peak = 0

    def valid_count(self):
        return sum(entry is not None for entry in self.slots)

    def load(self, edge):
        # With no valid entry sorting after the edge, k is the file size, so
        # the edge takes the highest free slot.
        count = len(self.slots)
        place = count
        for index, entry in enumerate(self.slots):
            if entry is not None and entry.key() > edge.key():
                place = index
                break
        upper = next((i for i in range(place, count) if self.slots[i] is None), None)
        if upper is not None:
            for i in range(upper, place, -1):
                self.slots[i] = self.slots[i - 1]
            self.slots[place] = edge
        else:
            lower = next((i for i in range(place - 1, -1, -1) if self.slots[i] is None), None)
            if lower is None:
                return False
            for i in range(lower, place - 1):
                self.slots[i] = self.slots[i + 1]
            self.slots[place - 1] = edge
        self.peak = max(self.peak, self.valid_count())
        return True

    def retire(self, row):
        retired = []
        for index, entry in enumerate(self.slots):
            if entry is not None and (entry.end <= row or row == INNER_LAST):
                retired.append(entry)
                self.slots[index] = None
        return retired

    def eligible(self, index, row, horizontal, column):
        entry = self.slots[index]
        if entry is None or entry.horizontal != horizontal:
            return False
        if not entry.start <= row <= entry.end:
            return False
        if horizontal and not entry.first <= column <= entry.last:
            return False
        return True


class VerticalLane:
    def __init__(self, edge_file):
        self.edge_file = edge_file
        self.row = None

    def next_eligible(self, after, row):
        for index in range(after + 1, len(self.edge_file.slots)):
            if self.edge_file.eligible(index, row, 0, 0):
                return index
        return None

    def nearest(self, row, x):
        slots = self.edge_file.slots
        if row != self.row:
            self.row = row
            self.p = None
            self.q = self.next_eligible(-1, row)
        while self.q is not None and slots[self.q].position <= x:
            self.p = self.q
            self.q = self.next_eligible(self.q, row)
        return self.p, self.q


def horizontal_nearest(edge_file, row, column, y):
    slots = edge_file.slots
    split = next((i for i, entry in enumerate(slots)
                  if entry is not None and entry.horizontal and entry.position >= 16 * (row - 1)), len(slots))
    below = [i for i in range(split) if edge_file.eligible(i, row, 1, column)]
    above = [i for i in range(split, len(slots)) if edge_file.eligible(i, row, 1, column)]
    p = below[-1] if below else None
    q = above[0] if above else None
    return p, q


def choose_entry(slots, key, p, q, match_distance):
    distance_p = abs(key - slots[p].position) if p is not None else None
    distance_q = abs(key - slots[q].position) if q is not None else None
    if distance_p is None and distance_q is None:
        return None
    if distance_q is None or (distance_p is not None and distance_p <= distance_q):
        chosen, distance = p, distance_p
    else:
        chosen, distance = q, distance_q
    if distance > match_distance:
        return None
    return chosen


def update_worst(entry, epe, lane):
    entry.matched = True
    entry.matches.append((lane, epe))
    if abs(epe) > abs(entry.worst) or (abs(epe) == abs(entry.worst) and epe > entry.worst):
        entry.worst = epe


def retirement_record(entry):
    if entry.matched:
        payload = entry.identifier | ((entry.worst & 0xFFF) << 8)
        return make_record(EDGE, entry.band, payload)
    return make_record(MISSING, entry.band, entry.identifier)


# TRACER

class Tracer:
    def __init__(self, band):
        self.band = band
        self.in_use = [False] * LABELS
        self.parent = list(range(LABELS))
        self.first = [(0, 0)] * LABELS
        self.last_row = [0] * LABELS
        self.matched = [False] * LABELS
        self.boundary = [False] * LABELS
        self.merged_rows = {}
        self.table_full = False
        self.labels = np.full((ROWS, COLUMNS), -1, dtype=np.int64)

    def root(self, label):
        return self.parent[label]

    def new_label(self, row, column, records):
        if not self.table_full:
            for label in range(LABELS):
                if not self.in_use[label]:
                    self.in_use[label] = True
                    self.parent[label] = label
                    self.first[label] = (row, column)
                    self.matched[label] = False
                    self.boundary[label] = False
                    return label
            self.table_full = True
            records.append(make_record(TABLE_FULL, self.band, column | (row << 8)))
        return -1

    def merge(self, lower, higher, row):
        for label in range(LABELS):
            if self.in_use[label] and self.parent[label] == higher:
                self.parent[label] = lower
        self.matched[lower] = self.matched[lower] or self.matched[higher]
        self.boundary[lower] = self.boundary[lower] or self.boundary[higher]
        self.first[lower] = min(self.first[lower], self.first[higher])
        self.last_row[lower] = max(self.last_row[lower], self.last_row[higher])
        self.merged_rows[higher] = row

    def trace_row(self, row, foreground, records):
        labels = self.labels
        for column in np.nonzero(foreground[row])[0]:
            column = int(column)
            upper = labels[row - 1, column] if row > 0 else -1
            left = labels[row, column - 1] if column > 0 else -1
            upper_root = self.root(upper) if upper >= 0 else -1
            left_root = self.root(left) if left >= 0 else -1
            if upper_root < 0 and left_root < 0:
                label = self.new_label(row, column, records)
            elif upper_root < 0:
                label = left_root
            elif left_root < 0 or left_root == upper_root:
                label = upper_root
            else:
                label = min(upper_root, left_root)
                self.merge(label, max(upper_root, left_root), row)
            labels[row, column] = label
            if label < 0:
                continue
            self.last_row[label] = row
            if row in (INNER_FIRST, INNER_LAST) or column in (INNER_FIRST, INNER_LAST):
                self.boundary[label] = True

    def set_matched(self, label):
        self.matched[self.root(label)] = True

    def end_of_row(self, row, records):
        freed = []
        for label in range(LABELS):
            if not self.in_use[label] or self.parent[label] != label:
                continue
            if self.last_row[label] >= row - 1:
                continue
            first_row, first_column = self.first[label]
            payload = first_column | (first_row << 8)
            if self.boundary[label]:
                records.append(make_record(OPEN, self.band, payload))
            elif not self.matched[label]:
                records.append(make_record(EXTRA, self.band, payload))
            freed.append(label)
        for label, merge_row in list(self.merged_rows.items()):
            if merge_row == row - 1:
                freed.append(label)
                del self.merged_rows[label]
        for label in freed:
            self.in_use[label] = False
            self.parent[label] = label


# CROSSINGS

def row_crossings(values, foreground, row, threshold):
    crossings = []
    for column in range(INNER_FIRST, INNER_LAST):
        if foreground[row, column] == foreground[row, column + 1]:
            continue
        offset = crossing_offset(int(values[row, column]), int(values[row, column + 1]), threshold)
        pixel = column if foreground[row, column] else column + 1
        lane = column & 1
        pair = column >> 1
        crossings.append((pair, lane, 16 * column + offset, column, pixel))
    return crossings


def column_crossings(values, foreground, row, threshold):
    crossings = []
    if row <= INNER_FIRST:
        return crossings
    for column in range(INNER_FIRST, INNER_LAST + 1):
        if foreground[row - 1, column] == foreground[row, column]:
            continue
        offset = crossing_offset(int(values[row - 1, column]), int(values[row, column]), threshold)
        pixel_row = row - 1 if foreground[row - 1, column] else row
        lane = 2 + (column & 1)
        pair = column >> 1
        crossings.append((pair, lane, 16 * (row - 1) + offset, column, pixel_row))
    return crossings


# STREAM PARSING

class Band:
    def __init__(self, number, start_beat, bank):
        self.number = number
        self.start_beat = start_beat
        self.bank = bank
        self.gray = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        self.rows_received = 0
        self.rows_after = 0
        self.framing = None
        self.lost = False
        self.kept_beats = ROWS * BEATS_PER_ROW

    def complete(self):
        return self.rows_received == ROWS and self.rows_after >= FLUSH_ROWS and not self.lost


def parse_gray(beats):
    """Split one segment's gray beats (tuser, tlast, tdata) into bands."""
    bands = []
    current = None
    awaiting = None
    started = False
    flush_beats = 0
    row = 0
    beat = 0
    for index, (user, last, data) in enumerate(beats):
        first_mark = user & 1
        if (user >> 1) & 1:
            if current is not None and current.rows_received < ROWS:
                raise ModelError("flush row inside band %d at beat %d" % (current.number, index))
            flush_beats += 1
            if awaiting is not None and flush_beats % BEATS_PER_ROW == 0:
                awaiting.rows_after += 1
            continue
        if not started and not first_mark:
            continue
        in_band = current is not None and current.rows_received < ROWS
        if first_mark or not in_band:
            if 0 < flush_beats < FLUSH_ROWS * BEATS_PER_ROW:
                raise ModelError("band at beat %d follows fewer than four flush rows" % index)
            if flush_beats and not first_mark:
                raise ModelError("band at beat %d after flush rows has no first-beat mark" % index)
            if in_band:
                # a first-beat mark inside a band starts a new band at once
                if current.framing is None:
                    current.framing = (row, beat)
                current.lost = True
                current.kept_beats = row * BEATS_PER_ROW + beat
            number = (current.number + 1) & 0xFF if current is not None else 0
            current = Band(number, index, None)
            if not first_mark:
                current.framing = (0, 0)
            bands.append(current)
            started = True
            flush_beats = 0
            row = 0
            beat = 0
        if last != (beat == BEATS_PER_ROW - 1) and current.framing is None:
            current.framing = (row, beat)
        current.gray[row, 2 * beat] = data & 0xF
        current.gray[row, 2 * beat + 1] = (data >> 4) & 0xF
        beat += 1
        if beat == BEATS_PER_ROW:
            beat = 0
            row += 1
            current.rows_received = row

            # The last complete band takes its last blurred rows from whatever rows
            # follow it, so the rows of a band cut early count as well.
            if awaiting is not None:
                awaiting.rows_after += 1
            if row == ROWS:
                awaiting = current
    return bands


def parse_grids(beats):
    # A grid that ends early leaves the rest of its buffer as it was, which the
    # model does not know, so those cells are None.
    grids = []
    words = []
    start = 0
    for index, (last, data) in enumerate(beats):
        if not words:
            start = index
        words.append(data)
        if len(words) == GRID_BEATS and last != 1:
            raise ModelError("grid at beat %d has no tlast on its eighth beat" % start)
        if last == 1:
            cells = []
            for word in words:
                cells.extend([word & 0xFFF, (word >> 12) & 0xFFF])
            cells.extend([None] * (2 * GRID_BEATS - len(cells)))
            grids.append(((words[0] >> 24) & 0xFF, cells))
            words = []
    if words:
        raise ModelError("background stream ends inside a grid")
    return grids


# SEGMENT

class SegmentResult:
    def __init__(self):
        self.records = []
        self.bands = []
        self.incomplete_bands = []
        self.lost_bands = []
        self.peak_entries = 0


def land_bank(frames, banks, before_beat):
    while frames and (frames[0][0] < before_beat or frames[0][0] == 0):
        _, operation, hop, address, data = frames.popleft()
        if hop == 0 and operation == RING_WRITE:
            banks.ring_write(address, data)


def run_segment(gray_beats, background_beats, edge_words, ring_frames, edge_entries=DEFAULT_EDGE_ENTRIES,
                edge_holds=None, start_overruns=()):
    """Records of one segment, from reset, in the order the block would write them. The bands
    numbered in start_overruns overrun at their first FIFO word."""
    result = SegmentResult()
    records = result.records
    bands = parse_gray(gray_beats)
    result.bands = bands

    banks = RegisterBanks()
    frames = deque(sorted(ring_frames, key=lambda frame: frame[0]))
    for band in bands:
        land_bank(frames, banks, band.start_beat)
        band.bank = banks.committed_settings()
        if band.framing is not None:
            row, beat = band.framing
            records.append(make_record(FRAMING, band.number, row | (beat << 8)))

    grids = deque(parse_grids(background_beats))
    buffered = {}
    expected_grid = 0

    def read_grids():
        nonlocal expected_grid
        while len(buffered) < 2 and grids:
            number, cells = grids.popleft()
            if number == expected_grid:
                buffered[number] = cells
                expected_grid = (expected_grid + 1) & 0xFF
            else:
                records.append(make_record(BAND_MISMATCH, expected_grid, number))

    # A held edge and every edge after it reach the queue once the gray stream
    # has sent the held number of beats. The lanes finish row r of a band by the
    # end of its input row r + 4.
    arrivals = deque()
    hold = 0
    for index, word in enumerate(edge_words):
        hold = max(hold, (edge_holds or {}).get(index, 0))
        arrivals.append((hold, word))
    queue = deque()

    def arrive(beat):
        while arrivals and arrivals[0][0] <= beat:
            queue.append(arrivals.popleft()[1])

    current_band = 0
    edge_file = EdgeFile(edge_entries)

    def drop_stale_heads():
        while queue and ((queue[0] >> 37) & 0xFF) not in (current_band, (current_band + 1) & 0xFF):
            received = (queue.popleft() >> 37) & 0xFF
            records.append(make_record(BAND_MISMATCH, current_band, received | (1 << 8)))

    arrive(0)
    drop_stale_heads()
    read_grids()
    previous = None
    for band in bands:
        if previous is not None:
            buffered.pop(previous.number, None)
        read_grids()
        previous = band
        grid = buffered.get(band.number)
        if grid is None:
            records.append(make_record(NO_BACKGROUND, band.number, 0))
            if expected_grid == band.number:
                expected_grid = (expected_grid + 1) & 0xFF
        if band.number in start_overruns:
            # The reader skips the band from its row 0, so none of its edges loads, and they are
            # dropped once the back end has moved on.
            current_band = band.number
            arrive(band.start_beat + BLUR_ROWS * BEATS_PER_ROW)
            drop_stale_heads()
            records.append(make_record(BAND_END, band.number, 0))
            continue
        if band.lost:
            result.lost_bands.append(band.number)
            if any(((word >> 37) & 0xFF) == band.number for word in edge_words):
                raise ModelError("band %d is cut and has target edges, which the model does not cover"
                                 % band.number)
        elif not band.complete():
            result.incomplete_bands.append(band.number)
            continue
        if grid is not None and None in grid:
            raise ModelError("band %d reads a grid that ended before its eighth beat" % band.number)
        current_band = band.number
        arrive(band.start_beat + BLUR_ROWS * BEATS_PER_ROW)
        drop_stale_heads()
        run_band(band, grid, queue, edge_file, records, result, drop_stale_heads, arrive)
    if previous is not None:
        buffered.pop(previous.number, None)
    read_grids()
    result.peak_entries = max(result.peak_entries, edge_file.peak)
    return result


def window_foreground(values, threshold, kept):
    foreground = np.zeros((ROWS, COLUMNS), dtype=bool)
    inner = slice(INNER_FIRST, INNER_LAST + 1)
    foreground[inner, inner] = (values[inner, inner] >= threshold) & kept[inner, inner]
    return foreground


def kept_crossings(values, foreground, row, threshold, kept):
    # A crossing needs both of its pixels, and the second one comes later in raster order.
    crossings = [(crossing, crossing[3] + 1) for crossing in row_crossings(values, foreground, row, threshold)]
    crossings += [(crossing, crossing[3]) for crossing in column_crossings(values, foreground, row, threshold)]
    return [crossing for crossing, column in crossings if kept[row, column]]


def run_band(band, grid, queue, edge_file, records, result, drop_stale_heads, arrive):
    settings = band.bank
    threshold = settings.threshold
    distance = settings.match_distance

    # A cut band sends the pixels that arrived before the cut, and the lost rest lies
    # outside the inner window. Edges reach the queue during a cut band only up to the
    # next band's first blurred row.
    arrival_limit = None
    if band.lost:
        bounds, kept, last_row = cut_band_values(band, settings, grid)
        values = bounds[0]
        foreground = window_foreground(values, threshold, kept)
        bright = window_foreground(bounds[1], threshold, kept)
        if last_row >= 0 and (not np.array_equal(foreground, bright)
                              or kept_crossings(values, foreground, last_row, threshold, kept)
                              != kept_crossings(bounds[1], bright, last_row, threshold, kept)):
            raise ModelError("band %d: pixels before the cut depend on the lost rest" % band.number)
        arrival_limit = band.start_beat + band.kept_beats + BLUR_ROWS * BEATS_PER_ROW
    else:
        values = band_values(band.gray, settings, grid)
        kept = np.ones((ROWS, COLUMNS), dtype=bool)
        foreground = window_foreground(values, threshold, kept)

    tracer = Tracer(band.number)
    vertical_lanes = [VerticalLane(edge_file), VerticalLane(edge_file)]
    for row in range(ROWS):
        tracer.trace_row(row, foreground, records)

        crossings = []
        if INNER_FIRST <= row <= INNER_LAST:
            for pair, lane, position, column, pixel in kept_crossings(values, foreground, row, threshold, kept):
                if lane < 2:
                    label = tracer.labels[row, pixel]
                else:
                    label = tracer.labels[pixel, column]
                crossings.append((pair, lane, position, column, label))
        # Lanes see a row in pair order, lane 0 before 1 and 2 before 3. A
        # label is resolved to its root while its row is still in the lanes.
        crossings.sort(key=lambda crossing: (crossing[0], crossing[1]))
        for pair, lane, position, column, label in crossings:
            if lane < 2:
                p, q = vertical_lanes[lane].nearest(row, position)
            else:
                p, q = horizontal_nearest(edge_file, row, column, position)
            chosen = choose_entry(edge_file.slots, position, p, q, distance)
            if chosen is None:
                continue
            entry = edge_file.slots[chosen]
            update_worst(entry, position - entry.position, lane)
            if label >= 0:
                tracer.set_matched(label)

        # retire first, then load
        beat = band.start_beat + (row + BLUR_ROWS + 1) * BEATS_PER_ROW
        arrive(beat if arrival_limit is None else min(beat, arrival_limit))
        for entry in edge_file.retire(row):
            records.append(retirement_record(entry))
        drop_stale_heads()
        while queue:
            edge = TargetEdge(queue[0], distance)
            if edge.band != band.number or edge.load_row() > row:
                break
            queue.popleft()
            if not edge_file.load(edge):
                records.append(make_record(FILE_FULL, edge.band, edge.identifier))
            drop_stale_heads()

        tracer.end_of_row(row, records)
    records.append(make_record(BAND_END, band.number, 0))


# CASE FILES

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        words.append(int(line, 16))
    return words


def split_segments(words, width):
    segments = [[]]
    for word in words:
        kind = word >> (width - 4)
        if kind == 2:
            break
        if kind == 1:
            segments.append([])
        else:
            segments[-1].append(word)
    return segments


def case_streams(folder):
    folder = Path(folder)
    gray = split_segments(read_hex(folder / "gray.hex"), 16)
    background = split_segments(read_hex(folder / "background.hex"), 40)
    edges = split_segments(read_hex(folder / "edges.hex"), 72)
    ring = split_segments(read_hex(folder / "ring.hex"), 48)
    if not len(gray) == len(background) == len(edges) == len(ring):
        raise ModelError("streams of %s have different segment counts" % folder)
    segments = []
    for k in range(len(gray)):
        gray_beats = [((w >> 9) & 3, (w >> 8) & 1, w & 0xFF) for w in gray[k] if w >> 12 != 3]
        background_beats = [((w >> 32) & 1, w & 0xFFFFFFFF) for w in background[k] if w >> 36 != 3]
        edge_words = []
        edge_holds = {}
        for w in edges[k]:
            if w >> 68 == 3:
                edge_holds[len(edge_words)] = w & 0xFFFFF
            else:
                edge_words.append(w & ((1 << 64) - 1))
        ring_frames = [((w >> 24) & 0xFFFFF, (w >> 22) & 3, (w >> 16) & 0x3F, (w >> 8) & 0xFF, w & 0xFF)
                       for w in ring[k]]
        segments.append((gray_beats, background_beats, edge_words, ring_frames, edge_holds))
    return segments


def expected_segments(folder):
    def segment():
        return {"compared": True, "skipped_bands": set(), "start_overruns": set(), "cut_bands": set(),
                "records": []}

    # Kinds 7 and 8 direct the bench's register checks and result sink.
    segments = [segment()]
    for word in read_hex(Path(folder) / "expected.hex"):
        kind = word >> 64
        if kind == 2:
            break
        if kind == 1:
            segments.append(segment())
        elif kind == 4:
            segments[-1]["compared"] = False
        elif kind == 5:
            segments[-1]["skipped_bands"].add(word & 0xFF)
            if (word >> 8) & 1:
                segments[-1]["start_overruns"].add(word & 0xFF)
        elif kind == 6:
            segments[-1]["cut_bands"].add(word & 0xFF)
        elif kind == 0:
            segments[-1]["records"].append(word & ((1 << 64) - 1))
    return segments


def compared_records(records, skipped, cut):
    """Records that the bench compares: none of a skipped band, and of a cut one all but
    NO_BACKGROUND, since the model does not time a grid against the cut."""
    return [r for r in records if record_band(r) not in skipped
            and (record_band(r) not in cut or record_kind(r) != NO_BACKGROUND)]


def check_case(folder, edge_entries=DEFAULT_EDGE_ENTRIES):
    """Recompute a case's records from its stimulus files and compare them with expected.hex."""
    expected = expected_segments(folder)
    streams = case_streams(folder)
    if len(expected) != len(streams):
        return ["segment count differs"]
    problems = []
    for k, (stream, wanted) in enumerate(zip(streams, expected)):
        if not wanted["compared"]:
            continue
        gray, background, edges, ring, holds = stream
        result = run_segment(gray, background, edges, ring, edge_entries, holds, wanted["start_overruns"])
        model = sorted(compared_records(result.records, wanted["skipped_bands"], wanted["cut_bands"]))
        if model != sorted(wanted["records"]):
            problems.append("segment %d: %d model records, %d expected" % (k, len(model), len(wanted["records"])))
    return problems


if __name__ == "__main__":
    entries = DEFAULT_EDGE_ENTRIES
    arguments = sys.argv[1:]
    if arguments[:1] == ["--edge-entries"]:
        entries = int(arguments[1])
        arguments = arguments[2:]
    failed = False
    for case in arguments:
        problems = check_case(case, entries)
        print("%s %s" % ("PASS" if not problems else "FAIL", case))
        for problem in problems:
            print("  " + problem)
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)
