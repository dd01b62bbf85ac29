import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import epc_model as model  # noqa: E402


def settings_with(**fields):
    settings = model.reset_settings()
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def gray_beats(gray):
    beats = []
    for row in range(model.ROWS):
        for beat in range(model.BEATS_PER_ROW):
            data = int(gray[row, 2 * beat]) | (int(gray[row, 2 * beat + 1]) << 4)
            beats.append((1 if row == 0 and beat == 0 else 0, 1 if beat == 127 else 0, data))
    return beats


def flush():
    return [(2, 1 if beat == 127 else 0, 0) for _ in range(4) for beat in range(128)]


def grid_beats(band, cells):
    beats = []
    for i in range(4):
        for k in range(2):
            word = cells[4 * i + 2 * k] | (cells[4 * i + 2 * k + 1] << 12) | (band << 24)
            beats.append((1 if 2 * i + k == 7 else 0, word))
    return beats


def edge_word(position, first, last, identifier, horizontal=0, band=0):
    return position | (first << 12) | (last << 20) | (identifier << 28) | (horizontal << 36) | (band << 37)


# ARITHMETIC

def test_render_rounding():
    gray = np.array([1, 3, 15, 9])
    half_up = settings_with(gray_table=[0, 1, 0, 3] + [0] * 11 + [255], scale=0xC0)
    # 1 x 1.5 = 1.5 -> 2, 3 x 1.5 = 4.5 -> 5, 255 x 1.5 saturates
    assert list(model.render(gray[:3], half_up)) == [2, 5, 255]
    # 153 x 128 / 128 = 153 exactly
    assert int(model.render(gray[3:], model.reset_settings())[0]) == 153
    slightly_over = settings_with(gray_table=[0] * 15 + [255], scale=0x81)
    assert int(model.render(np.array([15]), slightly_over)[0]) == 255


def test_vertical_blur_sum():
    coeff = [1000, 800, 400, 100, 20]
    dose = np.zeros((256, 1), dtype=np.int64)
    dose[96:105, 0] = [10, 20, 30, 40, 50, 60, 70, 80, 90]
    # 1000*50 + 800*100 + 400*100 + 100*100 + 20*100 = 182000, (182000 + 128) >> 8 = 711
    assert int(model.vertical_blur(dose, coeff)[100, 0]) == 711
    # rows above the band read as zero: row 0 sees 1000*d0 + 800*d1 only
    edge = np.zeros((256, 1), dtype=np.int64)
    edge[0:2, 0] = [100, 200]
    assert int(model.vertical_blur(edge, coeff)[0, 0]) == (1000 * 100 + 800 * 200 + 128) >> 8


def test_horizontal_blur_sum_and_saturation():
    coeff = [1000, 800, 400, 100, 20]
    values = np.zeros((1, 256), dtype=np.int64)
    values[0, 36:45] = [100, 200, 300, 400, 500, 600, 700, 800, 900]
    # 1820000 + 512 >> 10 = 1777
    assert int(model.horizontal_blur(values, coeff)[0, 40]) == 1777
    full = np.full((1, 256), 4095, dtype=np.int64)
    assert int(model.horizontal_blur(full, [4095, 4095, 0, 0, 0])[0, 100]) == 16383


def test_backscatter_value():
    cells = [16 * n for n in range(16)]                # b(i, j) = 16 (4i + j)
    add = model.background_add(cells, 512)
    # row 100: n = 1, f = 4; column 40: n = 0, f = 8
    # row_0 = 60*64 + 4*128 = 4352, row_1 = 60*80 + 4*144 = 5376
    # B = 56*4352 + 8*5376 = 286720, (286720*512 + 2^19) >> 20 = 140
    assert int(add[100, 40]) == 140
    # beyond the outer centres the border cells apply: row 250, column 10 -> b(3, 0) * 4096
    assert int(add[250, 10]) == (16 * 12 * 4096 * 512 + (1 << 19)) >> 20


def test_crossing_position():
    # (8192 - 10000) / (6000 - 10000) = 0.452 -> 7 sixteenths
    assert model.crossing_offset(10000, 6000, 8192) == 7
    assert model.crossing_offset(4000, 8192, 8192) == 16
    assert model.crossing_offset(8192, 100, 8192) == 0
    assert model.crossing_offset(0, 16312, 8192) == 8


def test_worst_epe_tie_keeps_positive():
    entry = model.EdgeFile(4)
    edge = type("Entry", (), {})()
    edge.matched = False
    edge.matches = []
    edge.worst = 0
    for lane, epe in ((0, -5), (1, 5), (0, -5), (1, 3)):
        model.update_worst(edge, epe, lane)
    assert edge.worst == 5
    edge.worst = 0
    for lane, epe in ((1, 5), (0, -5)):
        model.update_worst(edge, epe, lane)
    assert edge.worst == 5


# EDGE FILE

def test_load_places_and_moves_entries():
    edge_file = model.EdgeFile(4)

    def load(position):
        return edge_file.load(model.TargetEdge(edge_word(position, 10, 20, position % 256), 32))

    def positions():
        return [entry.position if entry else None for entry in edge_file.slots]

    # nothing sorts after it, so k = 4 and the edge goes below, moving the others down
    assert load(100) and positions() == [None, None, None, 100]
    assert load(300) and positions() == [None, None, 100, 300]
    assert load(200) and positions() == [None, 100, 200, 300]
    # a free slot at or above k: the entries from k move up
    edge_file.slots[3] = None
    assert load(150) and positions() == [None, 100, 150, 200]
    assert load(50) and positions() == [50, 100, 150, 200]
    assert not load(120) and positions() == [50, 100, 150, 200]


def test_nearest_entry_and_ties():
    edge_file = model.EdgeFile(8)
    for position, horizontal in ((100, 0), (164, 0), (288, 1), (320, 1)):
        edge_file.load(model.TargetEdge(edge_word(position, 10, 60, position % 256, horizontal), 32))
    slots = edge_file.slots
    lane = model.VerticalLane(edge_file)
    # halfway between two entries the lower one (p) wins, one step further q does
    p, q = lane.nearest(12, 132)
    assert slots[model.choose_entry(slots, 132, p, q, 32)].position == 100
    p, q = lane.nearest(12, 133)
    assert slots[model.choose_entry(slots, 133, p, q, 32)].position == 164
    # row 20: split at 304, p = 288 and q = 320, equally far from 304
    p, q = model.horizontal_nearest(edge_file, 20, 30, 304)
    assert (slots[p].position, slots[q].position) == (288, 320)
    assert slots[model.choose_entry(slots, 304, p, q, 32)].position == 288
    assert model.choose_entry(slots, 360, p, q, 32) is None
    # the split sits at 16 (r - 1): with entries at 270, 310 and 350, row 20 reads 270 and 310
    split_file = model.EdgeFile(4)
    for position in (270, 310, 350):
        split_file.load(model.TargetEdge(edge_word(position, 10, 60, position % 256, 1), 64))
    p, q = model.horizontal_nearest(split_file, 20, 30, 306)
    assert (split_file.slots[p].position, split_file.slots[q].position) == (270, 310)


def test_edge_record_from_a_line():
    gray = np.zeros((256, 256), dtype=np.int64)
    gray[50:81, 20:25] = 15
    # reset bank: 16312 inside, 0 outside, threshold 8192
    # left crossings at 16*19 + 8 = 312, right ones at 16*24 + 7 = 391
    edges = [edge_word(316, 50, 80, 7), edge_word(392, 50, 80, 8)]
    result = model.run_segment(gray_beats(gray) + flush(), grid_beats(0, [0] * 16), edges, [])
    epe = {r & 0xFF: model.to_signed12((r >> 8) & 0xFFF) for r in result.records
           if model.record_kind(r) == model.EDGE}
    assert epe == {7: -4, 8: -1}
    kinds = Counter(model.record_kind(r) for r in result.records)
    assert kinds == Counter({model.EDGE: 2, model.BAND_END: 1})


# TRACER

def test_tracer_merge_and_closure():
    foreground = np.zeros((256, 256), dtype=bool)
    foreground[10:14, 20] = True       # left arm
    foreground[8:14, 30] = True        # right arm, starts first
    foreground[14, 20:31] = True       # bar joins them
    foreground[16, 40] = True          # a dot after the merge
    tracer = model.Tracer(0)
    records = []
    closed_at = {}
    for row in range(20):
        tracer.trace_row(row, foreground, records)
        before = len(records)
        tracer.end_of_row(row, records)
        for record in records[before:]:
            closed_at[record] = row
        if row == 14:
            # the right arm took label 0, the left one label 1, merged into 0 on row 14
            assert tracer.parent[1] == 0 and tracer.in_use[1]
        if row == 15:
            assert not tracer.in_use[1]
    assert int(tracer.labels[16, 40]) == 1
    u_shape = model.make_record(model.EXTRA, 0, 30 | (8 << 8))
    dot = model.make_record(model.EXTRA, 0, 40 | (16 << 8))
    assert closed_at == {u_shape: 16, dot: 18}


def test_table_full_once():
    foreground = np.zeros((256, 256), dtype=bool)
    foreground[30, 4:250:2] = True
    foreground[40, 10] = True
    tracer = model.Tracer(3)
    records = []
    for row in range(50):
        tracer.trace_row(row, foreground, records)
        tracer.end_of_row(row, records)
    full = [r for r in records if model.record_kind(r) == model.TABLE_FULL]
    assert full == [model.make_record(model.TABLE_FULL, 3, (4 + 2 * 64) | (30 << 8))]
    assert int(tracer.labels[40, 10]) == -1
    assert sum(model.record_kind(r) == model.OPEN for r in records) == 1
    assert sum(model.record_kind(r) == model.EXTRA for r in records) == 63


# INDEPENDENT CROSS-CHECKS

def components(foreground):
    seen = np.zeros(foreground.shape, dtype=bool)
    found = []
    for row, column in zip(*np.nonzero(foreground)):
        if seen[row, column]:
            continue
        stack = [(row, column)]
        seen[row, column] = True
        pixels = []
        while stack:
            r, c = stack.pop()
            pixels.append((r, c))
            for dr, dc in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                nr, nc = r + dr, c + dc
                if 0 <= nr < 256 and 0 <= nc < 256 and foreground[nr, nc] and not seen[nr, nc]:
                    seen[nr, nc] = True
                    stack.append((nr, nc))
        found.append(pixels)
    return found


def random_blobs(seed, count):
    rng = np.random.default_rng(seed)
    gray = np.zeros((256, 256), dtype=np.int64)
    for _ in range(count):
        r, c = rng.integers(0, 250, 2)
        h, w = rng.integers(1, 14, 2)
        gray[r:r + h, c:c + w] = 15
    for _ in range(count):
        r, c = rng.integers(0, 240, 2)
        gray[r:r + 10, c] = 15
        gray[r + 10, c:c + int(rng.integers(1, 12))] = 15
    return gray


def test_features_match_flood_fill():
    gray = random_blobs(5, 40)
    result = model.run_segment(gray_beats(gray) + flush(), grid_beats(0, [0] * 16), [], [])
    inner = np.zeros((256, 256), dtype=bool)
    inner[4:252, 4:252] = gray[4:252, 4:252] >= 8
    wanted = Counter()
    for pixels in components(inner):
        first_row, first_column = min(pixels)
        border = any(r in (4, 251) or c in (4, 251) for r, c in pixels)
        wanted[(model.OPEN if border else model.EXTRA, first_row, first_column)] += 1
    got = Counter((model.record_kind(r), (r >> 8) & 0xFF, r & 0xFF) for r in result.records
                  if model.record_kind(r) in (model.OPEN, model.EXTRA))
    assert not any(model.record_kind(r) == model.TABLE_FULL for r in result.records)
    assert len(wanted) > 20 and got == wanted


def test_epe_matches_brute_force():
    rng = np.random.default_rng(9)
    gray = random_blobs(6, 25)
    coeff = [1092, 874, 449, 148, 31]
    banks = model.RegisterBanks()
    frames = []
    for k in range(5):
        frames += [(0, 1, 0, 0x11 + 2 * k, coeff[k] & 0xFF), (0, 1, 0, 0x12 + 2 * k, coeff[k] >> 8)]
    frames.append((0, 1, 0, 0x20, 0))
    for frame in frames:
        banks.ring_write(frame[3], frame[4])
    settings = banks.committed_settings()
    values = model.band_values(gray, settings, None)
    threshold = settings.threshold
    foreground = np.zeros((256, 256), dtype=bool)
    foreground[4:252, 4:252] = values[4:252, 4:252] >= threshold

    # candidate targets at every printed boundary, shifted a little, two pixels apart
    candidates = []
    for r in range(4, 252):
        for c in range(4, 251):
            if foreground[r, c] != foreground[r, c + 1] and rng.random() < 0.3:
                candidates.append((0, 16 * c + 8 + int(rng.integers(-12, 13)), r, min(251, r + int(rng.integers(0, 15)))))
            if foreground[r - 1, c] != foreground[r, c] and rng.random() < 0.3:
                candidates.append((1, 16 * (r - 1) + 8 + int(rng.integers(-12, 13)), c, min(251, c + int(rng.integers(0, 15)))))
    distance = 32
    edges = []
    alive = np.zeros(256, dtype=np.int64)
    for edge in candidates:
        horizontal, position, first, last = edge
        if any(o[0] == horizontal and not (o[2] > last or o[3] < first) and abs(o[1] - position) < 32 for o in edges):
            continue
        target = model.TargetEdge(edge_word(position, first, last, 0, horizontal), distance)
        load, retire = target.load_row(), min(target.end, 251)
        profile = np.zeros(256, dtype=np.int64)
        profile[load:retire] = 1
        if (alive + profile).max() > 16:
            continue
        alive += profile
        edges.append(edge)
    edges.sort(key=lambda e: model.TargetEdge(edge_word(e[1], e[2], e[3], 0, e[0]), distance).start)
    words = [edge_word(p, f, l, i, h) for i, (h, p, f, l) in enumerate(edges)]
    result = model.run_segment(gray_beats(gray) + flush(), grid_beats(0, [0] * 16), words, frames, 16)

    targets = [model.TargetEdge(w, distance) for w in words]
    worst = {}
    for r in range(4, 252):
        crossings = []
        for c in range(4, 251):
            if foreground[r, c] != foreground[r, c + 1]:
                e0, e1 = int(values[r, c]), int(values[r, c + 1])
                crossings.append((c >> 1, c & 1, 16 * c + abs(16 * (threshold - e0)) // abs(e1 - e0), c))
        for c in range(4, 252):
            if r > 4 and foreground[r - 1, c] != foreground[r, c]:
                e0, e1 = int(values[r - 1, c]), int(values[r, c])
                crossings.append((c >> 1, 2 + (c & 1), 16 * (r - 1) + abs(16 * (threshold - e0)) // abs(e1 - e0), c))
        for _, lane, key, c in sorted(crossings):
            horizontal = 1 if lane >= 2 else 0
            eligible = [t for t in targets if t.horizontal == horizontal and t.start <= r <= t.end
                        and (not horizontal or t.first <= c <= t.last)]
            if not eligible:
                continue
            best = min(eligible, key=lambda t: (abs(key - t.position), t.position))
            if abs(key - best.position) > distance:
                continue
            epe = key - best.position
            if best.identifier not in worst or abs(epe) > abs(worst[best.identifier]):
                worst[best.identifier] = epe
    wanted = Counter()
    for t in targets:
        if t.identifier in worst:
            wanted[(model.EDGE, t.identifier, worst[t.identifier] & 0xFFF)] += 1
        else:
            wanted[(model.MISSING, t.identifier, 0)] += 1
    got = Counter((model.record_kind(r), r & 0xFF, (r >> 8) & 0xFFF) for r in result.records
                  if model.record_kind(r) in (model.EDGE, model.MISSING))
    assert len(targets) > 60 and sum(1 for k in wanted if k[0] == model.EDGE) > 30
    assert got == wanted


# BAND CUTS AND LATE EDGES

def test_band_cut_in_its_first_rows():
    # Band 1 is cut after 44 beats. Band 0 takes its last rows from band 2, band 2
    # keeps its own number and grid, and band 1 gives FRAMING and BAND_END alone.
    gray = np.zeros((256, 256), dtype=np.int64)
    gray[50:60, 50:60] = 15
    beats = gray_beats(gray) + gray_beats(np.zeros((256, 256), dtype=np.int64))[:44] + gray_beats(gray) + flush()
    grids = [beat for band in range(3) for beat in grid_beats(band, [0] * 16)]
    result = model.run_segment(beats, grids, [], [])
    assert [(band.number, band.lost, band.complete()) for band in result.bands] == [
        (0, False, True), (1, True, False), (2, False, True)]
    square = [model.make_record(model.EXTRA, band, 50 | (50 << 8)) for band in (0, 2)]
    assert result.records == [model.make_record(model.FRAMING, 1, 44 << 8), square[0],
                              model.make_record(model.BAND_END, 0), model.make_record(model.BAND_END, 1),
                              square[1], model.make_record(model.BAND_END, 2)]
    assert model.compared_records(result.records + [model.make_record(model.NO_BACKGROUND, 1)], set(), {1}) \
        == result.records


def cut_segment(gray, cut, coeff=(4095, 0, 0, 0, 0), edges=()):
    beats = gray_beats(gray)[:cut] + gray_beats(np.zeros((256, 256), dtype=np.int64)) + flush()
    grids = [beat for band in range(2) for beat in grid_beats(band, [0] * 16)]
    frames = [(0, model.RING_WRITE, 0, 0x11 + 2 * k, coeff[k] & 0xFF) for k in range(5)]
    frames += [(0, model.RING_WRITE, 0, 0x12 + 2 * k, coeff[k] >> 8) for k in range(5)]
    frames.append((0, model.RING_WRITE, 0, model.COMMIT_ADDRESS, 0))
    return model.run_segment(beats, grids, list(edges), frames)


def test_feature_at_a_cut():
    # Band 0 is cut in row 114 at beat 82, with blurred row 110 up to column 163. The
    # feature in columns 159 to 163 closes as one EXTRA, and its right side, against
    # the lost rest, makes no crossing.
    gray = np.zeros((256, 256), dtype=np.int64)
    gray[110, 159:164] = 15
    result = cut_segment(gray, 114 * 128 + 82)
    assert result.lost_bands == [0]
    assert result.records == [model.make_record(model.FRAMING, 0, 114 | (82 << 8)),
                              model.make_record(model.EXTRA, 0, 159 | (110 << 8)),
                              model.make_record(model.BAND_END, 0), model.make_record(model.BAND_END, 1)]

    # Target edges of a cut band are not modelled.
    try:
        cut_segment(gray, 114 * 128 + 82, edges=[edge_word(16 * 159 - 8, 110, 110, 1)])
    except model.ModelError as error:
        assert "has target edges" in str(error)
    else:
        raise AssertionError("a cut band with target edges ran")


def test_cut_beside_a_wide_blur():
    # Under a wide blur the last pixels before the cut take the lost rest as their right
    # neighbours, which the model leaves open. A feature there stops the model, and
    # one far from the cut does not.
    gray = np.zeros((256, 256), dtype=np.int64)
    gray[108:113, 150:164] = 15
    coeff = (1500, 700, 300, 0, 0)
    try:
        cut_segment(gray, 114 * 128 + 82, coeff)
    except model.ModelError as error:
        assert "depend on the lost rest" in str(error)
    else:
        raise AssertionError("a feature beside the cut ran under a wide blur")
    result = cut_segment(gray, 114 * 128 + 100, coeff)
    assert [model.record_kind(r) for r in result.records] == [model.FRAMING, model.EXTRA, model.BAND_END,
                                                              model.BAND_END]


def test_held_edge_and_late_retirement():
    # Band 2's edge, held until band 2's first blurred row, finds band 2 in the back end,
    # while sent at once it is dropped under band 0. An edge whose window starts at row 255
    # loads after the row-251 retirement and retires before BAND_END.
    gray = np.zeros((256, 256), dtype=np.int64)
    beats = 3 * gray_beats(gray) + flush()
    grids = [beat for band in range(3) for beat in grid_beats(band, [0] * 16)]
    words = [edge_word(2056, 255, 255, 3), edge_word(1000, 20, 30, 4, band=2)]
    band_end = [model.make_record(model.BAND_END, band) for band in range(3)]
    held = model.run_segment(beats, grids, words, [], edge_holds={1: 2 * 32768 + 4 * 128 + 10})
    assert held.records == [model.make_record(model.MISSING, 0, 3), band_end[0], band_end[1],
                            model.make_record(model.MISSING, 2, 4), band_end[2]]
    early = model.run_segment(beats, grids, words, [])
    assert early.records == [model.make_record(model.BAND_MISMATCH, 0, 2 | (1 << 8)),
                             model.make_record(model.MISSING, 0, 3)] + band_end


def test_overrun_at_the_first_word():
    # Band 1 overruns at its first word, so its edge never loads. The edge is dropped under
    # band 2 once the back end has moved on, and band 2 keeps its own number and records.
    gray = np.zeros((256, 256), dtype=np.int64)
    gray[50:60, 50:60] = 15
    beats = 3 * gray_beats(gray) + flush()
    grids = [beat for band in range(3) for beat in grid_beats(band, [0] * 16)]
    words = [edge_word(16 * 50 - 8, 50, 59, 7, band=1)]
    square = [model.make_record(model.EXTRA, band, 50 | (50 << 8)) for band in (0, 2)]
    band_end = [model.make_record(model.BAND_END, band) for band in range(3)]
    whole = model.run_segment(beats, grids, words, [])
    assert whole.records == [square[0], band_end[0], model.make_record(model.EDGE, 1, 7), band_end[1],
                             square[1], band_end[2]]
    lost = model.run_segment(beats, grids, words, [], start_overruns={1})
    assert lost.records == [square[0], band_end[0], band_end[1],
                            model.make_record(model.BAND_MISMATCH, 2, 1 | (1 << 8)), square[1], band_end[2]]


def test_short_grid():
    # A grid whose tlast comes on its first beat: one beat of cells, the rest unknown.
    whole = grid_beats(2, list(range(16)))
    grids = model.parse_grids([(1, whole[0][1])] + grid_beats(3, [5] * 16))
    assert [number for number, _ in grids] == [2, 3]
    assert grids[0][1] == [0, 1] + [None] * 14 and grids[1][1] == [5] * 16
    # No tlast on the eighth beat, or a stream that ends inside a grid: outside the interface.
    for beats in (whole[:7] + [(0, whole[7][1])] + whole, whole[:5]):
        try:
            model.parse_grids(beats)
        except model.ModelError:
            continue
        raise AssertionError("parse_grids took a grid without its tlast")


def test_short_grid_read_by_a_band():
    # Band 0's grid ends on its first beat; the band is sent, so it would read unknown cells.
    gray = np.zeros((256, 256), dtype=np.int64)
    try:
        model.run_segment(gray_beats(gray) + flush(), [(1, grid_beats(0, [0] * 16)[0][1])], [], [])
    except model.ModelError as error:
        assert "ended before its eighth beat" in str(error)
        return
    raise AssertionError("a band read a short grid without an error")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("PASS %s" % test.__name__)
        except Exception as error:
            failed += 1
            print("FAIL %s %s: %s" % (test.__name__, type(error).__name__, error))
    print("%d of %d checks failed" % (failed, len(TESTS)) if failed else "all %d checks passed" % len(TESTS))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
