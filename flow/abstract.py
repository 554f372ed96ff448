import re
import sys

LAYER = "M7"
HEADER = "# Written by make top-views from the routed top, with the M7 obstruction opened along the reserved tracks\n"


def fail(message):
    sys.exit(f"abstract: {message}")


def layer_rules(tech_lef):
    text = open(tech_lef).read()
    match = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}\b", text, re.M | re.S)
    if not match:
        fail(f"{tech_lef} has no layer {LAYER}")
    body = match.group(1)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
    if not width or not spacing:
        fail(f"no WIDTH or SPACING for {LAYER} in {tech_lef}")
    return round(float(width.group(1)) * 1000), round(float(spacing.group(1)) * 1000)


# DEF HEADER
# Only the lines ahead of the components are read: the die and the layer's track grid.
def die_and_tracks(def_file):
    die = None
    grids = []
    units = None
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", line):
                grids.append(tuple(int(value) for value in match.groups()))
    if units != 1000:
        fail(f"{def_file} gives {units} units a micron, and the LEF is written in nanometres")
    if die is None or len(grids) != 1:
        fail(f"{def_file} needs one die area and one {LAYER} track grid in x, has {len(grids)} grids")
    return die, grids[0]


# Every third track from the first is the chip's, as the floorplan reserves them.
def reserved_tracks(grid):
    start, count, step = grid
    return [start + index * step for index in range(0, count, 3)]


def micron(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def cut(rect, corridors):
    x_min, y_min, x_max, y_max = rect
    pieces = []
    left = x_min
    for low, high in corridors:
        if high <= left or low >= x_max:
            continue
        if low > left:
            pieces.append((left, y_min, low, y_max))
        left = max(left, high)
    if left < x_max:
        pieces.append((left, y_min, x_max, y_max))
    return pieces


def main(full_lef, def_file, tech_lef, out_file):
    width, spacing = layer_rules(tech_lef)
    die, grid = die_and_tracks(def_file)
    half = width // 2 + spacing
    corridors = [(x - die[0] - half, x - die[0] + half) for x in reserved_tracks(grid)]

    # OBSTRUCTION
    # The rectangles of the layer in the OBS section are replaced by what is left of them outside the
    # corridors. The rule width keeps the chip's router at the minimum spacing from the cut edges, where only
    # minimum-width wires of the block stand; a wider shape there fails the reservation check.
    lines = open(full_lef).readlines()
    out = [HEADER]
    section = None
    layer = None
    rects = []
    replaced = 0
    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0] if words else ""
        if section == "obs":
            if words == ["END"]:
                section = "macro"
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
                if layer == LAYER:
                    if words != ["LAYER", LAYER, ";"]:
                        fail(f"unread obstruction line: {line.strip()}")
                    out.append(f"    LAYER {LAYER} DESIGNRULEWIDTH {micron(width)} ;\n")
                    replaced += 1
                    continue
            elif layer == LAYER:
                if keyword != "RECT" or len(words) != 6 or words[5] != ";":
                    fail(f"unread obstruction line: {line.strip()}")
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                rects.append(box)
                for piece in cut(box, corridors):
                    out.append("     RECT  " + " ".join(micron(value) for value in piece) + " ;\n")
                continue
        elif keyword == "MACRO":
            section = "macro"
        elif keyword == "OBS" and section == "macro":
            section = "obs"
        out.append(line)

    if replaced != 1 or not rects:
        fail(f"{full_lef} has {replaced} {LAYER} groups in its obstructions and {len(rects)} rectangles")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", "".join(lines), re.M)
    if not size or [round(float(value) * 1000) for value in size.groups()] != [die[2] - die[0], die[3] - die[1]]:
        fail(f"the size in {full_lef} is not the die of {def_file}")
    with open(out_file, "w") as lef:
        lef.writelines(out)
    print(f"abstract: {len(corridors)} reserved {LAYER} tracks opened, {half / 500:.3f} um wide, in {out_file}")


main(*sys.argv[1:])
