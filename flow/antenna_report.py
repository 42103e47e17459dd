# ============================================================================
# antenna_report.py : verdict of the strict antenna deck
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allowed", required=True)
args = parser.parse_args()

# Allowed markers
# A row names the top cell, the rule, a point inside the marker in um, the
# net, its ratio and the reason. Only a ratio up to 220 may stand.
allowed = []
if os.path.exists(args.allowed):
    with open(args.allowed) as rows:
        for line in rows:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 6)
            if len(fields) < 7:
                sys.exit(f"antenna: unreadable row in {args.allowed}: {line}")
            top, rule, x, y, net, ratio, reason = fields
            if float(ratio) > 220.0:
                sys.exit(f"antenna: {net} at ratio {ratio} is over 220 and may not be allowed")
            if top == args.top:
                allowed.append((rule, float(x), float(y), net, ratio, reason))

# Markers
try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna: {args.top} has no readable report ({error})")
if root.findtext("top-cell") != args.top:
    sys.exit(f"antenna: the report is of {root.findtext('top-cell')}, not {args.top}")

rules = [category.findtext("name") for category in root.iter("category")]
if not any(rule.startswith("Ant.b_") for rule in rules):
    sys.exit(f"antenna: {args.top} report holds no Ant.b rule, so the deck did not run in full")

number = re.compile(r"-?\d+(?:\.\d+)?")
markers = []
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    points = []
    ratio = None
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith(("polygon:", "box:", "edge:", "edge-pair:")):
            coordinates = [float(figure) for figure in number.findall(text)]
            points += list(zip(coordinates[0::2], coordinates[1::2]))
        elif re.match(r"\[#(sum_|m1_ratio)", text):
            figure = float(number.findall(text.split("float:")[-1])[0])
            ratio = figure if ratio is None else max(ratio, figure)
    if not points:
        sys.exit(f"antenna: a {rule} marker of {args.top} has no shape")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    markers.append((rule, min(xs), min(ys), max(xs), max(ys), ratio))

# Verdict
failing = []
for rule, x0, y0, x1, y1, ratio in markers:
    match = [row for row in allowed if row[0] == rule and x0 <= row[1] <= x1 and y0 <= row[2] <= y1]
    if match and ratio is not None and ratio <= 220.0:
        print(f"antenna: {args.top} allowed {rule} at ({x0:.2f}, {y0:.2f}) ratio {ratio:.1f}, net {match[0][3]}: {match[0][5]}")
    else:
        failing.append((rule, x0, y0, x1, y1, ratio))
for rule, x0, y0, x1, y1, ratio in failing:
    shown = "unknown" if ratio is None else f"{ratio:.1f}"
    print(f"antenna: {args.top} {rule} at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), ratio {shown}")

if failing:
    print(f"antenna: {args.top} FAIL, {len(failing)} markers of {len(markers)} not allowed")
    sys.exit(1)
print(f"antenna: {args.top} PASS, {len(markers)} markers, all allowed")
