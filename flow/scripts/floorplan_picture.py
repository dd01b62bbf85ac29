import re
import sys
from collections import Counter, defaultdict

import pya

# Run by KLayout: klayout -zz -r floorplan_picture.py -rd data=FILE -rd output=PNG
WIDTH = 1200
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)[./]")
MAX_VOTING_FANOUT = 32

# Distinct colours, handed out by unit size
PALETTE = [
    "#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
    "#f032e6", "#bfef45", "#9a6324", "#469990", "#ffe119", "#800000",
    "#000075", "#808000", "#fabed4", "#dcbeff", "#aaffc3", "#ffd8b1",
    "#1f77b4", "#8c564b", "#17becf", "#bcbd22", "#e377c2", "#7f7f7f",
]
TOP_COLOUR = "#b0b0b0"
CLOCK_COLOUR = "#404040"
INK = "#000000"
SPARE_NAME = re.compile(r"^spare_(\d+)_")


def fail(message):
    print("floorplan picture: " + message, file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


def tint(colour, share):
    value = int(colour[1:], 16)
    channels = [(value >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(channel * share + 255 * (1 - share)) for channel in channels]
    return "#%02x%02x%02x" % tuple(mixed)


# READ DATA
cells = {}
macros = []
pins = []
nets = []
with open(data) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "dbu":
            dbu = int(fields[1])
        elif kind == "die":
            die = pya.Box(*map(int, fields[1:5]))
        elif kind == "cell":
            cells[int(fields[1])] = (fields[2], pya.Box(*map(int, fields[3:7])))
        elif kind == "macro":
            macros.append((int(fields[1]), fields[2], pya.Box(*map(int, fields[3:7]))))
        elif kind == "pin":
            pins.append((fields[1], pya.Box(*map(int, fields[2:6]))))
        elif kind == "net":
            nets.append((fields[1], unit_of(fields[2]), [int(member) for member in fields[3:]]))
if not cells:
    fail("no cells in " + data)

# Spare cells (flow/scripts/spares.tcl) are drawn as one marker a cluster.
clusters = defaultdict(list)
for identifier, (name, box) in list(cells.items()):
    match = SPARE_NAME.match(name)
    if match:
        clusters[match.group(1)].append(box)
        del cells[identifier]

# UNITS BY NAME
label = {identifier: unit_of(name) for identifier, (name, box) in cells.items()}
for identifier, name, box in macros:
    label[identifier] = unit_of(name)
if not any(label.values()):
    fail("no cell carries a unit name")

# UNITS BY CONNECTION
# Synthesis renames most gates, and repair adds buffers without a hierarchy,
# so an unnamed cell takes the unit that most of its signal neighbours have.
neighbours = defaultdict(list)
clock_only = set()
signal_cells = set()
for sig_type, net_unit, members in nets:
    if sig_type == "CLOCK":
        clock_only.update(members)
        continue
    signal_cells.update(members)
    if len(members) > MAX_VOTING_FANOUT:
        continue
    for member in members:
        neighbours[member].append((net_unit, members))
clock_only -= signal_cells

pending = [identifier for identifier in cells if label[identifier] is None and identifier not in clock_only]
while pending:
    decided = {}
    for identifier in pending:
        votes = Counter()
        for net_unit, members in neighbours[identifier]:
            if net_unit:
                votes[net_unit] += 1
            for member in members:
                if member != identifier and label.get(member):
                    votes[label[member]] += 1
        if votes:
            decided[identifier] = votes.most_common(1)[0][0]
    if not decided:
        break
    label.update(decided)
    pending = [identifier for identifier in pending if identifier not in decided]

# COLOURS
count = Counter(label[identifier] for identifier in cells if label[identifier])
units = sorted({unit for unit in label.values() if unit})
if len(units) > len(PALETTE):
    fail("%d units for %d colours" % (len(units), len(PALETTE)))
by_size = sorted(units, key=lambda unit: (-count[unit], unit))
colour = {unit: PALETTE[index] for index, unit in enumerate(by_size)}

# Legend runs west to east, which follows the data flow
centre_x = defaultdict(list)
for identifier, (name, box) in cells.items():
    if label[identifier]:
        centre_x[label[identifier]].append(box.center().x)
for identifier, name, box in macros:
    if label[identifier]:
        centre_x[label[identifier]].append(box.center().x)
units.sort(key=lambda unit: sum(centre_x[unit]) / len(centre_x[unit]))

# VIEW GEOMETRY
margin = die.height() // 10
legend_width = die.width() * 3 // 10
world = pya.Box(die.left - margin, die.bottom - margin, die.right + margin + legend_width, die.top + margin)
pixel = world.width() / WIDTH
height = round(world.height() / pixel)

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("floorplan")
layers = []


def layer(fill, frame, width=1, hollow=False):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, width, hollow))
    return top.shapes(index)


def text(shapes, string, x, y, size, halign=0, valign=1, vertical=False):
    item = pya.Text(string, pya.Trans(pya.Trans.R90 if vertical else pya.Trans.R0, round(x), round(y)))
    item.size = round(size * pixel)
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


# CELLS
cell_shapes = {unit: layer(colour[unit], colour[unit]) for unit in units}
top_shapes = layer(TOP_COLOUR, TOP_COLOUR)
clock_shapes = layer(CLOCK_COLOUR, CLOCK_COLOUR)
for identifier, (name, box) in cells.items():
    if label[identifier]:
        cell_shapes[label[identifier]].insert(box)
    elif identifier in clock_only:
        clock_shapes.insert(box)
    else:
        top_shapes.insert(box)

# Each cluster is 3.9 x 0.5 um, a few pixels, so its marker is a black
# square of 9 pixels round its centre.
spare_shapes = layer(INK, INK)
spare_half = 4.5 * pixel
for boxes in clusters.values():
    bound = pya.Box()
    for box in boxes:
        bound += box
    centre = bound.center()
    spare_shapes.insert(pya.Box(centre.x - spare_half, centre.y - spare_half, centre.x + spare_half, centre.y + spare_half))

die_shapes = layer(INK, "#606060", 2, hollow=True)
die_shapes.insert(die)

# MACROS
# Texts take the view's text colour, and their layer is white because the
# view marks each text origin with a dot in the layer colour.
words = layer("#ffffff", "#ffffff")
words_index = layers[-1][0]
for identifier, name, box in macros:
    unit = label[identifier]
    shapes = layer(tint(colour[unit], 0.45) if unit else "#e0e0e0", INK, 2)
    shapes.insert(box)
    short = name.replace("\\", "").split(".")
    caption = short[-2] if len(short) > 1 else short[0]
    vertical = box.height() > box.width()
    length = (box.height() if vertical else box.width()) / pixel
    size = min(13, length / (0.9 * len(caption) + 1))
    text(words, caption, box.center().x, box.center().y, size, 1, 1, vertical)

# PINS
# Pins are a few nanometres wide, so each gets a tick outside the die edge.
tick = 6 * pixel
pin_shapes = layer(INK, INK)
places = defaultdict(list)
for name, box in pins:
    centre = box.center()
    distance = {
        "west": centre.x - die.left,
        "east": die.right - centre.x,
        "south": centre.y - die.bottom,
        "north": die.top - centre.y,
    }
    side = min(distance, key=distance.get)
    if side == "west":
        pin_shapes.insert(pya.Box(die.left - tick, centre.y - pixel, die.left, centre.y + pixel))
    elif side == "east":
        pin_shapes.insert(pya.Box(die.right, centre.y - pixel, die.right + tick, centre.y + pixel))
    elif side == "south":
        pin_shapes.insert(pya.Box(centre.x - pixel, die.bottom - tick, centre.x + pixel, die.bottom))
    else:
        pin_shapes.insert(pya.Box(centre.x - pixel, die.top, centre.x + pixel, die.top + tick))
    along = centre.y if side in ("west", "east") else centre.x
    places[(side, name.split("_")[0])].append((along, name.split("[")[0]))

# Interface names along each edge
# Each run of pins of one interface gets a caption, and captions that would
# overlap move outward by a line.
captions = defaultdict(list)
for (side, prefix), members in places.items():
    members.sort()
    runs = [[members[0]]]
    gap = (die.height() if side in ("west", "east") else die.width()) / 4
    for member in members[1:]:
        if member[0] - runs[-1][-1][0] > gap:
            runs.append([])
        runs[-1].append(member)
    for run in runs:
        caption = run[0][1] if len(run) == 1 else prefix
        captions[side].append(((run[0][0] + run[-1][0]) / 2, caption))

size = 11
for side, entries in captions.items():
    lines = []
    for middle, caption in sorted(entries):
        half = (0.45 * size * len(caption) + 4) * pixel
        line = 0
        while line < len(lines) and lines[line] > middle - half:
            line += 1
        if line == len(lines):
            lines.append(None)
        lines[line] = middle + half
        offset = tick + (3 + 14 * line) * pixel
        if side == "west":
            text(words, caption, die.left - offset, middle, size, 1, 2, True)
        elif side == "east":
            text(words, caption, die.right + offset, middle, size, 1, 0, True)
        elif side == "south":
            text(words, caption, middle, die.bottom - offset, size, 1, 0)
        else:
            text(words, caption, middle, die.top + offset, size, 1, 2)

# LEGEND
row = 19 * pixel
swatch = 12 * pixel
left = die.right + margin
y = die.top - row / 2
entries = [(unit, cell_shapes[unit]) for unit in units]
entries += [("top level", top_shapes), ("clock tree", clock_shapes)]
for caption, shapes in entries:
    shapes.insert(pya.Box(left, y - swatch / 2, left + swatch, y + swatch / 2))
    text(words, caption, left + swatch + 6 * pixel, y, 12)
    y -= row

y -= row / 2
outline = layer("#ffffff", INK, 2)
outline.insert(pya.Box(left, y - swatch / 2, left + swatch, y + swatch / 2))
text(words, "macro", left + swatch + 6 * pixel, y, 12)
y -= row
if clusters:
    spare_shapes.insert(pya.Box(left + swatch / 2 - spare_half, y - spare_half, left + swatch / 2 + spare_half, y + spare_half))
    text(words, "spare cluster", left + swatch + 6 * pixel, y, 12)
    y -= row
pin_shapes.insert(pya.Box(left, y - pixel, left + swatch, y + pixel))
text(words, "I/O pin", left + swatch + 6 * pixel, y, 12)
y -= 1.5 * row

bar = 50 * dbu
pin_shapes.insert(pya.Box(left, y - pixel, left + bar, y + pixel))
text(words, "50 um", left + bar / 2, y - 4 * pixel, 12, 1, 0)

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", INK)
view.set_config("text-lazy-rendering", "false")
view.set_config("default-text-size", "0")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
layers.sort(key=lambda entry: entry[0] == words_index)
for index, fill, frame, width, hollow in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(output, WIDTH, height, 0, 1, 0, pya.DBox(world.left * layout.dbu, world.bottom * layout.dbu, world.right * layout.dbu, world.top * layout.dbu), False)
print("floorplan picture: %d cells, %d units, %d macros, %d pins, %d spare clusters, %s" % (len(cells), len(units), len(macros), len(pins), len(clusters), output))
for unit in units:
    print("  %-22s %6d" % (unit, count[unit]))
print("  %-22s %6d" % ("top level", sum(1 for identifier in cells if not label[identifier] and identifier not in clock_only)))
print("  %-22s %6d" % ("clock tree", sum(1 for identifier in cells if not label[identifier] and identifier in clock_only)))
