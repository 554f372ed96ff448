"""The top's power by consumer and by kind, from the sign-off command's power report of each instance.

    power_breakdown.py REPORT_DIR REPEATERS_TSV OUT [--compare OTHER_OUT_TSV]

REPORT_DIR is a sign-off run's folder (power/instances.tsv and report.json); REPEATERS_TSV is the repeater report's
list of the same layout's repeaters (scripts/repeater_report.tcl), which names each one's net group and origin.
OUT.rpt gets the tables and OUT.tsv the figures by group, which --compare sets beside those of another layout.

The report charges a net's switching to the instance that drives it, so the query SRAMs' rows hold the switching
of their read data, and the tiles' rows are their own runs' figures, which the instance list leaves at zero.
"""
import collections
import csv
import json
import os
import re
import sys

KINDS = ("internal", "switching", "leakage", "total")


def unit_of(name):
    """The RTL unit of a synthesized cell, from the module prefix that synthesis keeps in its name."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "glue"
    if parts[0] in ("u_drain_ctrl", "u_prob_pipe", "u_fabric") and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[.*", "", parts[1])
    return re.sub(r"\[\d+\]$", "[*]", parts[0]) if parts[0].startswith("g_column") else parts[0]


def read_repeaters(path):
    with open(path) as source:
        return {row["instance"]: row for row in csv.DictReader(source, delimiter="\t")}


def classify(instance, cell, repeaters):
    """Consumer, then kind within the top's own cells."""
    if cell == "atb_tile":
        return "tiles", "tiles"
    if cell.startswith("fakeram"):
        return "SRAMs", f"SRAM {cell}"
    if instance.startswith("spare_"):
        return "top", "spares"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP", "TIEHI", "TIELO")):
        return "top", "fill, taps and ties"
    if cell.startswith("ICG"):
        return "top", "clock tree"
    repeater = repeaters.get(instance)
    if repeater is not None:
        if repeater["origin"] == "clock":
            return "top", "clock tree"
        layout = "synthesis" if repeater["origin"] == "synthesis" else "layout"
        return "top", f"repeaters ({layout}): {repeater['group']}"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "top", f"registers: {unit_of(instance)}"
    return "top", f"logic: {unit_of(instance)}"


def breakdown(report_dir, repeaters_tsv):
    repeaters = read_repeaters(repeaters_tsv)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(os.path.join(report_dir, "power", "instances.tsv")) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            consumer, kind = classify(row["instance"], row["cell"], repeaters)
            entry = groups[(consumer, kind)]
            entry[0] += 1
            for index, name in enumerate(KINDS, 1):
                entry[index] += float(row[f"{name}_w"]) * 1e3
    return groups


def read_figures(report_dir):
    path = os.path.join(report_dir, "report.json")
    if not os.path.exists(path):
        return {}
    with open(path) as source:
        report = json.load(source)
    return {key: value for key, value in report.get("figures", {}).items() if "power" in key}


def main():
    arguments = sys.argv[1:]
    compare = None
    if "--compare" in arguments:
        index = arguments.index("--compare")
        compare = arguments[index + 1]
        arguments = arguments[:index] + arguments[index + 2:]
    if len(arguments) != 3:
        sys.exit(__doc__)
    report_dir, repeaters_tsv, out = arguments
    groups = breakdown(report_dir, repeaters_tsv)
    top = {kind: entry for (consumer, kind), entry in groups.items() if consumer == "top"}
    if not top:
        sys.exit("no top cell in the power report")

    lines = [f"power of {report_dir} by instance group, mW (scripts/power_breakdown.py)", ""]
    figures = read_figures(report_dir)
    for key in sorted(figures):
        lines.append(f"{key:32s} {figures[key]:10.3f}")
    lines.append("")
    header = f"{'group':58s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}"

    def table(title, items):
        lines.extend([title, "-" * len(title), header])
        sums = [0, 0.0, 0.0, 0.0, 0.0]
        for name, entry in items:
            lines.append(f"{name[:58]:58s} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f} {entry[4]:8.3f}")
            sums = [a + b for a, b in zip(sums, entry)]
        lines.append(f"{'sum':58s} {sums[0]:6d} {sums[1]:9.3f} {sums[2]:9.3f} {sums[3]:8.3f} {sums[4]:8.3f}")
        lines.append("")
        return sums

    by_consumer = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (consumer, kind), entry in groups.items():
        name = kind if consumer == "SRAMs" else {"tiles": "tiles (their runs' figure is added)",
                                                 "top": "the top's own cells"}[consumer]
        by_consumer[name] = [a + b for a, b in zip(by_consumer[name], entry)]
    table("BY CONSUMER, AS THE INSTANCE LIST HAS IT", sorted(by_consumer.items()))

    def coarse(kind):
        if kind.startswith("repeaters"):
            return kind.split(":")[0]
        if kind.startswith("registers"):
            return "registers"
        if kind.startswith("logic"):
            return "logic"
        return kind

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for kind, entry in top.items():
        by_kind[coarse(kind)] = [a + b for a, b in zip(by_kind[coarse(kind)], entry)]
    table("THE TOP'S OWN CELLS BY KIND", sorted(by_kind.items(), key=lambda item: -item[1][4]))
    table("THE TOP'S OWN CELLS BY GROUP", sorted(top.items(), key=lambda item: -item[1][4]))

    with open(out + ".tsv", "w") as target:
        target.write("consumer\tgroup\tcells\t" + "\t".join(f"{kind}_mw" for kind in KINDS) + "\n")
        for (consumer, kind), entry in sorted(groups.items()):
            target.write(f"{consumer}\t{kind}\t{entry[0]}\t" + "\t".join(f"{value:.6f}" for value in entry[1:]) + "\n")

    if compare:
        other = {}
        with open(compare) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                other[(row["consumer"], row["group"])] = (int(row["cells"]), float(row["total_mw"]))
        title = f"BESIDE {compare} (cells, total mW)"
        lines.extend([title, "-" * len(title),
                      f"{'group':58s} {'cells':>7s} {'mW':>8s} {'cells':>7s} {'mW':>8s} {'change mW':>9s}"])
        keys = sorted(set(other) | set(groups), key=lambda key: (key[0], key[1]))
        for key in keys:
            before = other.get(key, (0, 0.0))
            after = (groups[key][0], groups[key][4]) if key in groups else (0, 0.0)
            lines.append(f"{(key[0] + ': ' + key[1])[:58]:58s} {before[0]:7d} {before[1]:8.3f} {after[0]:7d} "
                         f"{after[1]:8.3f} {after[1] - before[1]:+9.3f}")
        lines.append("")

    with open(out + ".rpt", "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
