"""Sorts the flat timing written by timing_classes.tcl into path classes.

For each class: failing endpoints (slack under 0, under the loop's margin for the loop), the worst slack and the
shortest period at which the class closes with the layout as it stands. That period follows from how the class's
budget moves with the period: a register-to-register path keeps its delay, a path from or to a stream port has
40% of the period outside each way, a fabric, reset or scan port keeps 680 ps outside, and the loop keeps its
margin. Then the near-critical loop cells of each lane (the union over the tile copies, by the tile's own cell
names) against the tile's SLVT room.

usage: timing_classes.py CHECKS_FOLDER TILE_NETLIST SLVT_LIMIT_PCT OUT.txt
"""
import re
import sys
from collections import defaultdict

folder, tile_netlist, slvt_limit, out_file = sys.argv[1:]
slvt_limit = float(slvt_limit)
LOOP_MARGIN = 40.0

# The tile's standard cells and its SLVT cells, fill, tap and decap cells left out, as the SLVT check counts them
tile_cells = tile_slvt = 0
with open(tile_netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*(\S+)_ASAP7_75t_(L|SL|R)\s", line)
        if not match or re.match(r"(FILLER|TAPCELL|DECAP)", match.group(1)):
            continue
        tile_cells += 1
        tile_slvt += match.group(2) == "SL"
if not tile_cells:
    sys.exit(f"timing_classes: no standard cell in {tile_netlist}")

TILE = re.compile(r"^u_tile_\d+/")
LOOP = re.compile(r"^u_tile_\d+/g_lane\[\d+\]\.u_lane\.(accumulator_q|exponent_q|accumulator_special_q)\[")
SRAM = re.compile(r"^u_sram_\w+\.u_macro/")
SCAN_RESET = re.compile(r"^(scan_in|scan_out|scan_en|rst_n)\b|u_reset_ctrl")


def classify(start, end):
    """The class of a path and how its budget moves with the period."""
    if end == "te_req_ready":
        return "te_req_ready", "stream_through"
    if SCAN_RESET.search(start) or SCAN_RESET.search(end):
        return "reset and scan enable", "fixed_port"
    if LOOP.match(end):
        return "lane loop", "loop"
    if TILE.match(start) and TILE.match(end):
        return "tile other", "internal"
    if TILE.match(end):
        return "query and dS broadcast", "internal"
    if TILE.match(start):
        return "drain", "internal"
    if SRAM.match(start):
        return "SRAM read", "internal"
    if SRAM.match(end):
        return "SRAM write and address", "internal"
    if start.startswith("fab_") or end.startswith("fab_") or "u_fabric" in start or "u_fabric" in end:
        return "fabric", "fixed_port" if start.startswith("fab_") or end.startswith("fab_") else "internal"
    if start.startswith("te_") or end.startswith("te_"):
        return "stream inputs and outputs", "stream_port"
    if "u_prob_pipe" in start or "u_prob_pipe" in end:
        return "probability pipeline", "internal"
    if "u_drain_ctrl" in start or "u_drain_ctrl" in end:
        return "post-processing", "internal"
    return "top control", "internal"


def closing_period(period, slack, kind):
    """The period (ps) at which a path of this slack at this period reaches its requirement."""
    if kind == "stream_through":
        return period - slack / 0.2  # 20% of the period is left between the two budgets
    if kind == "stream_port":
        return period - slack / 0.6
    if kind == "loop":
        return period - (slack - LOOP_MARGIN)
    return period - slack


ORDER = ["te_req_ready", "lane loop", "tile other", "probability pipeline", "post-processing", "SRAM read",
         "SRAM write and address", "query and dS broadcast", "drain", "fabric", "stream inputs and outputs",
         "top control", "reset and scan enable"]

period = None
rows = []
with open(f"{folder}/endpoints.tsv") as endpoints:
    for line in endpoints:
        if line.startswith("#"):
            period = float(re.search(r"period_ps (\S+)", line).group(1))
            continue
        if line.startswith("slack_ps"):
            continue
        slack, start, end = line.rstrip("\n").split("\t")
        rows.append((float(slack), start, end))
if period is None or not rows:
    sys.exit("timing_classes: no period or no endpoint in endpoints.tsv")

classes = defaultdict(list)
for slack, start, end in rows:
    name, kind = classify(re.sub(r"/[^/]+$", "", start) if SRAM.match(start) else start, end)
    classes[name].append((slack, kind, start, end))
unknown = set(classes) - set(ORDER)
if unknown:
    sys.exit(f"timing_classes: classes without an order: {unknown}")

lines = []
lines.append(f"Flat timing at SS, period {period:.0f} ps, endpoints within 60 ps of their requirement")
lines.append("")
header = f"{'class':<28} {'failing':>8} {'near':>6} {'worst_ps':>9} {'closes_at_ps':>13} {'closes_at_MHz':>14}  worst path"
lines.append(header)
lines.append("-" * len(header))
for name in ORDER:
    members = classes.get(name, [])
    if not members:
        lines.append(f"{name:<28} {0:>8} {0:>6} {'-':>9} {'-':>13} {'-':>14}  none within 60 ps")
        continue
    members.sort()
    slack, kind, start, end = members[0]
    need = LOOP_MARGIN if kind == "loop" else 0.0
    failing = sum(1 for member in members if member[0] < need)
    closes = max(closing_period(period, member[0], member[1]) for member in members)
    mhz = 1e6 / closes
    lines.append(f"{name:<28} {failing:>8} {len(members) - failing:>6} {slack:>9.1f} {closes:>13.0f} {mhz:>14.0f}  "
                 f"{start} -> {end}")
lines.append("")
lines.append("failing: endpoints under their requirement (0 ps; 40 ps for the loop); near: the rest within 60 ps.")
lines.append("closes_at: the shortest period at which every endpoint of the class meets its requirement as laid out.")

# LOOP CELLS
lane_cells = defaultdict(dict)
threshold = None
with open(f"{folder}/loop_cells.tsv") as cells:
    for line in cells:
        if line.startswith("#"):
            threshold = line.strip("# \n")
            continue
        if line.startswith("tile\t"):
            continue
        tile, lane, cell, master, vt, slack, delay = line.rstrip("\n").split("\t")
        known = lane_cells[int(lane)].get(cell)
        if known is None or float(slack) < known[2]:
            lane_cells[int(lane)][cell] = (master, vt, float(slack), float(delay))
room = int(slvt_limit / 100.0 * tile_cells) - tile_slvt
lines.append("")
lines.append(f"Near-critical loop cells of each lane, union over the eight tile copies ({threshold})")
lines.append("")
header = f"{'lane':>4} {'cells':>6} {'LVT':>5} {'SLVT':>5} {'LVT_delay_ps':>13} {'worst_ps':>9}"
lines.append(header)
lines.append("-" * len(header))
total_lvt = 0
for lane in range(16):
    members = lane_cells[lane].values()
    if not members:
        lines.append(f"{lane:>4} {0:>6} {0:>5} {0:>5} {0:>13} {'-':>9}")
        continue
    lvt = [member for member in members if member[1] == "LVT"]
    slvt = [member for member in members if member[1] == "SLVT"]
    total_lvt += len(lvt)
    worst = min(member[2] for member in members)
    lines.append(f"{lane:>4} {len(members):>6} {len(lvt):>5} {len(slvt):>5} "
                 f"{sum(member[3] for member in lvt):>13.0f} {worst:>9.1f}")
lines.append("")
lines.append(f"LVT loop cells to swap in all lanes: {total_lvt}; tile SLVT room: {slvt_limit:.0f}% of {tile_cells} "
             f"cells less {tile_slvt} SLVT = {room} ({room / 16:.0f} a lane)")
lines.append("LVT_delay: the sum of the worst arc delays of the lane's LVT near-critical cells.")
text = "\n".join(lines) + "\n"
with open(out_file, "w") as out:
    out.write(text)
print(text)
