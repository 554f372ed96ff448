import re
import sys
from collections import Counter

import klayout.db as db

top_gds, def_file, top, tile_gds, tile, report_file = sys.argv[1:7]
black_boxes = set(sys.argv[7:])
lines = []
failures = 0


def note(text, passed=True):
    global failures
    if not passed:
        failures += 1
    lines.append(("" if passed else "FAIL: ") + text)
    print(lines[-1])


# MACROS OF THE LAYOUT
# Every component whose master is not a kit cell, counted from the routed DEF.
macros = Counter()
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := re.match(r"\s*- (\S+) (\S+)", line)):
            if not re.search(r"_ASAP7_75t_\w+$", match.group(2)):
                macros[match.group(2)] += 1

layout = db.Layout()
layout.read(top_gds)
design = layout.cell(top)
if design is None:
    sys.exit(f"FAIL: {top_gds} has no cell {top}")
placed = Counter()
for instance in design.each_inst():
    placed[instance.cell.name] += instance.size()


def layer_names(cell):
    return sorted({f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                   for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end()})


# Each macro stands in the GDS as often as in the layout. The SRAMs are black boxes with no shapes, every
# other macro has a layout of its own.
for master, count in sorted(macros.items()):
    cell = layout.cell(master)
    if cell is None or placed[master] != count:
        note(f"{master}: {count} in the layout, {placed[master]} in the GDS", False)
        continue
    layers = layer_names(cell)
    if master in black_boxes:
        shapes = f"shapes on {' '.join(layers)} where a black box is expected" if layers else "black box with no shapes"
        note(f"{master}: {count} instances, {shapes}", not layers)
        continue
    if not layers:
        note(f"{master}: {count} instances with no shapes", False)
        continue
    # The kit's front-end layers lie below its first metal, 19/0.
    kind = "devices and metal" if any(int(name.split("/")[0]) < 19 for name in layers) else "metal only"
    note(f"{master}: {count} instances, {kind}, on {len(layers)} layers ({' '.join(layers)})")

# The tile inside the top's GDS is the tile's own GDS, cell for cell. Each tree is copied alone with the
# layers it draws on, and cells that came into the top's GDS a second time lose the $N suffix of the copy.
def tree(source, name):
    copy = db.Layout()
    copy.dbu = source.dbu
    copy.cell(copy.add_cell(name)).copy_tree(source.cell(name))
    for index in list(copy.layer_indexes()):
        if copy.cell(name).begin_shapes_rec(index).at_end():
            copy.delete_layer(index)
    names = {cell.name for cell in copy.each_cell()}
    for cell in copy.each_cell():
        base = cell.name.split("$")[0]
        if base != cell.name and base not in names:
            cell.name = base
    return copy


tile_layout = db.Layout()
tile_layout.read(tile_gds)
if layout.cell(tile) is None or tile_layout.cell(tile) is None:
    note(f"{tile} is missing from one of the GDS files", False)
else:
    same = db.LayoutDiff().compare(tree(layout, tile), tree(tile_layout, tile),
                                   db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent)
    note(f"{tile} in {top_gds} {'equals' if same else 'differs from'} {tile_gds}", same)

with open(report_file, "w") as report:
    report.write(f"# Written by make handoff: the macros in the GDS of {top}\n")
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
