#!/usr/bin/env python3
# ============================================================================
# held.py : nets of the changed DEF against the base
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice import net_entries  # noqa: E402


def read_def(path):
    with open(path) as source:
        lines = source.read().split("\n")
    entries, _, _ = net_entries(lines)
    nets = {name: "\n".join(lines[first:last + 1]) for name, (first, last) in entries.items()}
    return lines, nets


def section(lines, name):
    starts = [index for index, line in enumerate(lines) if line.startswith(name + " ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END " + name)]
    if len(starts) != 1 or len(ends) != 1:
        sys.exit(f"held: no single {name} section")
    return lines[starts[0]:ends[0] + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--touched", required=True)
    args = parser.parse_args()

    base_lines, base = read_def(args.base)
    changed_lines, changed = read_def(args.changed)
    with open(args.touched) as source:
        touched = {line.strip() for line in source if line.strip()}

    failures = []
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        if name == "DIEAREA":
            same = [line for line in base_lines if line.startswith("DIEAREA")] == \
                   [line for line in changed_lines if line.startswith("DIEAREA")]
        else:
            same = section(base_lines, name) == section(changed_lines, name)
        if not same:
            failures.append(f"{name} differs from the base")

    removed = sorted(set(base) - set(changed))
    differing = sorted(name for name in changed if base.get(name) != changed[name])
    untouched = [name for name in differing if name not in touched]
    if removed:
        failures.append(f"{len(removed)} nets of the base are gone: {' '.join(removed[:5])}")
    if untouched:
        failures.append(f"{len(untouched)} untouched nets differ: {' '.join(untouched[:5])}")

    added = len(set(changed) - set(base))
    print(f"held: {len(differing)} nets differ from the base ({added} new), "
          f"{len(changed) - len(differing)} nets and every cell, pin and supply wire as in the base")
    for failure in failures:
        print(f"held: FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
