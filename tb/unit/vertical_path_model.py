#!/usr/bin/env python3
# Stimulus and expected results for the unit bench of the gray input, render,
# dose line buffer and vertical blur (tb/unit/vertical_path_tb.sv).

import argparse
import os
import random

ROWS = 256
BEATS = 128
END_MARK = 2
SEGMENT_MARK = 1
RESET_CYCLES = 8


# REFERENCE ARITHMETIC

def render(gray, table, scale):
    return min(255, (table[gray] * scale + 64) >> 7)


def vertical(column, row, coeff):
    def dose(r):
        return column[r] if 0 <= r < ROWS and r in column else 0

    total = coeff[0] * dose(row)
    for k in range(1, 5):
        total += coeff[k] * (dose(row - k) + dose(row + k))
    return min(4095, (total + 128) >> 8)


# GRAY STREAM RULES

class GrayInput:
    """Beat and band framing of the gray-level stream after a core reset."""

    def __init__(self):
        self.mode = "waiting"
        self.row = 0
        self.beat = 0
        self.flush_rows = 0
        self.band = 255
        self.bank = 0
        self.reported = False

    def take(self, last, first, flush, committed_bank):
        """Classify one accepted beat. Returns None for a dropped beat.

        The FRAMING records of the beat come in order. Only the first of two
        in one beat is written, and both count as one pulse to the status."""
        at_boundary = self.mode in ("waiting", "boundary")
        if self.mode == "waiting" and not first:
            return None
        start = first or (self.mode == "boundary" and not flush)
        framings = []
        if start:
            if first and self.mode == "band" and not self.reported:
                # a first-beat mark inside a band reports the old band at its count
                framings.append((self.band, self.row, self.beat))
            self.band = (self.band + 1) % 256
            self.bank = committed_bank
            self.row = 0
            self.beat = 0
            self.reported = False
            self.mode = "band"
        if self.mode == "band":
            kind = ("band", self.band, self.bank, self.row, self.beat, start)
            wrong_start = start and not first and at_boundary
            wrong_last = last != (self.beat == BEATS - 1)
            if (wrong_start or wrong_last) and not self.reported:
                framings.append((self.band, self.row, self.beat))
                self.reported = True
            self.beat += 1
            if self.beat == BEATS:
                self.beat = 0
                self.row += 1
                if self.row == ROWS:
                    self.mode = "boundary"
                    self.flush_rows = 0
            return kind, framings
        # flush row, started at a boundary or continuing by the count
        kind = ("flush", self.band, self.bank, self.flush_rows, self.beat, False)
        self.mode = "flush"
        self.beat += 1
        if self.beat == BEATS:
            self.beat = 0
            self.flush_rows = min(4, self.flush_rows + 1)
            self.mode = "boundary"
        return kind, framings


# EXPECTED RESULTS

def expected_results(cycles, config):
    tables = [config[0], config[3]]
    scales = [config[1], config[4]]
    coeffs = [config[2], config[5]]

    outputs = []
    records = []
    band_starts = 0
    framings = 0
    gray_input = GrayInput()
    images = {}
    serial = -1
    band_of_serial = {}
    tail = None
    after_band_end = False
    reset_history = [True, True]

    for index, cycle in enumerate(cycles):
        if cycle["reset"] and index > 0 and not cycles[index - 1]["reset"]:
            outputs.append(("segment",))
            records.append(("segment",))
            gray_input = GrayInput()
            tail = None
            after_band_end = False
        reset = cycle["reset"] or reset_history[-1] or reset_history[-2]
        reset_history.append(cycle["reset"])
        if reset or not cycle["valid"]:
            continue

        first = cycle["user"] & 1
        flush = (cycle["user"] >> 1) & 1
        cut_early = first and gray_input.mode == "band" and (gray_input.row, gray_input.beat) <= (4, 0)
        taken = gray_input.take(cycle["last"], bool(first), bool(flush), cycle["bank"])
        if taken is None:
            continue
        (kind, band, bank, row, beat, start), beat_framings = taken
        if beat_framings:
            framings += 1
            records.append(("record", beat_framings[0]))

        if kind == "band":
            if cut_early:
                # a band cut before its row 4 still sends a zero-dose beat as its row 0
                outputs.append(("item", serial, 0, 0, "zero"))
            if start:
                band_starts += 1
                serial += 1
                images[serial] = {"columns": [dict() for _ in range(2 * BEATS)]}
                band_of_serial[serial] = (band, bank)
                images.pop(serial - 3, None)
                if not after_band_end:
                    tail = None
            columns = images[serial]["columns"]
            for pixel in range(2):
                gray = (cycle["data"] >> (4 * pixel)) & 15
                columns[2 * beat + pixel][row] = render(gray, tables[bank], scales[bank])
            if row >= 4:
                outputs.append(("item", serial, row - 4, beat))
            elif tail is not None:
                outputs.append(("item", tail, 252 + row, beat))
            after_band_end = row == ROWS - 1 and beat == BEATS - 1
            if after_band_end:
                tail = serial
        else:
            if row < 4 and tail is not None:
                outputs.append(("item", tail, 252 + row, beat))
            after_band_end = False

        # blur at once, while the band's rows are at hand
        for index in range(len(outputs) - 1, -1, -1):
            item = outputs[index]
            if item[0] != "item" or len(item) == 6:
                break
            owner, out_row, out_beat = item[1:4]
            owner_band, owner_bank = band_of_serial[owner]
            if len(item) == 5:
                pixels = [vertical({}, out_row, coeffs[owner_bank]) for pixel in range(2)]
            else:
                columns = images[owner]["columns"]
                pixels = [vertical(columns[2 * out_beat + pixel], out_row, coeffs[owner_bank]) for pixel in range(2)]
            outputs[index] = ("item", owner_band, owner_bank, out_row, out_beat, pixels[0] | (pixels[1] << 12))

    return outputs, records, band_starts, framings


# STIMULUS

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.bank = 0
        self.ready_probability = 0.7

    def idle(self, count):
        for _ in range(count):
            self.cycle(False, 0, 0, 0)

    def cycle(self, valid, data, last, user, reset=False):
        ready = self.rng.random() < self.ready_probability
        self.cycles.append(dict(valid=valid, data=data, last=last, user=user, reset=reset, bank=self.bank, ready=ready))

    def beat(self, data, last, user, gap_probability):
        while self.rng.random() < gap_probability:
            self.cycle(False, self.rng.randrange(256), 0, 0)
        self.cycle(True, data, last, user)

    def reset(self):
        # The configuration returns to bank 0 with the core. Beats are offered
        # through the reset and the two release cycles of its synchronizer.
        self.bank = 0
        for _ in range(RESET_CYCLES):
            self.cycle(True, self.rng.randrange(256), 0, 1, reset=True)
        for _ in range(2):
            self.cycle(True, self.rng.randrange(256), 0, 1)

    def rows(self, count, start_row=0, first_mark=True, flush=False, gap_probability=0.0, events=None):
        """Send rows; events maps (row, beat) to a change of the beat or the bank."""
        events = events or {}
        for row in range(start_row, start_row + count):
            for beat in range(BEATS):
                data = self.rng.randrange(256)
                last = int(beat == BEATS - 1)
                user = 2 if flush else 0
                if first_mark and row == 0 and beat == 0 and not flush:
                    user |= 1
                actions = events.get((row, beat), ())
                if isinstance(actions, str):
                    actions = (actions,)
                if "stop" in actions:
                    return
                if "toggle_bank" in actions:
                    self.bank ^= 1
                if "flip_last" in actions:
                    last ^= 1
                if "flush_mark" in actions:
                    user |= 2
                if "clear_flush_mark" in actions:
                    user &= 1
                self.beat(data, last, user, gap_probability)


def random_config(rng):
    def table():
        entries = [rng.randrange(256) for _ in range(16)]
        entries[rng.randrange(8)] = 0
        entries[8 + rng.randrange(8)] = 255
        return entries

    # Bank 0 blurs like a normalized Gaussian. Bank 1 scales above one, so
    # render saturates, and its coefficients are random, so the blur does too.
    gaussian = [1260, 960, 420, 110, 20]
    smooth = [max(0, min(4095, value + rng.randrange(-60, 61))) for value in gaussian]
    wide = [rng.randrange(4096) for _ in range(5)]
    return [table(), rng.randrange(64, 129), smooth, table(), rng.randrange(160, 256), wide]


def build_stimulus(rng):
    stimulus = Stimulus(rng)
    stimulus.reset()

    # dropped before the first band start
    stimulus.rows(1, first_mark=False, gap_probability=0.2, events={(0, 40): "stop"})
    stimulus.rows(1, flush=True, events={(0, 3): "stop"})
    stimulus.idle(20)

    # band 0, then band 1 directly, then six flush rows
    stimulus.rows(ROWS, gap_probability=0.1, events={(128, 17): "toggle_bank"})
    stimulus.rows(ROWS, gap_probability=0.05, events={(10, 50): "flip_last", (20, 3): "flip_last", (30, 9): "flush_mark", (200, 70): "toggle_bank"})
    stimulus.rows(2, flush=True, gap_probability=0.1, events={(1, 77): "clear_flush_mark", (1, 127): "flip_last"})
    stimulus.rows(4, flush=True)
    stimulus.idle(50)

    # band 2 restarted at row 100 as band 3, which runs to its end and is
    # followed by an unmarked beat that starts band 4 by the count
    stimulus.rows(101, gap_probability=0.1, events={(100, 37): "stop"})
    stimulus.rows(ROWS, gap_probability=0.1, events={(60, 5): "toggle_bank", (200, 64): "flip_last"})
    stimulus.rows(151, first_mark=False, gap_probability=0.1, events={(150, 64): "stop"})

    # core reset in mid-band, beats offered through it, band 0 again at once
    stimulus.reset()
    stimulus.rows(ROWS, gap_probability=0.1, events={(9, 127): "flip_last", (80, 100): "toggle_bank"})

    # band 1 restarted in its row 2 drops the tail of band 0, and the wrong
    # last mark on the first beat of band 2 loses its record to band 1
    stimulus.rows(3, gap_probability=0.1, events={(1, 60): "toggle_bank", (2, 10): "stop"})
    stimulus.rows(ROWS, gap_probability=0.02, events={(0, 0): "flip_last", (30, 30): "flip_last"})

    # band 3 cut just before its row 4 still gives a zero-dose row 0, and
    # band 4 cut one beat into its row 4 has given its own row 0 beat
    stimulus.rows(4, gap_probability=0.1)
    stimulus.rows(5, gap_probability=0.1, events={(4, 1): "stop"})
    stimulus.rows(ROWS, gap_probability=0.02)
    stimulus.rows(4, flush=True, gap_probability=0.1)
    stimulus.idle(40)
    return stimulus.cycles


# FILES

def write_files(directory, cycles, config, outputs, records):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as stream:
        stream.write("// vertical_path_model.py\n")
        for cycle in cycles:
            word = cycle["data"] | (cycle["last"] << 8) | (cycle["user"] << 9) | (int(cycle["valid"]) << 11)
            word |= (int(cycle["reset"]) << 12) | (cycle["bank"] << 13) | (int(cycle["ready"]) << 14)
            stream.write(f"{word:04x}\n")
        stream.write(f"{1 << 15:04x}\n")

    with open(os.path.join(directory, "config.hex"), "w") as stream:
        stream.write("// vertical_path_model.py\n")
        for bank in range(2):
            table, scale, coeff = config[3 * bank: 3 * bank + 3]
            stream.write(f"{sum(value << (8 * index) for index, value in enumerate(table)):032x}\n")
            stream.write(f"{scale:032x}\n")
            stream.write(f"{sum(value << (12 * index) for index, value in enumerate(coeff)):032x}\n")

    with open(os.path.join(directory, "vertical.hex"), "w") as stream:
        stream.write("// vertical_path_model.py\n")
        for item in outputs:
            if item[0] == "segment":
                stream.write(f"{SEGMENT_MARK << 52:014x}\n")
                continue
            _, band, bank, row, beat, pixels = item
            word = (band << 44) | (bank << 40) | (row << 32) | (beat << 24) | pixels
            stream.write(f"{word:014x}\n")
        stream.write(f"{END_MARK << 52:014x}\n")

    with open(os.path.join(directory, "records.hex"), "w") as stream:
        stream.write("// vertical_path_model.py\n")
        for item in records:
            if item[0] == "segment":
                stream.write(f"{SEGMENT_MARK << 64:017x}\n")
                continue
            band, row, beat = item[1]
            word = (9 << 60) | (band << 52) | (beat << 8) | row
            stream.write(f"{word:017x}\n")
        stream.write(f"{END_MARK << 64:017x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    config = random_config(rng)
    cycles = build_stimulus(rng)
    outputs, records, band_starts, framings = expected_results(cycles, config)
    write_files(arguments.directory, cycles, config, outputs, records)
    with open(os.path.join(arguments.directory, "counts.txt"), "w") as stream:
        stream.write(f"{band_starts} {framings}\n")
    items = sum(1 for item in outputs if item[0] == "item")
    print(f"{len(cycles)} cycles, {items} blurred beats, {len(records)} records and marks, {band_starts} band starts, {framings} framing events")


if __name__ == "__main__":
    main()
