"""Every spare cell of the tile and the top, from their routed DEFs, stands in the top's merged GDS: inside each
level's own cell, an instance of the spare's master at the spare's place and orientation. The top is streamed with
the spare tile's GDS, so a top streamed over a tile without spares fails here."""
import re
import sys

import klayout.db as db

top_gds, top_def, tile_def, top, tile, report_file = sys.argv[1:7]
lines = []
failures = 0


def note(text, passed=True):
    global failures
    if not passed:
        failures += 1
    lines.append(("" if passed else "FAIL: ") + text)
    print(lines[-1])


def spares(def_file):
    """{name: (master, x, y, orient)} in microns, of the spare_* components of a DEF."""
    found = {}
    units = None
    inside = False
    with open(def_file) as text:
        for line in text:
            if (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*- (spare_\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                               line)):
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x) / units, int(y) / units, orient)
    return found


def row_height(def_file, cache={}):
    """The pitch of the DEF's rows, in microns."""
    if def_file not in cache:
        units = None
        ys = []
        with open(def_file) as text:
            for line in text:
                if (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                    units = int(match.group(1))
                elif (match := re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line)):
                    ys.append(int(match.group(1)))
                elif line.startswith("COMPONENTS"):
                    break
        ys = sorted(set(ys))
        cache[def_file] = min(b - a for a, b in zip(ys, ys[1:])) / units
    return cache[def_file]


layout = db.Layout()
layout.read(top_gds)
for level, def_file in ((tile, tile_def), (top, top_def)):
    expected = spares(def_file)
    cell = layout.cell(level)
    if cell is None:
        note(f"{level}: no such cell in {top_gds}", False)
        continue
    if not expected:
        note(f"{level}: no spare cell in {def_file}", False)
        continue
    # Instances of each master by the lower left corner of the cell's placement box. A flip about the x axis (FS)
    # puts the origin at the top edge, one row up. Cells that came into the merged GDS a second time, with the tile,
    # carry a $N suffix.
    placed = set()
    for instance in cell.each_inst():
        trans = instance.dcplx_trans
        corner = trans * db.DPoint(0, 0)
        if trans.is_mirror():
            placed.add((instance.cell.name.split("$")[0], round(corner.x, 3), round(corner.y - row_height(def_file), 3), "FS"))
        else:
            placed.add((instance.cell.name.split("$")[0], round(corner.x, 3), round(corner.y, 3), "N"))
    missing = [name for name, (master, x, y, orient) in sorted(expected.items())
               if (master, round(x, 3), round(y, 3), orient) not in placed]
    if missing:
        note(f"{level}: {len(missing)} of {len(expected)} spares are not in {top_gds}, such as {missing[:3]}", False)
    else:
        note(f"{level}: all {len(expected)} spares of {def_file} stand in the {level} cell of {top_gds}")

with open(report_file, "w") as report:
    report.write(f"# Written by make handoff (scripts/spare_gds.py): the spare cells in the merged GDS of {top}\n")
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
