#!/usr/bin/env python3
"""List, layer by layer, whether a merged GDS differs from an earlier one: the masks that a change makes new.

Usage: mask_list.py BEFORE_GDS AFTER_GDS TOP_CELL OUT [LAYER_PROPERTIES]

Every cell of both files is compared: its own shapes on each layer (geometry, by XOR, and labels), and its
instances (child cell and placement). A layer differs where the shapes of a cell differ on it, or where an
instance that differs holds shapes on it anywhere below. Layers are named from LAYER_PROPERTIES (a KLayout .lyp,
by default the kit's). The list fails, with exit code 1, if a layer outside the metal and via layers M1 to M5
(V0 to V4) differs, or if either file lacks the top cell.
"""
import os
import re
import sys

import klayout.db as kdb

CHANGEABLE = {f"M{n}" for n in range(1, 6)} | {f"V{n}" for n in range(0, 5)}


def layer_names(path):
    """Map (layer, datatype) to the kit's name, such as 'M3 drawing'."""
    names = {}
    if not path or not os.path.exists(path):
        return names
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]+?)</name>\s*<source>(\d+)/(\d+)@",
                                            text):
        names[(int(layer), int(datatype))] = " ".join(name.split())
    return names


def own_shapes(layout, cell, index):
    region = kdb.Region(cell.shapes(index))
    texts = sorted(str(shape.text) for shape in cell.shapes(index).each(kdb.Shapes.STexts))
    return region, texts


def instances(layout, cell):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.size()}" for inst in cell.each_inst())


def layers_below(layout, cell, cache):
    """Layers that hold shapes in a cell or anywhere below it."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    before_path, after_path, top, out_path = sys.argv[1:5]
    default_lyp = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout",
                               "asap7.lyp")
    names = layer_names(sys.argv[5] if len(sys.argv) == 6 else default_lyp)

    before = kdb.Layout()
    before.read(before_path)
    after = kdb.Layout()
    after.read(after_path)
    for layout, path in ((before, before_path), (after, after_path)):
        if not layout.has_cell(top):
            print(f"MASK LIST FAIL: {path} has no cell {top}")
            sys.exit(1)

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    differs = {}
    cache_before = {}
    cache_after = {}
    cell_names = {before.cell(i).name for i in before.each_cell_top_down()} | \
        {after.cell(i).name for i in after.each_cell_top_down()}
    for name in sorted(cell_names):
        if not before.has_cell(name) or not after.has_cell(name):
            # A cell of one file only can be placed only through an instance that differs, which counts below.
            continue
        cell_before = before.cell(name)
        cell_after = after.cell(name)
        for key in keys:
            index_before = before.find_layer(*key)
            index_after = after.find_layer(*key)
            region_before, texts_before = own_shapes(before, cell_before, index_before) \
                if index_before is not None else (kdb.Region(), [])
            region_after, texts_after = own_shapes(after, cell_after, index_after) \
                if index_after is not None else (kdb.Region(), [])
            if texts_before != texts_after or not (region_before ^ region_after).is_empty():
                differs.setdefault(key, set()).add(f"shapes of {name}")
        if instances(before, cell_before) != instances(after, cell_after):
            changed = set(instances(before, cell_before)) ^ set(instances(after, cell_after))
            for entry in changed:
                child = entry.split()[0]
                layout, cache = (before, cache_before) if before.has_cell(child) else (after, cache_after)
                for key in layers_below(layout, layout.cell(child), cache):
                    differs.setdefault(key, set()).add(f"instances in {name}")

    failures = []
    lines = [f"# Layers of {top} in {after_path} against {before_path}, written by scripts/mask_list.py",
             f"{'layer':>9}  {'name':<24} {'state':<9} where"]
    for key in sorted(keys):
        name = names.get(key, "-")
        state = "differs" if key in differs else "same"
        where = ", ".join(sorted(differs.get(key, [])))
        lines.append(f"{key[0]:>4}/{key[1]:<4}  {name:<24} {state:<9} {where}")
        if key in differs and name.split()[0] not in CHANGEABLE:
            failures.append(f"{key[0]}/{key[1]} ({name})")
    changed_names = sorted({names.get(key, f'{key[0]}/{key[1]}').split()[0] for key in differs})
    lines.append(f"masks that differ: {' '.join(changed_names) if changed_names else 'none'}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))
    if failures:
        print(f"MASK LIST FAIL: layers outside M1 to M5 differ: {', '.join(failures)}")
        sys.exit(1)
    print(f"MASK LIST PASS: {len(differs)} of {len(keys)} layers differ, all within M1 to M5 and their vias")


if __name__ == "__main__":
    main()
