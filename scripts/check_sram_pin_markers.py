import os
import re
import sys

# The drc check's M4.S.2 markers at the SRAMs: each must be the pair that the kit's LEF itself draws, a signal
# pin's inner edge and the supply stripe beside it, so that no shape of the design takes part.
if len(sys.argv) != 4:
    sys.exit("usage: check_sram_pin_markers.py VIOLATIONS ROUTED_DEF LEF_FOLDER")
violations, def_path, lef_folder = sys.argv[1:]
RULE = "M4.S.2"
TOLERANCE = 0.001


def fail(message):
    print(f"SRAM PIN MARKERS FAIL: {message}")
    sys.exit(1)


for path in (violations, def_path):
    if not os.path.exists(path):
        fail(f"{path} is missing")

# MACROS
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (fakeram\S*) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
if not placed:
    fail("no SRAM in the routed DEF")

geometry = {}
for master in sorted({entry[1] for entry in placed}):
    lef = open(os.path.join(lef_folder, f"{master}.lef")).read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
    signal_edges, supply_edges = set(), set()
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
        rects = [[float(value) for value in rect] for rect in
                 re.findall(r"LAYER M4 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", body)]
        rects += [[float(value) for value in rect] for rect in
                  re.findall(r"\n\s+RECT (\S+) (\S+) (\S+) (\S+) ;", body)]
        for x_low, _, x_high, _ in rects:
            if name in ("VDD", "VSS"):
                supply_edges.add(round(x_low, 3))
            elif x_low < 0.1:
                signal_edges.add(round(x_high, 3))
    if len(signal_edges) != 1 or not supply_edges:
        fail(f"{master}: its LEF gives no single signal pin edge beside a supply stripe")
    geometry[master] = (width, height, signal_edges.pop(), min(supply_edges))

# MARKERS
markers = 0
stray = []
for line in open(violations):
    fields = line.split()
    if len(fields) != 5:
        fail(f"unparsed line in {violations}: {line.strip()}")
    if fields[0] != RULE:
        continue
    markers += 1
    x, y = float(fields[1]), float(fields[2])
    matched = False
    for name, master, origin_x, origin_y, orientation in placed:
        width, height, pin_edge, stripe_edge = geometry[master]
        origin_x, origin_y = int(origin_x) / units, int(origin_y) / units
        if not origin_y - TOLERANCE <= y <= origin_y + height + TOLERANCE:
            continue
        inside = x - origin_x if orientation == "N" else origin_x + width - x
        if orientation not in ("N", "FN"):
            fail(f"{name} stands {orientation}, not R0 or MY")
        if min(abs(inside - pin_edge), abs(inside - stripe_edge)) <= TOLERANCE:
            matched = True
    if not matched:
        stray.append(f"({x}, {y})")

if stray:
    fail(f"{len(stray)} of {markers} {RULE} markers lie elsewhere than an SRAM's pin and stripe pair: "
         + ", ".join(stray[:5]))
print(f"SRAM PIN MARKERS PASS: {markers} {RULE} markers, every one between an SRAM signal pin and its supply "
      f"stripe, {len(placed)} SRAMs")
