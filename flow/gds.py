import os
import re
import sys

import pya


def paths(text):
    return [os.path.abspath(name) for name in text.split()]


def lefdef_options(lef_files, resolution):
    tech = pya.Technology()
    tech.load(os.path.abspath(tech_file))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.macro_resolution_mode = resolution
    config.via_cellname_prefix = top + "_"
    options.lefdef_config = config
    return options


def copy_pins(layout, cell):
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.name.endswith(".PIN") or info.datatype == 251:
            drawn = layers.get((info.layer, 0))
            if drawn is None:
                drawn = layout.layer(info.layer, 0)
            for shape in cell.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
                cell.shapes(drawn).insert(shape)


# CELL LAYOUTS
# The DEF reader takes each cell from the first of these layouts that holds it, so that a block's cells, which
# are the kit's too, come in once. The SRAMs have no layout in the kit: they are streamed as empty cells, the
# black boxes that the kit's own flow streams, so that sign-off draws them from their LEF pins and judges the
# design's wires against those pins but not the abstract's own pins against each other.
lef_files = paths(lefs)
cell_layouts = []
laid_out = set()
for name in paths(gds_files):
    cell_layout = pya.Layout()
    cell_layout.read(name)
    cell_layouts.append(cell_layout)
    laid_out.update(cell.name for cell in cell_layout.each_cell())
black_boxes = set()
for name in paths(abstract_lefs):
    with open(name) as text:
        black_boxes.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
empty_layout = pya.Layout()
for name in sorted(black_boxes):
    empty_layout.create_cell(name)
cell_layouts.append(empty_layout)

# DEF
# The LEF files are named in full, because the technology file counts its own from the DEF's folder. Vias take
# the level's name, so that a block's vias never clash with those of the level above it.
options = lefdef_options(lef_files, 0)
config = options.lefdef_config
config.macro_layouts = cell_layouts
options.lefdef_config = config
layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
design = layout.cell(top)
copy_pins(layout, design)

# CHECKS
errors = 0
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(top + "_"):
        continue
    if cell.name in black_boxes:
        if not cell.bbox().empty():
            print(f"ERROR: SRAM cell {cell.name} holds shapes")
            errors += 1
        else:
            print(f"note: {cell.name} is streamed as an empty black box")
    elif cell.name not in laid_out or cell.bbox().empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
for cell in layout.top_cells():
    if cell.name != top:
        print(f"ERROR: cell {cell.name} stands outside {top}")
        errors += 1
if errors:
    sys.exit(1)

# The library's dates are left out, so that the same layout streams to the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.abspath(out_file), options)
print(f"wrote {out_file}: {layout.cells()} cells")
