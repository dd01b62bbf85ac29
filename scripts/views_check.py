#!/usr/bin/env python3
import argparse
import mmap
import os
import re
import sys

DESIGN = "orcas_epc"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
EDGE_TOLERANCE_UM = 0.001
CORNER_REACH_UM = 10.0          # a port "at the southeast corner" lies this close to the east edge

BIT = re.compile(r"^(.+)\[(\d+)\]$")


class Failures(list):
    def add(self, source, text):
        self.append(f"{source}: {text}")


def read_text(path, failures):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.add(os.path.basename(path), "missing or empty")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def group_bits(bits):
    """Port name to (direction, width) from per-bit names and directions."""
    ports = {}
    buses = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            ports[name] = (direction, 1)
    for name, members in buses.items():
        directions = set(members.values())
        direction = directions.pop() if len(directions) == 1 else "mixed"
        if sorted(members) != list(range(len(members))):
            direction = "gapped"
        ports[name] = (direction, len(members))
    return ports


# INTERFACE TABLE

def list_table_rows(lines):
    rows = []
    for line in lines:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   ") and rows:
            break
    return rows


def read_interface(path, failures):
    text = read_text(path, failures)
    if text is None:
        return None
    match = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not match or ".. list-table::" not in match.group(1):
        failures.add(path, "no port table under the heading Ports")
        return None
    rows = list_table_rows(match.group(1).split("\n"))
    if len(rows) < 2:
        failures.add(path, "the port table has no rows")
        return None
    header = [cell.lower() for cell in rows[0]]
    try:
        columns = [header.index(key) for key in ("port", "dir", "width", "edge")]
    except ValueError:
        failures.add(path, f"port table has columns {header}, not port, dir, width and edge")
        return None
    directions = {"in": "input", "out": "output", "inout": "inout"}
    ports = {}
    for row in rows[1:]:
        names_cell, direction_cell, width_cell, edge_cell = (row[column] for column in columns)
        names = re.findall(r"``([^`]+)``", names_cell)
        given_directions = [word.strip() for word in direction_cell.split(",")]
        widths = [word.strip() for word in width_cell.split(",")]
        if len(given_directions) == 1:
            given_directions *= len(names)
        if len(widths) == 1:
            widths *= len(names)
        edge = edge_cell.split()[0].lower() if edge_cell else ""
        if not names or len(given_directions) != len(names) or len(widths) != len(names) \
                or edge not in ("west", "east", "north", "south"):
            failures.add(path, f"cannot read the port row {row[:4]}")
            continue
        for name, direction, width in zip(names, given_directions, widths):
            if direction not in directions or not width.isdigit():
                failures.add(path, f"cannot read direction or width of {name}")
                continue
            ports[name] = {
                "direction": directions[direction],
                "width": int(width),
                "edge": edge,
                "corner": "southeast corner" in edge_cell,
            }
    return ports


# LEF

def read_lef(path, failures):
    text = read_text(path, failures)
    if text is None:
        return None
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        failures.add("LEF", "no MACRO section")
        return None
    body = macro.group(2)
    lef = {"name": macro.group(1), "pins": {}}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    lef["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    lef["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.split("\n"):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        lef["pins"][name] = {
            "direction": direction.group(1).lower() if direction else "none",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    return lef


# LIBERTY

class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.attributes = {}
        self.tables = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path, failures):
    text = read_text(path, failures)
    if text is None:
        return None
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for line in text.split("\n"):
        line = line.strip()
        opening = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
        attribute = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        table = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if opening:
            group = Group(opening.group(1), opening.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                failures.add(os.path.basename(path), "unbalanced braces")
                return None
            stack.pop()
        elif attribute:
            stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip('"')
        elif table:
            values = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(2))]
            stack[-1].tables[table.group(1)] = values
    if len(stack) != 1:
        failures.add(os.path.basename(path), "unbalanced braces")
        return None
    libraries = root.find("library")
    if not libraries:
        failures.add(os.path.basename(path), "no library group")
        return None
    return libraries[0]


def liberty_ports(library, failures, source):
    cells = [cell for cell in library.find("cell") if cell.argument == DESIGN]
    if not cells:
        failures.add(source, f"no cell {DESIGN}")
        return None, None
    cell = cells[0]
    widths = {}
    for bus_type in library.find("type"):
        widths[bus_type.argument] = int(bus_type.attributes.get("bit_width", 0))
    ports = {}
    pins = {}
    for pin in cell.find("pin") + cell.find("pg_pin"):
        if pin.argument in SUPPLIES:
            continue
        if BIT.match(pin.argument):
            failures.add(source, f"bit pin {pin.argument} outside its bus")
        ports[pin.argument] = (pin.attributes.get("direction", "none"), 1)
        pins[pin.argument] = pin
    for bus in cell.find("bus"):
        width = widths.get(bus.attributes.get("bus_type", ""), 0)
        members = bus.find("pin")
        if len(members) != width:
            failures.add(source, f"bus {bus.argument} has {len(members)} bit pins for a width of {width}")
        ports[bus.argument] = (bus.attributes.get("direction", "none"), width)
        for member in members:
            pins[member.argument] = member
    return ports, pins


# NETLIST, SPEF AND SDC

def read_netlist(path, failures):
    text = read_text(path, failures)
    if text is None:
        return None
    module = re.search(r"^module\s+" + DESIGN + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        failures.add("netlist", f"no module {DESIGN}")
        return None
    header = set(re.findall(r"[\w$]+", module.group(1)))
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), width)
    if header != set(ports):
        failures.add("netlist", f"header and declarations differ in {sorted(header ^ set(ports))}")
    return ports


def read_spef_ports(path, failures):
    source = os.path.basename(path)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.add(source, "missing or empty")
        return None
    directions = {"I": "input", "O": "output", "B": "inout"}
    design = None
    bits = {}
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif line.startswith("*") and section == "ports":
                section = None
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                bits[name.replace("\\", "")] = directions.get(direction, direction)
    if design != DESIGN:
        failures.add(source, f"design {design}, not {DESIGN}")
    if not bits:
        failures.add(source, "no *PORTS section before the first net")
        return None
    return group_bits(bits)


def glob_pattern(pattern):
    pattern = pattern.replace("\\", "")
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def check_sdc(path, names, failures):
    text = read_text(path, failures)
    if text is None:
        return 0
    source = os.path.basename(path)
    text = "\n".join(line for line in text.split("\n") if not line.lstrip().startswith("#"))
    calls = re.findall(r"get_ports\s+(\{[^}]*\}|\"[^\"]*\"|[^\s\]]+)", text)
    if "create_clock" not in text or not calls:
        failures.add(source, "no clock or no get_ports")
    patterns = set()
    for call in calls:
        patterns.update(word for word in call.strip('{}"').split() if not word.startswith("-"))
    for pattern in sorted(patterns):
        if "$" in pattern:
            failures.add(source, f"port pattern {pattern} holds a variable and cannot be checked")
        elif not any(glob_pattern(pattern).match(name) for name in names):
            failures.add(source, f"get_ports {pattern} matches no port")
    return len(patterns)


def gds_has_top(path, failures):
    source = os.path.basename(path)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.add(source, "missing or empty")
        return
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            failures.add(source, "does not start with a GDSII HEADER record")
        name = DESIGN.encode()
        name += b"\x00" * (len(name) % 2)
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            failures.add(source, f"no structure named {DESIGN}")


def read_die(path, failures):
    if not os.path.isfile(path):
        failures.add(os.path.basename(path), "missing")
        return None
    units = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith(("COMPONENTS", "PINS")):
                break
    failures.add(os.path.basename(path), "no UNITS and DIEAREA ahead of the components")
    return None


# COMPARISON

def compare_ports(reference, ports, source, failures):
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            failures.add(source, f"port {name} missing")
        elif name not in reference:
            failures.add(source, f"port {name} is not in the interface table")
        elif ports[name] != (reference[name]["direction"], reference[name]["width"]):
            direction, width = ports[name]
            failures.add(source, f"port {name} is {direction} {width} bit(s), the interface gives "
                         f"{reference[name]['direction']} {reference[name]['width']}")


def check_lef_geometry(lef, die, reference, failures):
    if lef["size"] is None:
        failures.add("LEF", "no SIZE")
        return
    width, height = lef["size"]
    if die:
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        if abs(width - die_width) > EDGE_TOLERANCE_UM or abs(height - die_height) > EDGE_TOLERANCE_UM \
                or any(abs(value) > EDGE_TOLERANCE_UM for value in lef["origin"]):
            failures.add("LEF", f"outline {width} x {height} um at {lef['origin']}, "
                         f"the die is {die_width:g} x {die_height:g} um at ({die[0]:g}, {die[1]:g})")

    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = BIT.match(name).group(1) if BIT.match(name) else name
        if port not in reference:
            continue
        expected = reference[port]["edge"]
        if not pin["shapes"]:
            failures.add("LEF", f"pin {name} has no shape")
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            sides = set()
            if x1 <= EDGE_TOLERANCE_UM:
                sides.add("west")
            if x2 >= width - EDGE_TOLERANCE_UM:
                sides.add("east")
            if y1 <= EDGE_TOLERANCE_UM:
                sides.add("south")
            if y2 >= height - EDGE_TOLERANCE_UM:
                sides.add("north")
            if sides != {expected}:
                failures.add("LEF", f"pin {name} at ({x1}, {y1}) lies on {sorted(sides) or 'no edge'}, "
                             f"the plan puts it on the {expected} edge")
            if layer not in SIGNAL_LAYERS:
                failures.add("LEF", f"pin {name} is on {layer}, outside the signal layers")
            if reference[port]["corner"] and x2 < width - CORNER_REACH_UM:
                failures.add("LEF", f"pin {name} at x = {x1} um is not at the southeast corner")

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            failures.add("LEF", f"supply pin {name} missing")
            continue
        if pin["use"] != use:
            failures.add("LEF", f"supply pin {name} has USE {pin['use']}, not {use}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            failures.add("LEF", f"supply pin {name} is on {sorted(layers)}, not on M8 and M9 alone")
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
            failures.add("LEF", f"unexpected supply pin {name}")


# TIMING SUMMARY

def interpolate(index, values, load):
    if len(index) != len(values) or not index:
        return max(values) if values else None
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return values[low] + (values[low + 1] - values[low]) * (load - index[low]) / span
    return values[0]


def output_loads(path):
    loads = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[(all_outputs|get_ports\s+(\{[^}]*\}|[^\s\]]+))\]", line)
            if match:
                loads.append((match.group(3).strip("{} ") if match.group(3) else "*", float(match.group(1))))
    return loads


def port_timing(pins, port, load):
    """Worst setup, hold and clock-to-output over the port's bits, with their clocks."""
    worst = {}
    for name, pin in pins.items():
        if name != port and not name.startswith(port + "["):
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                key = kind.split("_")[0]
                value = max(group.tables.get("values", [float("-inf")])[0]
                            for group in timing.children if group.kind.endswith("_constraint"))
            elif kind == "rising_edge":
                key = "output"
                value = max(interpolate(group.tables.get("index_1", []), group.tables.get("values", []), load)
                            for group in timing.children if group.kind in ("cell_rise", "cell_fall"))
            else:
                continue
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, clock)
    return worst


def print_pins(lef, reference):
    print("views_check: pins by group, um along the edge, die coordinates")
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        port = BIT.match(name).group(1) if BIT.match(name) else name
        if port not in reference:
            continue
        edge = reference[port]["edge"]
        group = groups.setdefault((port.split("_")[0], edge), {"layers": set(), "along": []})
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            group["layers"].add(layer)
            group["along"] += [y1, y2] if edge in ("west", "east") else [x1, x2]
    for (prefix, edge), group in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]["along"]))):
        axis = "y" if edge in ("west", "east") else "x"
        print(f"  {prefix + '*':13} {edge:6} {','.join(sorted(group['layers'])):6} "
              f"{axis} = {min(group['along']):.2f} to {max(group['along']):.2f}")


def print_summary(libraries, reference, loads):
    print("views_check: worst over the bits, ps; outputs at the SDC load, max of rise and fall")
    print(f"  {'port':18} {'clock':13}" + "".join(f"{corner + ' ' + key:>12}" for corner in CORNERS
                                               for key in ("setup", "hold", "output")))
    for port in sorted(reference):
        load = 0.0
        for pattern, value in loads:
            bit = BIT.match(pattern)
            if glob_pattern(pattern).match(port) or (bit and bit.group(1) == port) or \
                    pattern == "*" and reference[port]["direction"] == "output":
                load = value
        cells = []
        clocks = set()
        for corner in CORNERS:
            worst = port_timing(libraries[corner][1], port, load)
            for key in ("setup", "hold", "output"):
                cells.append(f"{worst[key][0]:12.1f}" if key in worst else f"{'-':>12}")
                if key in worst:
                    clocks.add(worst[key][1])
        if clocks:
            print(f"  {port:18} {','.join(sorted(clocks)):13}" + "".join(cells))
    for corner in CORNERS:
        clock = libraries[corner][1].get("clk")
        paths = {}
        for timing in clock.find("timing") if clock else []:
            values = [group.tables.get("values", [0])[0] for group in timing.children]
            paths[timing.attributes.get("timing_type")] = (min(values), max(values))
        if "min_clock_tree_path" in paths and "max_clock_tree_path" in paths:
            print(f"  clk tree in the {corner} model: {paths['min_clock_tree_path'][0]:.1f} to "
                  f"{paths['max_clock_tree_path'][1]:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to each other and to the plan.")
    parser.add_argument("--views", required=True, help="folder written by make views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--interface", required=True, help="doc/interface.rst")
    arguments = parser.parse_args()
    failures = Failures()
    views = arguments.views

    reference = read_interface(arguments.interface, failures)
    die = read_die(arguments.def_file, failures)
    if not reference:
        for line in failures:
            print(f"FAIL views_check: {line}")
        print("FAIL views_check: no interface table to check against")
        return 1

    lef = read_lef(os.path.join(views, f"{DESIGN}.lef"), failures)
    if lef:
        if lef["name"] != DESIGN:
            failures.add("LEF", f"macro {lef['name']}, not {DESIGN}")
        signal_bits = {name: pin["direction"] for name, pin in lef["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND")}
        compare_ports(reference, group_bits(signal_bits), "LEF", failures)
        check_lef_geometry(lef, die, reference, failures)

    libraries = {}
    for corner in CORNERS:
        source = f"{DESIGN}_{corner}.lib"
        library = read_liberty(os.path.join(views, source), failures)
        if library is None:
            continue
        ports, pins = liberty_ports(library, failures, source)
        if ports is not None:
            compare_ports(reference, ports, source, failures)
            libraries[corner] = (library, pins)

    netlist = read_netlist(os.path.join(views, f"{DESIGN}.v"), failures)
    if netlist is not None:
        compare_ports(reference, netlist, "netlist", failures)

    for corner in CORNERS:
        source = f"{DESIGN}_{corner}.spef"
        spef = read_spef_ports(os.path.join(views, source), failures)
        if spef is not None:
            compare_ports(reference, spef, source, failures)

    names = set(reference)
    for name, port in reference.items():
        if port["width"] > 1:
            names.update(f"{name}[{bit}]" for bit in range(port["width"]))
    patterns = 0
    for sdc in [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS] + \
            [f"model_{corner}.sdc" for corner in CORNERS]:
        patterns += check_sdc(os.path.join(views, sdc), names, failures)

    gds_has_top(os.path.join(views, f"{DESIGN}.gds"), failures)

    if failures:
        for line in failures:
            print(f"FAIL views_check: {line}")
        print(f"FAIL views_check: {len(failures)} problem(s) in {views}")
        return 1
    width, height = lef["size"]
    print(f"views_check: {len(reference)} ports agree in the LEF, both Liberty models, the netlist and both SPEF; "
          f"{patterns} port patterns of the SDCs match; outline {width:g} x {height:g} um equals the die; "
          f"pins on their planned edges; VDD and VSS on M8 and M9")
    print_pins(lef, reference)
    print_summary(libraries, reference, output_loads(os.path.join(views, f"{DESIGN}_func_slow.sdc")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
