import bisect
import re
import sys

import klayout.db as db

M7_GDS_LAYER = 70
failures = 0


def fail(message):
    global failures
    print(f"FAIL: {message}")
    failures += 1


def read_tracks(name):
    rules = {"die": None, "wire": None, "spacing": [], "track": []}
    with open(name) as lines:
        for line in lines:
            key, *values = line.split()
            values = [int(value) for value in values]
            if key in ("die", "wire"):
                rules[key] = values if key == "die" else values[0]
            elif key in ("spacing", "track"):
                rules[key].append(values if key == "spacing" else values[0])
            else:
                sys.exit(f"FAIL: unread line in {name}: {line.strip()}")
    if rules["die"] is None or rules["wire"] is None or not rules["spacing"] or not rules["track"]:
        sys.exit(f"FAIL: {name} lacks the die, the wire width, the spacing rule or the tracks")
    return rules


class Reservation:
    def __init__(self, rules):
        self.tracks = sorted(rules["track"])
        self.wire = rules["wire"]
        self.steps = rules["spacing"]
        self.reach_max = self.wire // 2 + self.steps[-1][1]

    def reach(self, width):
        width = max(width, self.wire)
        spacing = [spacing for start, spacing in self.steps if width >= start][-1]
        return self.wire // 2 + spacing

    # The reserved tracks whose bands a box of this width enters, in nanometres.
    def entered(self, x_min, x_max, width):
        reach = self.reach(width)
        index = bisect.bisect_left(self.tracks, x_min - reach + 1)
        tracks = []
        while index < len(self.tracks) and self.tracks[index] - reach < x_max:
            tracks.append(self.tracks[index])
            index += 1
        return tracks


# LEF ABSTRACT
# The size, the M7 pin shapes and the M7 obstruction with its rule width, in nanometres.
def read_lef(name, top):
    size = None
    pins = []
    obstructions = []
    rule_width = None
    macro = section = layer = None
    with open(name) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif keyword == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword in ("PIN", "OBS"):
                section = keyword
                layer = None
            elif keyword == "LAYER" and section:
                layer = words[1]
                if section == "OBS" and layer == "M7":
                    if words[2:] == [";"]:
                        rule_width = None
                    elif words[2] == "DESIGNRULEWIDTH" and words[4] == ";":
                        rule_width = round(float(words[3]) * 1000)
                    else:
                        sys.exit(f"FAIL: unread line in {name}: {line.strip()}")
            elif keyword == "END" and (section == "OBS" or (len(words) > 1 and section == "PIN")):
                section = layer = None
            elif keyword == "END" and macro == top and len(words) > 1 and words[1] == top:
                macro = None
            elif layer == "M7" and keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                if keyword != "RECT" or len(words) != 6 or words[5] != ";":
                    sys.exit(f"FAIL: unread M7 shape in {name}: {line.strip()}")
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if section == "OBS":
                    obstructions.append((box, rule_width))
                else:
                    pins.append(box)
    if size is None:
        sys.exit(f"FAIL: {name} has no macro {top} with a size")
    return size, pins, obstructions


def region_of(boxes, scale):
    region = db.Region()
    for x_min, y_min, x_max, y_max in boxes:
        region.insert(db.Box(x_min * scale, y_min * scale, x_max * scale, y_max * scale))
    return region


def main(tracks_file, gds_file, lef_file, top):
    rules = read_tracks(tracks_file)
    reservation = Reservation(rules)
    die = rules["die"]

    # GDS
    layout = db.Layout()
    layout.read(gds_file)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"FAIL: {gds_file} has no cell {top}")
    scale = round(1 / (layout.dbu * 1000))
    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == M7_GDS_LAYER:
            metal.insert(db.Region(cell.begin_shapes_rec(index)))
    metal.merged_semantics = False
    if metal.is_empty():
        fail(f"{gds_file} has no M7 shape in {top}")
    bands = region_of([(track - reservation.reach_max, die[1], track + reservation.reach_max, die[3])
                       for track in reservation.tracks], scale)
    conflicts = []
    for polygon in metal.overlapping(bands).each():
        box = polygon.bbox()
        x_min, x_max = box.left / scale, box.right / scale
        tracks = reservation.entered(x_min, x_max, min(box.width(), box.height()) / scale)
        if tracks:
            conflicts.append(f"({x_min / 1000:.3f} {box.bottom / scale / 1000:.3f}) ({x_max / 1000:.3f} "
                             f"{box.top / scale / 1000:.3f}) at track {tracks[0] / 1000:.3f}")
    print(f"read {metal.count()} M7 shapes of the GDS against {len(reservation.tracks)} reserved tracks")
    if conflicts:
        fail(f"{len(conflicts)} M7 shapes in the GDS come within spacing of a reserved track, such as "
             + "; ".join(conflicts[:5]))
    else:
        print("ok: no M7 shape of the GDS comes within spacing of a reserved track")

    # LEF
    # The abstract's shapes are moved from the macro's origin to the die's.
    size, pins, obstructions = read_lef(lef_file, top)
    if size != (die[2] - die[0], die[3] - die[1]):
        fail(f"the LEF's size {size} is not the die of the layout")
    if not obstructions:
        fail(f"{lef_file} has no M7 obstruction")
    pins = [(x_min + die[0], y_min + die[1], x_max + die[0], y_max + die[1]) for x_min, y_min, x_max, y_max in pins]
    obstructions = [((x_min + die[0], y_min + die[1], x_max + die[0], y_max + die[1]), rule_width)
                    for (x_min, y_min, x_max, y_max), rule_width in obstructions]
    covered = set()
    for (x_min, y_min, x_max, y_max), rule_width in obstructions:
        width = rule_width if rule_width is not None else min(x_max - x_min, y_max - y_min)
        covered.update(reservation.entered(x_min, x_max, width))
    if covered:
        fail(f"the LEF's M7 obstruction covers {len(covered)} reserved tracks, such as "
             + ", ".join(f"{track / 1000:.3f}" for track in sorted(covered)[:5]))
    else:
        print(f"ok: the LEF's M7 obstruction leaves all {len(reservation.tracks)} reserved tracks open")

    # Every M7 shape of the layout stands under the obstruction or in a pin of the abstract.
    abstract = region_of([box for box, _ in obstructions] + pins, scale)
    bare = metal.merged() - abstract.merged()
    if not bare.is_empty():
        box = bare.bbox()
        fail(f"{bare.count()} pieces of M7 metal lie outside the LEF's obstruction and pins, within "
             f"({box.left / scale / 1000:.3f} {box.bottom / scale / 1000:.3f}) "
             f"({box.right / scale / 1000:.3f} {box.top / scale / 1000:.3f})")
    else:
        print("ok: every M7 shape of the GDS lies under the LEF's obstruction or in its pins")

    if failures:
        print(f"check_reservation GDS and LEF: {failures} failures")
        sys.exit(1)
    print("check_reservation GDS and LEF: passed")


main(*sys.argv[1:])
