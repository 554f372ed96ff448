#!/usr/bin/env python3
"""Put the routed nets of a metal-only change into the edited DEF.

Usage: splice_def.py START_DEF EDITED_DEF ROUTED_DEF NET_LIST OUT_DEF

The COMPONENTS section of EDITED_DEF must equal that of START_DEF, the layout before the change, line for line:
a cell added, removed, moved or resized stops the splice. Each net of NET_LIST is taken from the NETS section of ROUTED_DEF, where the routing session left it the only
regular wiring, and replaces the same net's unrouted entry in EDITED_DEF. Every other line of EDITED_DEF is kept
as it is. A net missing from either file, or a routed net that has pins on two or more cells but no wire, stops
the splice.
"""
import sys


def net_entries(lines):
    """Map each net of the NETS section to its (first, last) line indices."""
    entries = {}
    inside = False
    name = None
    first = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside:
            continue
        if text.startswith("- "):
            name = text.split()[1]
            first = index
        if name is not None and text.endswith(";"):
            entries[name] = (first, index)
            name = None
    if not inside:
        sys.exit("splice_def: no NETS section")
    return entries


def components(lines):
    """The lines of the COMPONENTS section."""
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    except StopIteration:
        sys.exit("splice_def: no COMPONENTS section")
    return lines[first:last + 1]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    start_path, edited_path, routed_path, list_path, out_path = sys.argv[1:]
    with open(start_path) as handle:
        start = handle.readlines()
    with open(edited_path) as handle:
        edited = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(list_path) as handle:
        wanted = [line.strip() for line in handle if line.strip()]

    start_cells = components(start)
    edited_cells = components(edited)
    if start_cells != edited_cells:
        released = set(start_cells)
        changed = [line.strip() for line in edited_cells if line not in released][:5]
        sys.exit(f"splice_def: the cells differ from the start's ({len(start_cells)} and {len(edited_cells)} lines; "
                 f"first changed: {changed})")

    # DEF escapes brackets in names; the list holds the database's names.
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    replace = {}
    for name in wanted:
        key = name if name in edited_entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in edited_entries or key not in routed_entries:
            sys.exit(f"splice_def: net {name} is missing from the edited or the routed DEF")
        first, last = routed_entries[key]
        entry = routed[first:last + 1]
        text = " ".join(entry)
        connections = text.split(" + ")[0].count("(")
        if connections > 1 and "ROUTED" not in text:
            sys.exit(f"splice_def: net {name} has no wire in the routed DEF")
        replace[edited_entries[key][0]] = (edited_entries[key][1], entry)

    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, entry = replace[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice_def: {len(replace)} nets routed into {out_path}")


if __name__ == "__main__":
    main()
