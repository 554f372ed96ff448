import gzip
import os
import re
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = ["DFFHQNx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"]
CLOCK_SLEW_PS = [10.0, 20.0, 40.0]
LOAD_FF = [1.44, 2.88, 5.76]
DATA_SLEW_PS = [10.0, 20.0, 40.0]
OCV = 0.05
MEANINGFUL_PS = 5.0


def read_library(corner):
    path = f"{LIBRARY}/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"sram_derates: cell {cell} not found")
    depth = 0
    for index in range(library.index("{", start), len(library)):
        depth += {"{": 1, "}": -1}.get(library[index], 0)
        if depth == 0:
            return library[start:index]
    sys.exit(f"sram_derates: cell {cell} is not closed")


def groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*{{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                yield match.group(1).strip(), text[match.end():index]
                break


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def table(text, name):
    for _, body in groups(text, name):
        first = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
        second = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
        if len(values) != len(first) * len(second):
            sys.exit(f"sram_derates: table {name} has {len(values)} values")
        return first, second, values
    sys.exit(f"sram_derates: no table {name}")


def lookup(grid, x, y):
    first, second, values = grid

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if axis[index] <= value <= axis[index + 1]:
                return index
        sys.exit(f"sram_derates: {value} is outside the table")

    i = bracket(first, x)
    j = bracket(second, y)
    fx = (x - first[i]) / (first[i + 1] - first[i])
    fy = (y - second[j]) / (second[j + 1] - second[j])
    row = len(second)
    low = values[i * row + j] * (1 - fy) + values[i * row + j + 1] * fy
    high = values[(i + 1) * row + j] * (1 - fy) + values[(i + 1) * row + j + 1] * fy
    return low * (1 - fx) + high * fx


def arcs(library, cell):
    text = cell_text(library, cell)
    found = {}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing).group(1)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing).group(1)
            if related != "CLK":
                continue
            if kind == "rising_edge":
                for name in ("cell_rise", "cell_fall"):
                    grid = table(timing, name)
                    found[("clock_to_output", name)] = [lookup(grid, s, c) for s in CLOCK_SLEW_PS for c in LOAD_FF]
            elif kind in ("setup_rising", "hold_rising") and pin == "D":
                for name in ("rise_constraint", "fall_constraint"):
                    grid = table(timing, name)
                    # Constraint tables index the data slew first and the clock slew second.
                    found[(kind.split("_")[0], name)] = [lookup(grid, d, s) for d in DATA_SLEW_PS for s in CLOCK_SLEW_PS]
    return found


corners = {corner: read_library(corner) for corner in ("SS", "TT", "FF")}
ratios = {}
print(f"{'cell':24} {'arc':16} {'edge':16} {'TT ps':>8} {'SS/TT':>6} {'FF/TT':>6}")
for cell in CELLS:
    measured = {corner: arcs(text, cell) for corner, text in corners.items()}
    for key in sorted(measured["TT"]):
        typical = measured["TT"][key]
        mean = sum(typical) / len(typical)
        # A hold constraint near zero gives no meaningful ratio.
        if min(typical) < MEANINGFUL_PS:
            print(f"{cell:24} {key[0]:16} {key[1]:16} {mean:8.1f}  (no ratio, a value under {MEANINGFUL_PS:.0f} ps)")
            continue
        slow = [s / t for s, t in zip(measured["SS"][key], typical)]
        fast = [f / t for f, t in zip(measured["FF"][key], typical)]
        print(f"{cell:24} {key[0]:16} {key[1]:16} {mean:8.1f} {max(slow):6.3f} {min(fast):6.3f}")
        ratios.setdefault(key[0], []).append((max(slow), min(fast)))

slow = max(pair[0] for pair in ratios["clock_to_output"])
fast = min(pair[1] for pair in ratios["clock_to_output"])
setup = max(pair[0] for pair in ratios["setup"])
hold = max(pair[0] for pair in ratios["hold"])
print()
print(f"clock to output: SS/TT at most {slow:.3f}, FF/TT at least {fast:.3f}")
print(f"setup: SS/TT at most {setup:.3f}")
print(f"hold: SS/TT at most {hold:.3f}")
print()
print("SRAM derates for the constraints, with the 5% OCV:")
print(f"  delay, late {slow * (1 + OCV):.2f}, early {fast * (1 - OCV):.2f}")
print(f"  setup check {setup * (1 + OCV):.2f}")
print(f"  hold check at SS {hold * (1 + OCV):.2f}")
