import argparse
import csv
import math
import struct
import sys
import zlib

# Each glyph is its character and nine rows of five pixels, top down, each row
# a base-32 digit. Rows eight and nine hold descenders.
FONT_TABLE = """
0ehjlphe00 14c4444e00 2eh1248v00 3v2421he00 426aiv2200 5vgu11he00 668guhhe00 7v12488800 8ehhehhe00
9ehhf12c00 .00000cc00 ,0000c4800 %op248j300 (248884200 )842224800 -000v00000 :0cc0cc000 =00v0v0000
/01248g000 +044v44000 _000000v00 >842124800 <248g84200 Aehhvhhh00 Buhhuhhu00 Cehggghe00 Dsihhhis00
Evgguggv00 Fvgguggg00 Gehgnhhf00 Hhhhvhhh00 Ie44444e00 J72222ic00 Khikokih00 Lggggggv00 Mhrllhhh00
Nhhpljhh00 Oehhhhhe00 Puhhuggg00 Qehhhlid00 Ruhhukih00 Sfgge11u00 Tv44444400 Uhhhhhhe00 Vhhhhha400
Whhhllla00 Xhha4ahh00 Yhha444400 Zv1248gv00 a00e1fhf00 bggmphhu00 c00egghe00 d11djhhf00 e00ehvge00
f698s88800 g00fhhhf1e hggmphhh00 i40c444e00 j2062222ic kggikoki00 lc44444e00 m00qllll00 n00mphhh00
o00ehhhe00 p00uhhhugg q00fhhhf11 r00mpggg00 s00ege1u00 t88s889600 u00hhhjd00 v00hhha400 w00hhlla00
x00ha4ah00 y00hhhhf1e z00v248v00
"""
FONT = {entry[0]: [int(row, 32) for row in entry[1:]] for entry in FONT_TABLE.split()}
SCALE = 2
ADVANCE = 6 * SCALE
LINE = 12 * SCALE

MAP_LONG_SIDE = 780
BAR_WIDTH = 22
MARGIN = 14
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def fail(message):
    sys.exit(f"IR map: {message}")


# INPUT
class InputError(Exception):
    pass


# Rows of (instance, x, y, drop) from NET.voltage.csv, in um and V. With named, each row must carry its
# instance and all rows the same terminal net.
def read_voltages(path, supply, ground, named=False):
    rows = []
    net = None
    needed = {"X location", "Y location", "Voltage"} | ({"Instance", "Terminal"} if named else set())
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            missing = needed - set(reader.fieldnames or [])
            if missing:
                raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
            for row in reader:
                if None in row:
                    raise InputError(f"line {reader.line_num} of {path} has more fields than the header")
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (TypeError, ValueError) as error:
                    raise InputError(f"unreadable row at line {reader.line_num} of {path}: {error}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise InputError(f"non-finite value at line {reader.line_num} of {path}")
                drop = volts if ground else supply - volts
                # A drop beyond half the supply means the wrong rail or a missing --ground.
                if not -0.01 * supply <= drop <= 0.5 * supply:
                    raise InputError(f"drop of {1000 * drop:.1f} mV at line {reader.line_num} of {path} "
                                     "is not a drop on this rail")
                instance = row.get("Instance")
                if named:
                    if not instance or not row["Terminal"]:
                        raise InputError(f"no instance or terminal at line {reader.line_num} of {path}")
                    if net is not None and row["Terminal"] != net:
                        raise InputError(f"line {reader.line_num} of {path} is on {row['Terminal']}, not {net}")
                net = net or row.get("Terminal")
                rows.append((instance, x, y, drop))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows:
        raise InputError(f"no points in {path}")
    return net or "rail", rows


def read_drops(path, supply, ground):
    try:
        net, rows = read_voltages(path, supply, ground)
    except InputError as error:
        fail(str(error))
    return net, [(x, y, drop) for _, x, y, drop in rows]


# COLOURS
# Blue at no drop, through green and yellow, to red at the limit, then to
# purple above it.
STOPS = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30)),
         (1.25, (110, 0, 110))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), STOPS[-1][0])
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def box(self, left, top, right, bottom, rgb):
        for y in range(max(top, 0), min(bottom, self.height)):
            row = self.pixels[y]
            for x in range(max(left, 0), min(right, self.width)):
                row[x] = rgb

    def frame(self, left, top, right, bottom, rgb):
        self.box(left, top, right, top + 1, rgb)
        self.box(left, bottom - 1, right, bottom, rgb)
        self.box(left, top, left + 1, bottom, rgb)
        self.box(right - 1, top, right, bottom, rgb)

    def ring(self, cx, cy, radius, thickness, rgb):
        for y in range(cy - radius - 1, cy + radius + 2):
            for x in range(cx - radius - 1, cx + radius + 2):
                if abs(math.hypot(x - cx, y - cy) - radius) <= thickness / 2:
                    self.put(x, y, rgb)

    def text(self, left, top, string, rgb=BLACK):
        for index, character in enumerate(string):
            rows = FONT.get(character, [0] * 9)
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (16 >> column):
                        x = left + index * ADVANCE + column * SCALE
                        self.box(x, top + row * SCALE, x + SCALE, top + (row + 1) * SCALE, rgb)

    def label(self, left, top, string):
        self.box(left - 3, top - 3, left + text_width(string) + 3, top + 9 * SCALE + 1, WHITE)
        self.text(left, top, string)


def text_width(string):
    return len(string) * ADVANCE - SCALE


def write_png(path, canvas, notes):
    raw = bytearray()
    previous = bytes(3 * canvas.width)
    for row in canvas.pixels:
        current = bytes(channel for pixel in row for channel in pixel)
        raw.append(2)
        raw.extend((a - b) & 0xFF for a, b in zip(current, previous))
        previous = current

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", canvas.width, canvas.height, 8, 2, 0, 0, 0)))
            for key, value in notes.items():
                image.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace")))
            image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            image.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def tick_step(span):
    raw = span / 5
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: its voltage is its drop")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share of the drop, red in the map")
    parser.add_argument("--bin-um", type=float, default=1.0,
                        help="side of the square over which the worst drop is kept, above the rail pitch")
    options = parser.parse_args()
    if options.limit_pct <= 0 or options.supply <= 0 or options.bin_um <= 0:
        fail("--limit-pct, --supply and --bin-um must be positive")

    net, points = read_drops(options.voltages, options.supply, options.ground)

    # WORST DROP PER BIN
    origin_x = min(0.0, min(x for x, _, _ in points))
    origin_y = min(0.0, min(y for _, y, _ in points))
    columns = int((max(x for x, _, _ in points) - origin_x) / options.bin_um) + 1
    rows = int((max(y for _, y, _ in points) - origin_y) / options.bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        cell = worst[int((y - origin_y) / options.bin_um)]
        column = int((x - origin_x) / options.bin_um)
        if cell[column] is None or drop > cell[column]:
            cell[column] = drop
    peak_x, peak_y, peak = max(points, key=lambda point: point[2])

    # LAYOUT
    limit = options.supply * options.limit_pct / 100.0
    top = max(STOPS[-1][0] * limit, peak)
    scale = MAP_LONG_SIDE / max(columns, rows) / options.bin_um
    map_width = round(columns * options.bin_um * scale)
    map_height = round(rows * options.bin_um * scale)
    titles = [f"{net} drop, worst {1000 * peak:.2f} mV ({100 * peak / options.supply:.3f}% of {options.supply:g} V)",
              f"at x {peak_x:.1f}, y {peak_y:.1f} um, limit {options.limit_pct:g}% ({1000 * limit:.2f} mV)"]
    step = tick_step(1000 * top)
    ticks = [index * step for index in range(int(1000 * top / step + 1e-9) + 1)]
    limit_label = f"limit {options.limit_pct:g}%"
    panel = BAR_WIDTH + 8 + max(text_width(limit_label), text_width(f"{1000 * limit:.2f} mV"),
                                max(text_width(f"{tick:g}") for tick in ticks), text_width("drop, mV"))
    map_left = MARGIN
    map_top = MARGIN + len(titles) * LINE + 6
    width = max(map_left + map_width + 2 * MARGIN + panel + MARGIN, 2 * MARGIN + max(text_width(line) for line in titles))
    height = map_top + max(map_height, 260) + MARGIN
    canvas = Canvas(width, height)

    # TITLE
    for index, line in enumerate(titles):
        canvas.text(MARGIN, MARGIN + index * LINE, line)

    # MAP
    for py in range(map_height):
        row = worst[min(rows - 1, int((map_height - 1 - py) / scale / options.bin_um))]
        line = canvas.pixels[map_top + py]
        for px in range(map_width):
            drop = row[min(columns - 1, int(px / scale / options.bin_um))]
            if drop is not None:
                line[map_left + px] = colour(drop / limit)
    canvas.frame(map_left - 1, map_top - 1, map_left + map_width + 1, map_top + map_height + 1, BLACK)

    # WORST POINT
    cx = map_left + round((peak_x - origin_x) * scale)
    cy = map_top + map_height - 1 - round((peak_y - origin_y) * scale)
    canvas.ring(cx, cy, 10, 4, WHITE)
    canvas.ring(cx, cy, 10, 2, BLACK)
    value = f"{1000 * peak:.2f} mV"
    label_x = cx + 16 if cx + 16 + text_width(value) < map_left + map_width else cx - 16 - text_width(value)
    label_y = min(max(cy - 9, map_top + 4), map_top + map_height - 9 * SCALE - 2)
    canvas.label(label_x, label_y, value)

    # COLOUR BAR
    bar_left = map_left + map_width + 2 * MARGIN
    bar_top = map_top + LINE + 8
    bar_height = max(map_height, 260) - LINE - 12
    canvas.text(bar_left, map_top, "drop, mV")
    for offset in range(bar_height):
        volts = top * (bar_height - 1 - offset) / (bar_height - 1)
        canvas.box(bar_left, bar_top + offset, bar_left + BAR_WIDTH, bar_top + offset + 1, colour(volts / limit))
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + BAR_WIDTH + 1, bar_top + bar_height + 1, BLACK)

    def level(millivolts):
        return bar_top + round((bar_height - 1) * (1 - millivolts / (1000 * top)))

    limit_y = level(1000 * limit)
    for tick in ticks:
        y = level(tick)
        canvas.box(bar_left + BAR_WIDTH, y, bar_left + BAR_WIDTH + 5, y + 1, BLACK)
        if abs(y - limit_y) > LINE + 2:
            canvas.text(bar_left + BAR_WIDTH + 8, y - 4 * SCALE, f"{tick:g}")
    canvas.box(bar_left - 5, limit_y - 1, bar_left + BAR_WIDTH + 5, limit_y + 2, BLACK)
    canvas.text(bar_left + BAR_WIDTH + 8, limit_y - 9 * SCALE - 1, limit_label)
    canvas.text(bar_left + BAR_WIDTH + 8, limit_y + 3, f"{1000 * limit:.2f} mV")

    write_png(options.out, canvas, {"Software": "scripts/ir_map.py", "Source": options.voltages,
                                    "Title": " ".join(titles)})
    print(f"IR map {options.out}: worst {1000 * peak:.2f} mV ({100 * peak / options.supply:.3f}% of {options.supply} V) "
          f"at {peak_x:.2f}, {peak_y:.2f} um, limit {options.limit_pct}%, {width} x {height} pixels")


if __name__ == "__main__":
    main()
