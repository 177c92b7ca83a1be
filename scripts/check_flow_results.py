#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^flow: final_(setup|hold)_wns_(\S+)\s+(-?[0-9.]+)\s*$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)")
CHANGED = re.compile(r"^flow: eco_cells_changed\s+(\d+)\s*$", re.MULTILINE)


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            keys.add(fields[0])
    return keys


def listed(keys, level, check):
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def check_level(level, folder, keys):
    problems = []
    eco_log = folder / "eco.log"
    final_log = folder / "final.log"
    for log in (eco_log, final_log):
        if not log.is_file():
            return [f"{level}: {log} is missing"]

    changed = CHANGED.findall(eco_log.read_text())
    if not changed:
        return [f"{level}: no count of changed cells in {eco_log}"]
    print(f"{level}: ECO changed {changed[-1]} cells (eco_changes.txt)")

    figures = []
    final_text = final_log.read_text()
    for line in final_text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures.append((match.group(1), match.group(2), float(match.group(3))))
    if not any(kind == "setup" for kind, _, _ in figures) or not any(kind == "hold" for kind, _, _ in figures):
        return [f"{level}: no final setup and hold figures in {final_log}"]
    for kind, scene, value in figures:
        print(f"{level}: final {kind} WNS {scene} {value:+.1f} ps")
        if value < 0 and not listed(keys, level, "slack"):
            problems.append(f"{level}: {kind} slack {value:+.1f} ps in {scene}, not in signoff/pending")

    # the final stage's check covers the routes of the ECO too
    counts = [int(count) for count in VIOLATIONS.findall(final_text)]
    if not counts:
        return problems + [f"{level}: no router violation count in {final_log}"]
    print(f"{level}: router violations {counts[-1]}")
    if counts[-1] > 0 and not listed(keys, level, "routing"):
        problems.append(f"{level}: {counts[-1]} router violations, not in signoff/pending")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    problems = []
    for level in args.levels:
        problems += check_level(level, Path(args.build) / level, keys)
    for problem in problems:
        print(f"FAIL {problem}")
    print("flow results: " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
