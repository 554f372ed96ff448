import collections
import os
import re
import struct
import sys
import zlib

# Drop map of each rail from the sign-off command's IR and power results, and the current in each region of
# the top's floorplan.
if len(sys.argv) != 4:
    sys.exit("usage: ir_map.py SIGNOFF_OUT ROUTED_DEF PICTURE_PREFIX")
result, def_path, prefix = sys.argv[1:]
VOLTS = 0.7
PIXEL_UM = 0.5


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        places[name] = (master, int(x) / units, int(y) / units)
    return die, places


die, places = read_def(def_path)
width = int(die[2] / PIXEL_UM) + 1
height = int(die[3] / PIXEL_UM) + 1

# MACROS
sizes = {"atb_tile": (93.42, 46.71), "fakeram7_256x256": (33.25, 84.0), "fakeram_256x64": (16.72, 42.0),
         "fakeram7_256x32": (8.36, 42.0)}
macros = [(name, master, x, y, *sizes[master]) for name, (master, x, y) in places.items() if master in sizes]
srams = sorted((m for m in macros if m[1] != "atb_tile"), key=lambda m: m[2])
tiles = [m for m in macros if m[1] == "atb_tile"]
south_row_top = max(m[3] + m[5] for m in tiles if m[3] < die[3] / 2)
north_row_bottom = min(m[3] for m in tiles if m[3] > die[3] / 2)
query = [m for m in srams if m[1] == "fakeram7_256x256"]
spine_sram_bottom = min(m[3] for m in query)
spine_sram_top = max(m[3] + m[5] for m in query)


def region(x, y):
    if y < south_row_top or y > north_row_bottom:
        return "tile rows"
    if y < spine_sram_bottom:
        return "south strip"
    if y > spine_sram_top:
        return "north strip"
    if x < query[0][2]:
        return "west end"
    if x > query[-1][2] + query[-1][4]:
        return "east end"
    if query[1][2] + query[1][4] < x < query[2][2]:
        return "centre"
    return "spine between columns"


# CURRENT BY REGION
power = collections.defaultdict(float)
count = collections.Counter()
with open(os.path.join(result, "power/instances.tsv")) as table:
    next(table)
    for line in table:
        name, cell, internal, switching, leakage, total = line.split("\t")
        if name not in places:
            continue
        master, x, y = places[name]
        key = "tiles" if master == "atb_tile" else ("SRAMs" if master in sizes else region(x, y))
        power[key] += float(total)
        count[key] += 1
print(f"{'region':24} {'cells':>7} {'power mW':>9} {'current mA':>11}")
for key in sorted(power, key=lambda k: -power[k]):
    print(f"{key:24} {count[key]:7d} {power[key] * 1e3:9.2f} {power[key] / VOLTS * 1e3:11.2f}")
print(f"{'total':24} {sum(count.values()):7d} {sum(power.values()) * 1e3:9.2f} {sum(power.values()) / VOLTS * 1e3:11.2f}")


# PICTURE
def write_png(path, pixels, columns, rows):
    raw = b"".join(b"\x00" + bytes(pixels[row * columns * 3:(row + 1) * columns * 3]) for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red.
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 80)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return [round(a + (b - a) * share) for a, b in zip(low_colour, high_colour)]
    return list(stops[-1][1])


for net in ("VDD", "VSS"):
    path = os.path.join(result, f"ir/{net}.voltage.csv")
    if not os.path.exists(path):
        sys.exit(f"ir_map: {path} is missing")
    worst = collections.defaultdict(float)
    by_region = collections.defaultdict(float)
    worst_point = (0.0, "", 0.0, 0.0)
    with open(path) as table:
        next(table)
        for line in table:
            instance, terminal, layer, x, y, voltage = line.strip().split(",")
            x, y, voltage = float(x), float(y), float(voltage)
            drop = (VOLTS - voltage) if net == "VDD" else voltage
            percent = 100.0 * drop / VOLTS
            cell = (int(y / PIXEL_UM), int(x / PIXEL_UM))
            worst[cell] = max(worst[cell], percent)
            key = region(x, y)
            by_region[key] = max(by_region[key], percent)
            if percent > worst_point[0]:
                worst_point = (percent, instance, x, y)
    scale = max(worst.values())
    pixels = [255] * (width * height * 3)
    for (row, column), percent in worst.items():
        if 0 <= row < height and 0 <= column < width:
            offset = ((height - 1 - row) * width + column) * 3
            pixels[offset:offset + 3] = colour(percent / scale)
    for name, master, x, y, dx, dy in macros:
        left, right = int(x / PIXEL_UM), int((x + dx) / PIXEL_UM)
        bottom, top = int(y / PIXEL_UM), int((y + dy) / PIXEL_UM)
        outline = [(column, row) for column in range(left, right + 1) for row in (bottom, top)]
        outline += [(column, row) for row in range(bottom, top + 1) for column in (left, right)]
        for column, row in outline:
            if 0 <= row < height and 0 <= column < width:
                offset = ((height - 1 - row) * width + column) * 3
                pixels[offset:offset + 3] = [0, 0, 0]
    write_png(f"{prefix}_{net}.png", pixels, width, height)
    print(f"\n{net}: worst {worst_point[0]:.2f}% at {worst_point[1]} ({worst_point[2]:.3f}, {worst_point[3]:.3f}); "
          f"map scale 0 to {scale:.2f}%")
    for key in sorted(by_region, key=lambda k: -by_region[k]):
        print(f"  {key:24} worst {by_region[key]:.2f}%")
