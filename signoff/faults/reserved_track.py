import re
import sys

TRACK_START = 16
TRACK_STEP = 64 * 3

# DELIBERATE TEST BUG
# The first M7 segment of a signal net in the routed DEF moves onto the nearest reserved track, as if the router
# had used it.
def_file = sys.argv[1]
with open(def_file) as source:
    lines = source.readlines()
section = None
moved = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        section = "nets"
    elif line.startswith("END NETS"):
        break
    elif section == "nets" and (match := re.search(r"\b(?:NEW|ROUTED) M7 \( (\d+) (\d+) \) \( \* (\d+) \)", line)):
        x = int(match.group(1))
        track = TRACK_START + TRACK_STEP * round((x - TRACK_START) / TRACK_STEP)
        lines[number] = line.replace(f"M7 ( {x} ", f"M7 ( {track} ", 1)
        moved = (x, track)
        break
if moved is None:
    sys.exit(f"no vertical M7 segment in the nets of {def_file}")
with open(def_file, "w") as target:
    target.writelines(lines)
print(f"moved the M7 segment at x {moved[0]} onto the reserved track at {moved[1]}")
