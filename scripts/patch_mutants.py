#!/usr/bin/env python3
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys

TIMEOUT_S = 300


def fail(message):
    print(f"PATCH MUTANTS FAIL: {message}")
    sys.exit(1)


def split_args(argv):
    usage = "usage: patch_mutants.py LIST OUT DESIGN_JSON SOURCE SIM_COMMAND -- RTL_FILES -- BENCH_FILES"
    if argv.count("--") != 2:
        fail(usage)
    first = argv.index("--")
    second = argv.index("--", first + 1)
    head = argv[:first]
    if len(head) != 5:
        fail(usage)
    return head, argv[first + 1:second], argv[second + 1:]


def label_of(run):
    return run.replace("+", "").replace(" ", ",")


def simulate(folder, run, file_list, sim_command):
    """One run of one variant: 'pass', 'caught' or 'broken', with the log's path and its last line."""
    log = os.path.join(folder, label_of(run) + ".log")
    command = shlex.split(sim_command) + ["-f", file_list] + run.split() + ["+period_ns=1.25"]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return "caught", log, f"no end within {TIMEOUT_S} s"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    last = lines[-1] if lines else ""
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code == 0 and last == "BENCH PASS":
        return "pass", log, last
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "caught", log, next(line for line in verdicts if line.startswith("BENCH FAIL"))
    return "broken", log, f"exit {code}, last line '{last}'"


def write_list(folder, rtl_files, bench_files, source):
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        for path in rtl_files + bench_files:
            handle.write(path + "\n")
        handle.write("+incdir+" + os.path.join(source, "tb") + "\n")
    return file_list


def main():
    (list_path, out, design_json, source, sim_command), rtl_files, bench_files = split_args(sys.argv[1:])
    for path in [list_path, design_json] + rtl_files + bench_files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    with open(list_path) as handle:
        mutants = json.load(handle)["mutants"]
    with open(design_json) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if not mutants or not runs:
        fail("no mutants or no runs listed")
    jobs = max(1, min(8, int(os.environ.get("THREADS", "1"))))

    # every change is read and checked before anything runs
    by_path = {os.path.normpath(path): path for path in rtl_files}
    variants = []
    for mutant in mutants:
        name = f"mutant_{mutant['id']}"
        target = os.path.normpath(os.path.join(source, mutant["file"]))
        if target not in by_path:
            fail(f"{name}: {mutant['file']} is not among the RTL files of {source}")
        if mutant["old"] == mutant["new"]:
            fail(f"{name}: the new text is the old one")
        if not mutant["runs"]:
            fail(f"{name}: no runs named")
        for run in mutant["runs"]:
            if run not in runs:
                fail(f"{name}: run '{run}' is not in {design_json}")
        with open(target) as handle:
            lines = handle.read().split("\n")
        number = mutant["line"]
        if number < 1 or number > len(lines) or lines[number - 1] != mutant["old"]:
            fail(f"{name}: line {number} of {target} is not '{mutant['old']}'")
        lines[number - 1] = mutant["new"]
        variants.append((name, mutant, by_path[target], "\n".join(lines)))

    shutil.rmtree(out, ignore_errors=True)
    design_folder = os.path.join(out, "design")
    os.makedirs(design_folder)
    work = [("design", run, write_list(design_folder, rtl_files, bench_files, source)) for run in runs]
    for name, mutant, path, text in variants:
        folder = os.path.join(out, name)
        os.makedirs(os.path.join(folder, "rtl"))
        changed = os.path.join(folder, "rtl", os.path.basename(path))
        with open(changed, "w") as handle:
            handle.write(text)
        files = [changed if candidate == path else candidate for candidate in rtl_files]
        file_list = write_list(folder, files, bench_files, source)
        work += [(name, run, file_list) for run in mutant["runs"]]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(simulate, os.path.join(out, name), run, file_list, sim_command): (name, run)
                   for name, run, file_list in work}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    broken = [(key, result) for key, result in results.items() if result[0] == "broken"]
    for (name, run), (_, log, detail) in sorted(broken):
        print(f"{name}, {label_of(run)}: no verdict from the bench ({detail}), see {log}")
    if broken:
        fail(f"{len(broken)} runs ended without the bench's verdict")

    design_failures = [run for run in runs if results[("design", run)][0] != "pass"]
    for run in design_failures:
        print(f"design, {label_of(run)}: {results[('design', run)][2]}")
    if design_failures:
        fail(f"the unchanged design fails {len(design_failures)} of {len(runs)} runs")
    print(f"design: {len(runs)} runs pass")

    survivors = 0
    for name, mutant, path, _ in variants:
        caught = [(run, results[(name, run)][2]) for run in mutant["runs"] if results[(name, run)][0] == "caught"]
        where = f"{mutant['file']}:{mutant['line']}"
        if caught:
            print(f"{name} ({where}, {mutant['change']}): caught in {label_of(caught[0][0])}: {caught[0][1]}")
        else:
            survivors += 1
            runs_named = ", ".join(label_of(run) for run in mutant["runs"])
            print(f"{name} ({where}, {mutant['change']}): NOT CAUGHT, passes {runs_named}")

    if survivors:
        fail(f"{survivors} of {len(variants)} mutants not caught")
    print(f"PATCH MUTANTS PASS: {len(variants)} mutants caught, the design passes {len(runs)} runs")


if __name__ == "__main__":
    main()
