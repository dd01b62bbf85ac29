#!/usr/bin/env python3

import argparse
import random
from pathlib import Path

ROWS = 256
BEATS = 128
INNER_FIRST = 4
INNER_LAST = 251
EDGE = 1
MISSING = 2
FILE_FULL = 7
BAND_MISMATCH = 8


def record(kind, band, payload):
    return (kind << 60) | ((band & 0xFF) << 52) | payload


def edge_word(position, first, last, identifier, horizontal, band):
    return (position | (first << 12) | (last << 20) | (identifier << 28)
            | (horizontal << 36) | ((band & 0xFF) << 37))


class Edge:
    def __init__(self, word, distance):
        self.position = word & 0xFFF
        self.first = (word >> 12) & 0xFF
        self.last = (word >> 20) & 0xFF
        self.identifier = (word >> 28) & 0xFF
        self.horizontal = (word >> 36) & 1
        self.band = (word >> 37) & 0xFF
        if self.horizontal:
            self.start = max(0, (self.position - distance) >> 4)
            self.end = min(255, ((self.position + distance) >> 4) + 1)
        else:
            self.start = self.first
            self.end = self.last
        self.worst = 0
        self.matched = False

    def key(self):
        return (self.horizontal, self.position)


def worse(error, worst):
    """Larger magnitude, and of equal magnitudes the positive value."""
    return abs(error) > abs(worst) or (abs(error) == abs(worst) and error > worst)


class Reference:
    def __init__(self, entries, distances):
        self.slots = [None] * entries
        self.distances = distances
        self.file_records = []
        self.queue_records = []
        self.matches = [[] for _ in range(4)]
        self.loads = 0
        self.slots_loaded = []

    def load(self, edge):
        count = len(self.slots)
        place = next((i for i, e in enumerate(self.slots) if e is not None and e.key() > edge.key()), count)
        upper = next((i for i in range(place, count) if self.slots[i] is None), None)
        if upper is not None:
            self.slots[place + 1:upper + 1] = self.slots[place:upper]
            self.slots[place] = edge
            self.slots_loaded.append(place)
            return True
        lower = next((i for i in range(place - 1, -1, -1) if self.slots[i] is None), None)
        if lower is None:
            return False
        self.slots[lower:place - 1] = self.slots[lower + 1:place]
        self.slots[place - 1] = edge
        self.slots_loaded.append(place - 1)
        return True

    def eligible(self, index, row, horizontal, column):
        e = self.slots[index]
        if e is None or e.horizontal != horizontal or not e.start <= row <= e.end:
            return False
        return not horizontal or e.first <= column <= e.last

    def nearest(self, lane, row, column, key, state):
        count = len(self.slots)
        if lane < 2:
            p, q = state[lane]
            while q is not None and self.slots[q].position <= key:
                p = q
                q = next((i for i in range(q + 1, count) if self.eligible(i, row, 0, 0)), None)
            state[lane] = (p, q)
            return p, q
        split = next((i for i, e in enumerate(self.slots)
                      if e is not None and e.horizontal and e.position >= 16 * (row - 1)), count)
        below = [i for i in range(split) if self.eligible(i, row, 1, column)]
        above = [i for i in range(split, count) if self.eligible(i, row, 1, column)]
        return (below[-1] if below else None), (above[0] if above else None)

    def run(self, bands, edge_items):
        queue = []
        arrivals = list(edge_items)

        # Lines go out in order, and a held line and all after it wait for its row.
        def arrive(band, row):
            while arrivals and arrivals[0][1] in (None, (band, row)):
                queue.append(arrivals.pop(0)[0])

        arrive(None, None)
        for band, bank, crossings in bands:
            distance = self.distances[bank]

            def drop_stale():
                while queue and ((queue[0] >> 37) & 0xFF) not in (band, (band + 1) & 0xFF):
                    received = (queue.pop(0) >> 37) & 0xFF
                    self.queue_records.append(record(BAND_MISMATCH, band, received | 0x100))

            drop_stale()
            for row in range(ROWS):
                first = next((i for i in range(len(self.slots)) if self.eligible(i, row, 0, 0)), None)
                state = [(None, first), (None, first)]
                for beat, lane, column, key, label in sorted(crossings.get(row, []), key=lambda c: (c[0], c[1])):
                    p, q = self.nearest(lane, row, column, key, state)
                    dp = abs(key - self.slots[p].position) if p is not None else None
                    dq = abs(key - self.slots[q].position) if q is not None else None
                    if dp is None and dq is None:
                        continue
                    chosen, d = (p, dp) if dq is None or (dp is not None and dp <= dq) else (q, dq)
                    if d > distance:
                        continue
                    entry = self.slots[chosen]
                    error = key - entry.position
                    entry.matched = True
                    if worse(error, entry.worst):
                        entry.worst = error
                    if label is not None:
                        self.matches[lane].append(label)

                for index, entry in enumerate(self.slots):
                    if entry is not None and (entry.end <= row or row == INNER_LAST):
                        if entry.matched:
                            self.file_records.append(record(EDGE, entry.band, entry.identifier | ((entry.worst & 0xFFF) << 8)))
                        else:
                            self.file_records.append(record(MISSING, entry.band, entry.identifier))
                        self.slots[index] = None

                arrive(band, row)
                drop_stale()
                while queue:
                    edge = Edge(queue[0], distance)
                    if edge.band != band or max(edge.start, 4) - 4 > row:
                        break
                    queue.pop(0)
                    self.loads += 1
                    if not self.load(edge):
                        self.queue_records.append(record(FILE_FULL, edge.band, edge.identifier))
                    drop_stale()


# STIMULUS

class Builder:
    def __init__(self, seed, distances):
        self.random = random.Random(seed)
        self.distances = distances
        self.identifier = 0
        self.edges = {}        # band -> list of words
        self.holds = {}        # word -> (band, row) after which the host sends it
        self.crossings = {}    # band -> row -> list of (beat, lane, column, key, label)
        self.quiet_rows = {}   # band -> rows kept free of horizontal crossings

    def add_edge(self, band, position, first, last, horizontal, hold=None):
        word = edge_word(position, first, last, self.identifier & 0xFF, horizontal, band)
        self.identifier += 1
        self.edges.setdefault(band, []).append(word)
        if hold is not None:
            self.holds[word] = hold
        return word

    def label(self):
        return self.random.randrange(64) if self.random.random() < 0.8 else None

    def add_row_crossing(self, band, row, x):
        column = x >> 4
        if not (INNER_FIRST <= row <= INNER_LAST and INNER_FIRST <= column < INNER_LAST):
            return
        lane = column & 1
        beat = min(BEATS - 2, column // 2 + 1)
        rows = self.crossings.setdefault(band, {}).setdefault(row, [])
        if any(c[1] == lane and c[2] == column for c in rows):
            return
        rows.append((beat, lane, column, x, self.label()))

    def add_column_crossing(self, band, column, y, force=False):
        row = (y >> 4) + 1
        if not (INNER_FIRST + 1 <= row <= INNER_LAST and INNER_FIRST <= column <= INNER_LAST):
            return
        if not force and row in self.quiet_rows.get(band, ()):
            return
        lane = 2 + (column & 1)
        beat = column // 2
        rows = self.crossings.setdefault(band, {}).setdefault(row, [])
        if any(c[1] == lane and c[2] == column for c in rows):
            return
        rows.append((beat, lane, column, y, self.label()))

    def random_edges(self, band, count, row_low, row_high, column_low=8, column_high=248, quiet_starts=()):
        distance = self.distances[band % 2]
        taken_vertical = []
        taken_horizontal = []
        for _ in range(count):
            if self.random.random() < 0.5:
                for _ in range(50):
                    x = 16 * self.random.randrange(column_low, column_high) + self.random.choice((0, 8))
                    if all(abs(x - other) >= 48 for other in taken_vertical):
                        break
                first = self.random.randrange(row_low, row_high)
                while first in quiet_starts:
                    first = self.random.randrange(row_low, row_high)
                last = min(255, first + self.random.randrange(0, 40))
                taken_vertical.append(x)
                self.add_edge(band, x, first, last, 0)
                for row in range(first - 2, last + 3):
                    if self.random.random() < 0.5:
                        offset = self.random.randrange(-distance - 6, distance + 7)
                        self.add_row_crossing(band, row, x + offset)
            else:
                for _ in range(50):
                    y = 16 * self.random.randrange(row_low, row_high) + self.random.choice((0, 8))
                    if ((y - distance) >> 4) not in quiet_starts and all(abs(y - other) >= 48 for other in taken_horizontal):
                        break
                first = self.random.randrange(column_low, column_high - 18)
                last = min(250, first + self.random.randrange(0, 20))
                taken_horizontal.append(y)
                self.add_edge(band, y, first, last, 1)
                for column in range(first - 1, last + 2):
                    if self.random.random() < 0.6:
                        offset = self.random.randrange(-distance - 6, distance + 7)
                        self.add_column_crossing(band, column, y + offset)

    def noise(self, band, count, column_low=4):
        for _ in range(count):
            row = self.random.randrange(INNER_FIRST + 1, INNER_LAST)
            if self.random.random() < 0.5:
                self.add_row_crossing(band, row, self.random.randrange(16 * column_low, 4000))
            else:
                self.add_column_crossing(band, self.random.randrange(column_low, 252), 16 * (row - 1) + self.random.randrange(16))


def build(seed, entries):
    distances = (32, 20)
    builder = Builder(seed, distances)

    # BAND 0: jog, staircase, line ends out of y order, match distance, two lanes in one beat
    band = 0
    builder.quiet_rows[band] = {141, 146, 151}
    builder.add_edge(band, 16 * 50 + 8, 10, 200, 0)
    builder.add_edge(band, 16 * 55 + 8, 150, 200, 0)
    builder.add_edge(band, 16 * 60 + 8, 10, 200, 0)
    builder.add_row_crossing(band, 60, 16 * 60)
    builder.add_row_crossing(band, 60, 16 * 55 + 14)
    builder.add_row_crossing(band, 60, 16 * 50 + 12)
    builder.add_row_crossing(band, 160, 16 * 55 + 10)
    builder.add_row_crossing(band, 170, 16 * 60 + 20)

    for step in range(8):
        y = 16 * (30 + 3 * step) + 8
        first = 20 + 10 * step
        builder.add_edge(band, y, first, first + 7, 1)
        builder.add_column_crossing(band, first + 2, y - 3 + step)
        builder.add_column_crossing(band, first + 5, y + 2 - step)
    builder.add_edge(band, 16 * 60 + 8, 20, 110, 1)
    for column in range(22, 110, 9):
        builder.add_column_crossing(band, column, 16 * 60 + 8 + (column % 7) - 3)

    for y, first in ((1600, 130), (1601, 140), (1600, 150)):
        builder.add_edge(band, y, first, first + 4, 1)
        builder.add_column_crossing(band, first + 2, y + 4)

    builder.add_edge(band, 16 * 150 + 8, 40, 60, 0)
    builder.add_row_crossing(band, 45, 16 * 150 + 8 + 32)
    builder.add_row_crossing(band, 46, 16 * 150 + 8 + 33)
    builder.add_edge(band, 16 * 170 + 8, 40, 60, 0)
    builder.add_row_crossing(band, 50, 16 * 170 + 8 - 33)
    builder.add_edge(band, 16 * 120, 60, 70, 1)
    builder.add_column_crossing(band, 64, 16 * 120 + 33)

    for y, low, high in ((16 * 140 + 5, -5, 5), (16 * 145 + 5, -5, 6), (16 * 150 + 8, 3, -3)):
        column = 80 + (y % 7) * 2
        builder.add_edge(band, y, column, column + 1, 1)
        builder.add_column_crossing(band, column, y + low, force=True)
        builder.add_column_crossing(band, column + 1, y + high, force=True)

    # Equal distances to p and q: p wins, then q one sixteenth nearer
    builder.add_edge(band, 16 * 200 + 8, 100, 110, 0)
    builder.add_edge(band, 16 * 203 + 8, 100, 110, 0)
    builder.add_row_crossing(band, 105, 16 * 202)
    builder.add_row_crossing(band, 107, 16 * 202 + 1)
    builder.add_edge(band, 16 * 180 + 8, 200, 202, 1)
    builder.add_edge(band, 16 * 180 + 56, 200, 202, 1)
    builder.add_column_crossing(band, 201, 16 * 182)

    # The split walks past six line ends at the row change into row 112
    # while a crossing at column 4 already waits next to a passed edge. No
    # load may restart the walk before the crossing at column 34.
    builder.add_edge(band, 1752, 4, 6, 1)
    builder.add_column_crossing(band, 4, 1776)
    for j in range(6):
        first = 8 + 5 * j
        builder.add_edge(band, 1774, first, first + 2, 1)
        builder.add_edge(band, 1806, first, first + 2, 1)
    builder.add_column_crossing(band, 34, 1791)

    # Random traffic stays east of the cases above.
    builder.random_edges(band, 30, 8, 240, 215, 248, range(110, 122))
    builder.noise(band, 300, 215)

    # BAND 1: a full file, a stale edge ahead of the band's edges
    band = 1
    builder.edges.setdefault(band, []).append(edge_word(100, 50, 60, 0xEE, 0, 9))
    builder.random_edges(band, 10, 8, 90)
    for k in range(entries + 4):
        x = 16 * (10 + 9 * k) + 8
        builder.add_edge(band, x, 100, 130, 0)
        for row in range(100, 131, 3):
            builder.add_row_crossing(band, row, x + ((row + k) % 9) - 4)
    builder.random_edges(band, 10, 140, 240)
    builder.noise(band, 200)

    # BAND 2: dense random traffic, slots freed and refilled all through the band
    band = 2
    # A comb of short-lived edges, each matched once, in the row in which
    # the edges between them load, so that their only write can meet a move.
    comb = [16 * (4 + 4 * k) + 8 for k in range(6)]
    for period, row in enumerate(range(24, 216, 6)):
        for k, x in enumerate(comb):
            builder.add_edge(band, x, row - 1, row + 1, 0)
            sign = 1 if (k + period) % 2 else -1
            builder.add_row_crossing(band, row, x + sign * (1 + (k + period) % 7))
        for j in range(3):
            x = 16 * (6 + 4 * ((period + 2 * j) % 6)) + 8
            builder.add_edge(band, x, row + 3, row + 5, 0)
            builder.add_row_crossing(band, row + 4, x + 3)

    # Long edges above the comb, crossed on every row, whose pointers and
    # pending writes move with the comb's loads.
    for k in range(4):
        x = 16 * (28 + 3 * k) + 8
        builder.add_edge(band, x, 20, 220, 0)
        for row in range(20, 221):
            builder.add_row_crossing(band, row, x - 1 - (row * 7 + 5 * k) % 11)

    # Crossings on the window's last row, and an edge that loads after it.
    builder.add_edge(band, 16 * 120 + 8, 240, 255, 0)
    builder.add_row_crossing(band, 250, 16 * 120 + 10)
    builder.add_row_crossing(band, 251, 16 * 120 + 17)
    builder.add_edge(band, 16 * 125 + 8, 255, 255, 0)
    # A horizontal edge less than MATCH_DISTANCE from the band's top.
    builder.add_edge(band, 16, 100, 110, 1)
    builder.random_edges(band, 40, 8, 245)
    builder.noise(band, 300)

    # BAND 3: the load row against a full file, and edges that arrive late
    band = 3
    fill = [16 * (10 + 9 * k) + 8 for k in range(entries)]
    for k, x in enumerate(fill):
        last = {0: 100, 1: 121}.get(k, 140)
        builder.add_edge(band, x, 60, last, 0)
        builder.add_row_crossing(band, 70 + k, x + 2)
    # Loads after row 100, once the first fill edge has retired.
    builder.add_edge(band, 16 * 14 + 8, 104, 140, 0)
    # Loads after row 120 into a full file; the second fill edge retires a row later.
    builder.add_edge(band, 16 * 23 + 8, 124, 140, 0)
    builder.add_edge(band, 16 * 32 + 8, 126, 140, 0)
    # A burst of loads and FILE_FULL drops that runs past the next row's
    # completion, so the loader must wait for that row's retirement check.
    for burst, start in enumerate((150, 160, 170, 180)):
        for k in range(3 * entries + burst):
            x = 16 * (8 + 3 * k) + 8
            builder.add_edge(band, x, start, start + 5, 0)
            if k % 3 == 0:
                builder.add_row_crossing(band, start + k % 5, x - 3)
    # Sent after row 200, so the load lands mid-row and the split must walk
    # past the first edge before the crossing at column 202.
    builder.add_edge(band, 16 * 200 - 8, 200, 204, 1, hold=(band, 200))
    builder.add_edge(band, 16 * 200 + 24, 200, 204, 1)
    builder.add_column_crossing(band, 202, 16 * 200 + 9)

    bands = []
    items = []
    for band, bank in ((0, 0), (1, 1), (2, 0), (3, 1)):
        edges = builder.edges.get(band, [])
        distance = distances[bank]
        stale = [w for w in edges if (w >> 37) & 0xFF != band]
        current = sorted((w for w in edges if (w >> 37) & 0xFF == band), key=lambda w: Edge(w, distance).start)
        items.extend((w, builder.holds.get(w)) for w in stale + current)
        bands.append((band, bank, builder.crossings.get(band, {})))
    return bands, items, distances


def build_rate(seed, entries):
    """Full-rate rows in which lane 1's first crossing walks the whole file. Lines two
    pixels wide from column 21, a target edge on each side, give lane 0 all their
    crossings. Twelve lines from column 200 then give lane 1 one crossing a cycle."""
    distances = (32, 20)
    builder = Builder(seed, distances)
    band = 0
    lines = (entries - 2) // 2
    for k in range(lines):
        column = 21 + 4 * k
        builder.add_edge(band, 16 * column, INNER_FIRST, INNER_LAST, 0)
        builder.add_edge(band, 16 * (column + 2), INNER_FIRST, INNER_LAST, 0)
    for row in range(INNER_FIRST, INNER_LAST + 1):
        for column in [21 + 4 * k for k in range(lines)] + [200 + 4 * k for k in range(12)]:
            builder.add_row_crossing(band, row, 16 * (column - 1) + 8)
            builder.add_row_crossing(band, row, 16 * (column + 1) + 7)
    edges = sorted(builder.edges[band], key=lambda w: Edge(w, distances[0]).start)
    return [(band, 0, builder.crossings[band])], [(w, None) for w in edges], distances


def write_hex(path, words, digits, header):
    lines = [f"// {header}"] + [f"{w:0{digits}x}" for w in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the edge-side unit bench's stimulus and expected results.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--entries", type=int, default=20)
    parser.add_argument("--run", choices=("mixed", "rate"), default="mixed")
    arguments = parser.parse_args()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)

    if arguments.run == "rate":
        bands, items, distances = build_rate(arguments.seed, arguments.entries)
    else:
        bands, items, distances = build(arguments.seed, arguments.entries)
    reference = Reference(arguments.entries, distances)
    reference.run(bands, items)
    generator = "edge_side_cases.py"

    # Crossing beats: beat number, then lanes 3..0 as valid and 40-bit entry.
    beat_words = []
    for band_index, (band, bank, crossings) in enumerate(bands):
        for row in range(ROWS):
            by_beat = {}
            for beat, lane, column, key, label in crossings.get(row, []):
                labelled = label is not None
                entry = ((bank << 38) | (int(labelled) << 37) | ((label or 0) << 31)
                         | (column << 23) | (row << 15) | key)
                by_beat.setdefault(beat, {})[lane] = entry
            token = (1 << 39) | (bank << 38) | (row << 15)
            by_beat[BEATS - 1] = {lane: token for lane in range(4)}
            for beat in sorted(by_beat):
                number = (band_index * ROWS + row) * BEATS + beat
                lanes = 0
                for lane, entry in by_beat[beat].items():
                    lanes |= ((1 << 40) | entry) << (44 * lane)
                beat_words.append((number << 176) | lanes)

    # Edge lines: bit 88 hold, 87:80 band and 79:72 row after which the line may go, 71:64 gap cycles.
    edge_lines = []
    chooser = random.Random(arguments.seed + 1)
    for word, hold in items:
        line = (chooser.choice((0, 0, 0, 1, 3)) << 64) | word
        if hold is not None:
            line |= (1 << 88) | (hold[0] << 80) | (hold[1] << 72)
        edge_lines.append(line)

    write_hex(folder / "beats.hex", beat_words, 50, generator)
    write_hex(folder / "edges.hex", edge_lines, 23, generator)
    write_hex(folder / "file_records.hex", [len(reference.file_records)] + reference.file_records, 16, generator)
    write_hex(folder / "queue_records.hex", [len(reference.queue_records)] + reference.queue_records, 16, generator)
    match_words = [len(m) for m in reference.matches] + [label for m in reference.matches for label in m]
    write_hex(folder / "matches.hex", match_words, 4, generator)
    write_hex(folder / "slots.hex", [len(reference.slots_loaded)] + reference.slots_loaded, 4, generator)
    write_hex(folder / "setup.hex", [len(beat_words), len(edge_lines), len(bands), distances[0], distances[1]], 8, generator)

    print(f"beats {len(beat_words)}, edges {len(items)}, loads {reference.loads}, "
          f"file records {len(reference.file_records)}, queue records {len(reference.queue_records)}, "
          f"matches {[len(m) for m in reference.matches]}")
    kinds = {}
    for r in reference.file_records + reference.queue_records:
        kinds[r >> 60] = kinds.get(r >> 60, 0) + 1
    print("record kinds", dict(sorted(kinds.items())))


if __name__ == "__main__":
    main()
