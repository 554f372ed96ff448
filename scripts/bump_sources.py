#!/usr/bin/env python3
"""Prints the [power] feed points of the top's IR analysis, one 16 um pad a bump on a 50 um pitch a rail."""
import re
import sys

PITCH = 50.0
PAD = 16.0
POINTS_PER_PAD = 5

# M9 STRAPS
text = open(sys.argv[1]).read()
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for net in ("VDD", "VSS"):
    start = re.search(rf"^\s*- {net} ", special, re.M).start()
    following = re.compile(r"^\s*- \w+ ", re.M).search(special, start + 3)
    block = special[start:following.start() if following else len(special)]
    shapes = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", block)
    if not shapes:
        sys.exit(f"no M9 straps found for {net}")
    straps[net] = sorted({int(x) / 1000 for x, _, _ in shapes})
    low = min(int(y) for _, y, _ in shapes) / 1000
    high = max(int(y) for _, _, y in shapes) / 1000

# BUMPS
# The rails' bump grids are offset by half a pitch both ways, so every strap of a rail that lies on its grid
# carries a bump every 50 um along its length.
lines = ["[power]"]
for net, (x_phase, y_phase) in (("VDD", (1, 0.0)), ("VSS", (0, PITCH / 2))):
    columns = straps[net][x_phase::2]
    points = []
    # Pads stand fully on the strap, clear of its ends by a grid step, so that every point lies on the wire.
    y = low + 0.01 + PAD / 2 + y_phase
    while y + PAD / 2 <= high - 0.01:
        for x in columns:
            for step in range(POINTS_PER_PAD):
                offset = -PAD / 2 + step * PAD / (POINTS_PER_PAD - 1)
                points.append(f'["M9", {x:.3f}, {y + offset:.3f}]')
        y += PITCH
    lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
print("\n".join(lines))
