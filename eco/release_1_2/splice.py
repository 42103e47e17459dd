#!/usr/bin/env python3
# ============================================================================
# splice.py : touched nets' routes into the patched DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, and the section's line span."""
    entries = {}
    start = end = None
    name = None
    for index, line in enumerate(lines):
        if start is None:
            if re.match(r"^NETS \d+ ;", line):
                start = index
            continue
        if line.startswith("END NETS"):
            end = index
            break
        match = re.match(r"^    - (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = [index, index]
        if name is not None:
            entries[name][1] = index
            if line.rstrip().endswith(";"):
                name = None
    if start is None or end is None:
        sys.exit("splice: no NETS section")
    return entries, start, end


def connections(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as source:
        patched = source.read().split("\n")
    with open(args.routed) as source:
        routed = source.read().split("\n")
    with open(args.touched) as source:
        touched = [line.strip() for line in source if line.strip()]

    patched_nets, _, _ = net_entries(patched)
    routed_nets, _, _ = net_entries(routed)

    replacements = {}
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from the patched or the routed DEF")
        first, last = patched_nets[name]
        old = "\n".join(patched[first:last + 1])
        first, last = routed_nets[name]
        new = routed[first:last + 1]
        if connections(old) != connections("\n".join(new)):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        # A net left with its driver alone needs no wire
        if len(connections(old)) > 1 and "+ ROUTED" not in "\n".join(new):
            sys.exit(f"splice: net {name} has no route")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], new)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            output.extend(new)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1

    with open(args.out, "w") as target:
        target.write("\n".join(output))
    print(f"splice: {len(replacements)} routed nets spliced into {args.out}")


if __name__ == "__main__":
    main()
