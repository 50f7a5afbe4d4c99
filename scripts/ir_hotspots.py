#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import InputError, read_voltages  # noqa: E402

HOT_SHARE = 0.75
MACRO_CLASSES = {"fakeram_256x128": "SRAM", "trg_tile": "tile"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clk_)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(input|output|place|load_slew|wire|fanout|max_length|rebuffer|split)\d+$")
UNNAMED = re.compile(r"^_\d+_$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ")
PIN = re.compile(r"\( (\S+) (\S+) \)")
# The kit's rails are M1 and M2, so an M2 to M3 via is where a rail is fed from the grid above.
RAIL_VIA = ("M2", "M3")
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")

# Scan stitching and clock pins join cells of different units, and so do nets as wide as a reset or
# an enable, so none of them carries a unit to an unnamed cell.
CROSSING_PINS = {"SI", "SE", "CLK"}
NET_PIN_LIMIT = 32
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    layout = {"units": None, "die": None, "design": None, "masters": {}, "places": {}, "nets": []}
    declared = {}
    section = None
    statement = []
    start = 0
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                stripped = line.strip()
                if section is None:
                    fields = stripped.split()
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        layout["units"] = int(fields[3])
                    elif stripped.startswith("DESIGN "):
                        layout["design"] = fields[1]
                    elif stripped.startswith("DIEAREA"):
                        layout["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    elif len(fields) == 3 and fields[0] in ("COMPONENTS", "NETS") and fields[2] == ";":
                        section = fields[0]
                        declared[section] = int(fields[1])
                    continue
                if stripped == f"END {section}":
                    if statement:
                        raise InputError(f"{section} entry at line {start} of {path} has no end")
                    section = None
                    continue
                if not statement:
                    if not stripped.startswith("- "):
                        raise InputError(f"line {number} of {path} starts no {section} entry: {stripped[:80]}")
                    start = number
                # Routing of a net follows its pins after the first '+', and only the pins are kept.
                if section == "COMPONENTS" or not any("+" in part for part in statement):
                    statement.append(stripped)
                if stripped.endswith(";"):
                    entry = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        read_component(layout, entry, path, start)
                    else:
                        read_net(layout, entry, path, start)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise InputError(f"cannot read {path}: {error}")

    if layout["units"] is None or layout["die"] is None or len(layout["die"]) < 4:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    if len(layout["masters"]) != declared["COMPONENTS"] or len(layout["nets"]) != declared["NETS"]:
        raise InputError(f"{path} declares {declared['COMPONENTS']} components and {declared['NETS']} nets, "
                         f"holds {len(layout['masters'])} and {len(layout['nets'])}")
    if not layout["masters"]:
        raise InputError(f"{path} has no components")
    units = layout["units"]
    xs, ys = layout["die"][0::2], layout["die"][1::2]
    layout["die"] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    return layout


def read_component(layout, entry, path, number):
    fields = entry.split()
    placement = PLACEMENT.search(" ".join(fields) + " ")
    if len(fields) < 4 or fields[0] != "-" or not entry.endswith(";") or not placement:
        raise InputError(f"component at line {number} of {path} is not read as placed: {entry[:80]}")
    name = plain(fields[1])
    if name in layout["masters"]:
        raise InputError(f"component {name} appears twice in {path}")
    units = layout["units"] or 1
    layout["masters"][name] = fields[2]
    layout["places"][name] = (int(placement[1]) / units, int(placement[2]) / units, placement[3])


def read_net(layout, entry, path, number):
    head = entry.split(" + ")[0].rstrip(" ;")
    pins = PIN.findall(head)
    rest = PIN.sub(" ", head).split()
    if len(rest) != 2 or rest[0] != "-":
        raise InputError(f"net at line {number} of {path} is not read: {entry[:80]}")
    layout["nets"].append([(plain(instance), pin) for instance, pin in pins if instance != "PIN"])


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as text:
                for line in text:
                    fields = line.split()
                    if fields[:1] == ["MACRO"] and len(fields) == 2:
                        macro = fields[1]
                    elif fields[:1] == ["SIZE"] and macro:
                        if len(fields) != 5 or fields[2] != "BY":
                            raise InputError(f"cannot read the size of {macro} in {path}: {line.strip()}")
                        sizes[macro] = (float(fields[1]), float(fields[3]))
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise InputError(f"cannot read {path}: {error}")
    return sizes


# INSTANCE POWER
# The IR run's own script holds the power it put on each instance, macros included.
def read_power(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.startswith("set ::so::watts ")]
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    match = re.fullmatch(r"set ::so::watts \[list (.*)\]", lines[0]) if len(lines) == 1 else None
    if not match:
        raise InputError(f"{path} has no single instance power list (set ::so::watts)")
    quoted = r'"((?:[^"\\]|\\.)*)"'
    items = re.findall(quoted, match[1])
    if re.sub(quoted, "", match[1]).strip() or len(items) % 2:
        raise InputError(f"the instance power list of {path} is not read as name and watts pairs")
    power = {}
    for name, value in zip(items[0::2], items[1::2]):
        try:
            watts = float(value)
        except ValueError:
            raise InputError(f"power {value!r} of {name} in {path} is not a number")
        if not math.isfinite(watts) or watts < 0:
            raise InputError(f"power {value} of {name} in {path} is not a power")
        power[plain(name)] = watts
    if not power:
        raise InputError(f"{path} puts power on no instance")
    return power


# SEGMENT CURRENTS
def read_segments(path, grid):
    largest = {}
    rail_vias = defaultdict(list)
    count = 0
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            missing = set(CURRENT_COLUMNS) - set(reader.fieldnames or [])
            if missing:
                raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
            for row in reader:
                if None in row:
                    raise InputError(f"line {reader.line_num} of {path} has more fields than the header")
                try:
                    x = (float(row["Node0 X location"]) + float(row["Node1 X location"])) / 2
                    y = (float(row["Node0 Y location"]) + float(row["Node1 Y location"])) / 2
                    amps = float(row["Current"])
                except (TypeError, ValueError) as error:
                    raise InputError(f"unreadable row at line {reader.line_num} of {path}: {error}")
                layers = (row["Node0 Layer"], row["Node1 Layer"])
                if not all(math.isfinite(value) for value in (x, y, amps)) or amps < 0 or not all(layers):
                    raise InputError(f"line {reader.line_num} of {path} is not a segment current")
                place = grid.bin(x, y, f"segment at line {reader.line_num} of {path}")
                if layers == RAIL_VIA:
                    rail_vias[round(y, 3)].append(x)
                if place not in largest or amps > largest[place][0]:
                    layer = layers[0] if layers[0] == layers[1] else f"{layers[0]}-{layers[1]}"
                    largest[place] = (amps, layer, x, y)
                count += 1
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not count:
        raise InputError(f"no segments in {path}")
    for row in rail_vias.values():
        row.sort()
    return largest, rail_vias


def nearest_via(rail_vias, x, y):
    row = rail_vias.get(round(y, 3))
    if not row:
        return None
    index = bisect.bisect_left(row, x)
    return min(abs(row[place] - x) for place in (index - 1, index) if 0 <= place < len(row))


# BINS
class Grid:
    def __init__(self, die, size):
        self.left, self.bottom, self.right, self.top = die
        self.size = size
        self.columns = max(1, math.ceil((self.right - self.left) / size - 1e-9))
        self.rows = max(1, math.ceil((self.top - self.bottom) / size - 1e-9))

    def bin(self, x, y, where):
        # Nodes on the die edge belong to the last bin.
        slack = 0.01
        if not (self.left - slack <= x <= self.right + slack and self.bottom - slack <= y <= self.top + slack):
            raise InputError(f"{where} at {x:.3f}, {y:.3f} lies outside the die")
        column = min(max(int((x - self.left) / self.size), 0), self.columns - 1)
        row = min(max(int((y - self.bottom) / self.size), 0), self.rows - 1)
        return column, row

    def box(self, place):
        column, row = place
        left = self.left + column * self.size
        bottom = self.bottom + row * self.size
        return left, bottom, min(left + self.size, self.right), min(bottom + self.size, self.top)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CLASSES
def unit_of(name, design):
    parts = name.split(".")
    if len(parts) == 1:
        return design
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def classify(name, master):
    if master in MACRO_CLASSES:
        return MACRO_CLASSES[master]
    if not STANDARD_CELL.search(master):
        return f"macro {master}"
    if master.startswith(PHYSICAL_ONLY):
        return "fill and taps"
    if master.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if HOLD.match(name):
        return "hold and delay cells"
    if REPAIR.match(name):
        return "repair and port buffers"
    if master.startswith("HB"):
        return "hold and delay cells"
    return None


# Synthesis leaves most gates with a bare number for a name. A gate belongs to the unit whose registers
# its output reaches, so labels spread from the named registers and gates back through the drivers of
# their inputs, wave by wave, each gate taking the unit that most of its labelled loads have. Gates that
# reach no register, such as those driving ports, take the unit most of their neighbours have.
def attribute_units(layout, classes):
    design = layout["design"] or "top level"
    labels = {}
    candidates = set()
    for name, kind in classes.items():
        if kind is None and UNNAMED.match(name):
            candidates.add(name)
        elif kind is None or (kind == "clock gates" and "." in name):
            labels[name] = unit_of(name, design)
        elif kind in ("hold and delay cells", "repair and port buffers"):
            candidates.add(name)

    loads = defaultdict(list)
    drivers_of = defaultdict(list)
    members = []
    nets_of = defaultdict(list)
    for pins in layout["nets"]:
        pins = [(instance, pin) for instance, pin in pins
                if pin not in CROSSING_PINS and (instance in labels or instance in candidates)]
        drivers = [instance for instance, pin in pins if pin in OUTPUT_PINS]
        sinks = [instance for instance, pin in pins if pin not in OUTPUT_PINS]
        for driver in drivers:
            loads[driver].extend(sinks)
        for sink in sinks:
            drivers_of[sink].extend(drivers)
        cells = sorted({instance for instance, pin in pins})
        if 2 <= len(cells) <= NET_PIN_LIMIT:
            for instance in cells:
                nets_of[instance].append(len(members))
            members.append(cells)

    known = dict(labels)
    waves = [
        (lambda instance: loads[instance], lambda instance: drivers_of[instance]),
        (lambda instance: [other for net in nets_of[instance] for other in members[net] if other != instance],
         lambda instance: [other for net in nets_of[instance] for other in members[net]]),
    ]
    for voters, reached in waves:
        frontier = {other for instance in known for other in reached(instance)
                    if other in candidates and other not in known}
        while frontier:
            found = {}
            for instance in sorted(frontier):
                votes = Counter(known[other] for other in voters(instance) if other in known)
                if votes:
                    found[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
            known.update(found)
            frontier = {other for instance in found for other in reached(instance)
                        if other in candidates and other not in known}
    return known, set(labels)


def content_class(name, kind, units):
    if kind is not None:
        return kind
    if name in units:
        return f"logic {units[name]}"
    return "logic, unattributed"


# REPORT
def figures(drop, supply):
    return round(1000 * drop, 4), round(100 * drop / supply, 5)


def main():
    parser = argparse.ArgumentParser(description="Hot spots of a sign-off IR map and what they hold.")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("--current", required=True, help="NET.current.csv of the same run")
    parser.add_argument("--power", required=True, help="NET.tcl of the same run, with the power of each instance")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the analysed layout")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the sizes of the macros")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: its voltage is its drop")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin-um", type=float, required=True)
    parser.add_argument("--name", default="ir_hotspots")
    parser.add_argument("--json", required=True, help="file to write the figures to")
    arguments = parser.parse_args()

    try:
        if arguments.bin_um <= 0 or arguments.supply <= 0:
            raise InputError("--bin-um and --supply must be positive")
        layout = read_def(arguments.layout)
        grid = Grid(layout["die"], arguments.bin_um)
        sizes = read_sizes(arguments.lef)
        power = read_power(arguments.power)
        net, rows = read_voltages(arguments.voltage, arguments.supply, arguments.ground, named=True)

        # MAP AGAINST LAYOUT
        worst_node = {}
        bins = {}
        bin_drops = defaultdict(list)
        drops = []
        for instance, x, y, drop in rows:
            instance = plain(instance)
            if instance not in layout["masters"]:
                raise InputError(f"{instance} of {arguments.voltage} is not in {arguments.layout}: "
                                 "the DEF is not the analysed layout")
            place = grid.bin(x, y, f"node of {instance} in {arguments.voltage}")
            drops.append(drop)
            bin_drops[place].append(drop)
            if instance not in worst_node or drop > worst_node[instance][0]:
                worst_node[instance] = (drop, place, x, y)
            # Between nodes of equal drop, the one that draws the most current names the bin.
            rank = (drop, power.get(instance, 0.0), instance)
            if place not in bins or rank > bins[place][4]:
                bins[place] = (drop, instance, x, y, rank)
        unplaced = sorted(set(power) - set(worst_node))
        if unplaced:
            raise InputError(f"{len(unplaced)} powered instances have no node in {arguments.voltage}, "
                             f"such as {unplaced[0]}")
        peak = max(bins.values(), key=lambda value: value[4])
        if peak[0] <= 0:
            raise InputError(f"{arguments.voltage} shows no drop")
        segments, rail_vias = read_segments(arguments.current, grid)
        macros = {}
        for name, master in layout["masters"].items():
            if not STANDARD_CELL.search(master):
                if master not in sizes:
                    raise InputError(f"no SIZE for macro {master} ({name}) in the LEF files")
                x, y, orient = layout["places"][name]
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros[name] = (x, y, x + width, y + height)
    except InputError as error:
        print(f"error: {error}")
        print(f"CHECK {arguments.name} FAIL error")
        return 1

    # HOT BINS
    supply = arguments.supply
    threshold = HOT_SHARE * peak[0]
    left = {place for place, value in bins.items() if value[0] > threshold}
    regions = []
    while left:
        seed = min(left)
        left.discard(seed)
        region = [seed]
        for column, row in region:
            for step in ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)):
                neighbour = (column + step[0], row + step[1])
                if neighbour in left:
                    left.discard(neighbour)
                    region.append(neighbour)
        regions.append(set(region))

    # CONTENTS
    classes = {name: classify(name, master) for name, master in layout["masters"].items()}
    units, named = attribute_units(layout, classes)
    members = defaultdict(list)
    for instance, (drop, place, x, y) in worst_node.items():
        members[place].append(instance)

    described = []
    for region in regions:
        boxes = [grid.box(place) for place in region]
        inside = [item for place in region for item in members[place]]
        node_drops = [drop for place in region for drop in bin_drops[place]]
        worst = max((bins[place] for place in region), key=lambda value: value[4])
        contents = defaultdict(lambda: {"instances": 0, "current_ma": 0.0, "by_connection": 0, "names": []})
        for instance in inside:
            kind = classes[instance]
            group = contents[content_class(instance, kind, units)]
            group["instances"] += 1
            group["current_ma"] += 1000 * power.get(instance, 0.0) / supply
            if kind is None and instance not in named and instance in units:
                group["by_connection"] += 1
            if kind in MACRO_CLASSES.values() or (kind or "").startswith("macro "):
                group["names"].append(instance)
        largest = max((segments[place] for place in region if place in segments), default=None)
        distance = None
        if STANDARD_CELL.search(layout["masters"][worst[1]]):
            distance = nearest_via(rail_vias, worst[2], worst[3])
        described.append({
            "box_um": [round(min(box[0] for box in boxes), 3), round(min(box[1] for box in boxes), 3),
                       round(max(box[2] for box in boxes), 3), round(max(box[3] for box in boxes), 3)],
            "bins": len(region),
            "area_um2": round(sum(area(box) for box in boxes), 3),
            "worst_drop_mv": figures(worst[0], supply)[0],
            "worst_drop_pct": figures(worst[0], supply)[1],
            "worst_at": {"instance": worst[1], "x_um": worst[2], "y_um": worst[3],
                         "master": layout["masters"][worst[1]],
                         "rail_via_um": None if distance is None else round(distance, 3)},
            "mean_drop_mv": figures(sum(node_drops) / len(node_drops), supply)[0],
            "mean_drop_pct": figures(sum(node_drops) / len(node_drops), supply)[1],
            "nodes": len(node_drops),
            "hot_nodes": sum(drop > threshold for drop in node_drops),
            "current_ma": round(sum(group["current_ma"] for group in contents.values()), 5),
            "largest_segment": None if largest is None else {
                "current_ma": round(1000 * largest[0], 5), "layer": largest[1],
                "x_um": round(largest[2], 3), "y_um": round(largest[3], 3)},
            "over_macros": sorted(name for name, box in macros.items()
                                  if any(overlaps(box, bin_box) for bin_box in boxes)),
            "contents": sorted(({"class": name, **{key: (round(value, 5) if key == "current_ma" else value)
                                                   for key, value in group.items()}}
                                for name, group in contents.items()),
                               key=lambda group: (-group["current_ma"], group["class"])),
        })
    described.sort(key=lambda region: (-region["worst_drop_mv"], region["box_um"]))

    # LEVEL
    drops.sort()
    percentile = drops[max(0, math.ceil(0.99 * len(drops)) - 1)]
    die_area = area(layout["die"])
    hot_area = sum(region["area_um2"] for region in described)
    result = {
        "net": net,
        "voltage_csv": arguments.voltage,
        "def": arguments.layout,
        "supply_v": supply,
        "bin_um": arguments.bin_um,
        "die_um": list(layout["die"]),
        "nodes": len(drops),
        "total_current_ma": round(1000 * sum(power.values()) / supply, 4),
        "worst_drop_mv": figures(peak[0], supply)[0],
        "worst_drop_pct": figures(peak[0], supply)[1],
        "worst_at": {"instance": peak[1], "x_um": peak[2], "y_um": peak[3]},
        "p99_drop_mv": figures(percentile, supply)[0],
        "p99_drop_pct": figures(percentile, supply)[1],
        "threshold_mv": figures(threshold, supply)[0],
        "hot_area_um2": round(hot_area, 3),
        "hot_area_pct_of_die": round(100 * hot_area / die_area, 4),
        "regions": described,
    }
    try:
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    except OSError as error:
        print(f"error: cannot write {arguments.json}: {error}")
        print(f"CHECK {arguments.name} FAIL error")
        return 1

    # TABLE
    print(f"{net}: worst {result['worst_drop_mv']:.2f} mV ({result['worst_drop_pct']:.3f}%) at {peak[1]} "
          f"({peak[2]:.2f}, {peak[3]:.2f}), 99th percentile {result['p99_drop_mv']:.2f} mV "
          f"({result['p99_drop_pct']:.3f}%) of {len(drops)} nodes, {result['total_current_ma']:.2f} mA in all")
    print(f"hot: above {result['threshold_mv']:.2f} mV ({100 * HOT_SHARE:g}% of the worst) in {arguments.bin_um:g} um bins")
    print(f"{'':3} {'box (um)':27} {'um2':>7} {'worst mV':>8} {'mean mV':>7} {'mA':>8} {'hot nodes':>13}")
    for number, region in enumerate(described, 1):
        box = "{:.1f},{:.1f} {:.1f},{:.1f}".format(*region["box_um"])
        print(f"{number:<3} {box:27} {region['area_um2']:7.1f} {region['worst_drop_mv']:8.2f} "
              f"{region['mean_drop_mv']:7.2f} {region['current_ma']:8.3f} {region['hot_nodes']:>5} of {region['nodes']:<5}")
        worst = region["worst_at"]
        line = f"worst at {worst['instance']} ({worst['master']}) {worst['x_um']:.2f}, {worst['y_um']:.2f}"
        if worst["rail_via_um"] is not None:
            line += f", {worst['rail_via_um']:.2f} um from a rail via"
        segment = region["largest_segment"]
        if segment:
            line += f"; largest segment {segment['layer']} {segment['current_ma']:.3f} mA"
        if region["over_macros"]:
            line += "; over " + " ".join(region["over_macros"])
        print(f"{'':4}{line}")
        shown = [group for group in region["contents"] if group["class"] != "fill and taps"]
        print(f"{'':4}" + "; ".join(f"{group['class']} {group['instances']} ({group['current_ma']:.3f} mA)"
                                     for group in shown[:5]))
    print(f"CHECK {arguments.name} PASS {len(described)} regions, {hot_area:.1f} um2 "
          f"({result['hot_area_pct_of_die']:.2f}% of the die) above {result['threshold_mv']:.2f} mV; "
          f"worst {result['worst_drop_mv']:.2f} mV, 99th percentile {result['p99_drop_mv']:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
