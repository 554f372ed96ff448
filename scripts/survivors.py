#!/usr/bin/env python3
"""Compare the output ports of the top, cycle by cycle, between the design and each listed change of it.

Each change in the list (scripts/survivors.json) is applied to a scratch copy of the RTL by replacing one line,
whose old text must match the committed RTL exactly. Every run of the testbench is simulated with +trace for the
design and for each change, and the printed ports are compared line by line. A change listed with "same" must
leave every port the same at every falling edge of every run; a change listed with "differs" must change a port
in at least one run, which shows that the comparison sees a difference. The check fails on a missing file, a
line that does not match, a simulation that does not end, a run of the design that does not pass, or a trace
with no lines.

Usage: survivors.py LIST OUT DESIGN_JSON SIM_COMMAND -- RTL_FILES -- BENCH_FILES
SIM_COMMAND is the simulator's command that takes a file list after -f and plusargs after it.
"""
import json
import os
import shlex
import shutil
import subprocess
import sys

TIMEOUT_S = 600


def fail(message):
    print(f"SURVIVORS FAIL: {message}")
    sys.exit(1)


def split_args(argv):
    if argv.count("--") != 2:
        fail("usage: survivors.py LIST OUT DESIGN_JSON SIM_COMMAND -- RTL_FILES -- BENCH_FILES")
    first = argv.index("--")
    second = argv.index("--", first + 1)
    head = argv[:first]
    if len(head) != 4:
        fail("usage: survivors.py LIST OUT DESIGN_JSON SIM_COMMAND -- RTL_FILES -- BENCH_FILES")
    return head, argv[first + 1:second], argv[second + 1:]


def run_variant(name, rtl_files, bench_files, runs, sim_command, out):
    """Simulate every run of one variant; return {run: (trace lines, last line, exit code)}."""
    folder = os.path.join(out, name)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        for path in rtl_files + bench_files:
            handle.write(path + "\n")
        handle.write("+incdir+tb\n")
    results = {}
    for run in runs:
        label = run.replace("+", "").replace(" ", ",")
        log = os.path.join(folder, label + ".log")
        command = shlex.split(sim_command) + ["-f", file_list] + run.split() + ["+period_ns=1.25", "+trace"]
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name}, {label}: no end within {TIMEOUT_S} s")
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        trace = [line for line in lines if line.startswith("TRACE ")]
        if not trace:
            fail(f"{name}, {label}: no trace lines in {log}")
        last = lines[-1] if lines else ""
        results[label] = (trace, last, code)
    return results


def first_difference(reference, variant):
    for index, (left, right) in enumerate(zip(reference, variant)):
        if left != right:
            return f"edge {left.split()[1]}"
    if len(reference) != len(variant):
        return f"length {len(reference)} against {len(variant)} edges"
    return None


def main():
    (list_path, out, design_json, sim_command), rtl_files, bench_files = split_args(sys.argv[1:])
    for path in [list_path, design_json] + rtl_files + bench_files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    with open(list_path) as handle:
        changes = json.load(handle)["changes"]
    with open(design_json) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if not changes or not runs:
        fail("no changes or no runs listed")
    if not any(change["expect"] == "differs" for change in changes):
        fail("the list holds no change that must differ, so the comparison is never seen to fail")

    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "design"))
    reference = run_variant("design", rtl_files, bench_files, runs, sim_command, out)
    for label, (trace, last, code) in reference.items():
        if code != 0 or last != "BENCH PASS":
            fail(f"design, {label}: the unchanged design does not pass (exit {code}, last line '{last}')")
    print(f"design: {len(runs)} runs pass, {sum(len(r[0]) for r in reference.values())} traced edges")

    verdicts = []
    for change in changes:
        name = f"change_{change['id']}"
        folder = os.path.join(out, name)
        os.makedirs(os.path.join(folder, "rtl"))
        if change["file"] not in rtl_files:
            fail(f"{name}: {change['file']} is not among the RTL files")
        with open(change["file"]) as handle:
            lines = handle.read().split("\n")
        number = change["line"]
        if number < 1 or number > len(lines) or lines[number - 1] != change["old"]:
            fail(f"{name}: line {number} of {change['file']} is not '{change['old']}'")
        lines[number - 1] = change["new"]
        changed_path = os.path.join(folder, "rtl", os.path.basename(change["file"]))
        with open(changed_path, "w") as handle:
            handle.write("\n".join(lines))
        files = [changed_path if path == change["file"] else path for path in rtl_files]
        results = run_variant(name, files, bench_files, runs, sim_command, out)
        differing = []
        for label in reference:
            where = first_difference(reference[label][0], results[label][0])
            if where is None and results[label][1] != reference[label][1]:
                where = "last line"
            if where is not None:
                differing.append(f"{label} at {where}")
        seen = "differs" if differing else "same"
        verdict = "as listed" if seen == change["expect"] else "NOT AS LISTED"
        detail = "; ".join(differing) if differing else f"every port equal in all {len(runs)} runs"
        print(f"{name} ({change['level']}, {change['file']}:{number}, listed {change['expect']}): {seen}, "
              f"{verdict}: {detail}")
        verdicts.append(seen == change["expect"])

    if all(verdicts):
        print(f"SURVIVORS PASS: {len(changes)} changes as listed")
    else:
        print(f"SURVIVORS FAIL: {verdicts.count(False)} of {len(changes)} changes not as listed")
        sys.exit(1)


if __name__ == "__main__":
    main()
