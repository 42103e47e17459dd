#!/usr/bin/env python3
# ============================================================================
# period_check.py : main clock period of the descriptions and limits
# ============================================================================

import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--design", action="append", default=[])
parser.add_argument("--limits", action="append", default=[])
args = parser.parse_args()

failures = 0


def compare(source, name, value):
    global failures
    if value is None:
        print(f"period: FAIL  {source} gives no {name}")
        failures += 1
    elif abs(value - args.period) > 1e-9:
        print(f"period: FAIL  {source} {name} {value} ns, the constraints {args.period} ns")
        failures += 1
    else:
        print(f"period: {source} {name} {value} ns")


# Design descriptions
for path in args.design:
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        print(f"period: FAIL  {path} has {len(clocks)} entries for {args.clock}")
        failures += 1
        continue
    compare(path, "period_ns", clocks[0].get("period_ns"))
    compare(path, "target_ns", clocks[0].get("target_ns"))

# Limits, functional mode
for path in args.limits:
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = [clock for clock in limits.get("timing", {}).get("clock", [])
              if clock.get("name") == args.clock and "func" in clock.get("modes", [])]
    if len(clocks) != 1:
        print(f"period: FAIL  {path} has {len(clocks)} functional entries for {args.clock}")
        failures += 1
        continue
    compare(path, "period_ns", clocks[0].get("period_ns"))

if failures or not (args.design or args.limits):
    print("period: FAIL")
    sys.exit(1)
print("period: PASS")
