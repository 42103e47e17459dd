#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : top's routed pins against the pin record
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--record-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--record-band", type=float, required=True, metavar="Y")
parser.add_argument("--block-lef", required=True)
parser.add_argument("--south-block", required=True, metavar="INSTANCE")
args = parser.parse_args()

EDGES = ("north", "south", "west", "east")

# Pin shapes turned by their DEF orientation
TURN = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


def nm(value):
    return round(float(value) * 1000)


def fail(message):
    print(f"pins: FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Rows of name, layer, centre x, centre y, width and height in um, at the
# recorded die's absolute coordinates
try:
    record_lines = open(args.record).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.record}: {error.strerror}")
source = re.match(r"# Signal pins of (.+?), generated", record_lines[0]) if record_lines else None
if not source:
    fail(f"{args.record} does not name its source on its first line")
record_name = source.group(1)
old_width, old_height = (nm(value) for value in args.record_die)

old_pins = {}
for number, line in enumerate(record_lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 6:
        fail(f"{args.record} line {number} is not a pin: {line}")
    name, layer = fields[:2]
    cx, cy, width, height = (nm(value) for value in fields[2:])
    old_pins[name] = (layer, cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2)

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")
units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
if not units or not die or not section:
    fail(f"no units, rectangular DIEAREA or PINS section in {args.def_file}")
scale = 1000 / int(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (round(int(value) * scale) for value in die.groups())
new_width, new_height = die_x1 - die_x0, die_y1 - die_y0

new_pins = {}
for block in re.split(r"\n\s*- ", section.group(1))[1:]:
    name = block.split()[0]
    if "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block):
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
    if len(shapes) != 1 or len(places) != 1 or places[0][2] not in TURN or "POLYGON" in block:
        fail(f"pin {name} of {args.def_file} is not one rectangle placed once")
    layer, *corners = shapes[0]
    px, py, orient = places[0]
    a = TURN[orient](int(corners[0]), int(corners[1]))
    b = TURN[orient](int(corners[2]), int(corners[3]))
    x0, x1 = sorted((int(px) + a[0], int(px) + b[0]))
    y0, y1 = sorted((int(py) + a[1], int(py) + b[1]))
    new_pins[name] = (layer, round(x0 * scale) - die_x0, round(y0 * scale) - die_y0,
                      round(x1 * scale) - die_x0, round(y1 * scale) - die_y0)

# Band
# The band's south edge is the north edge of the south partitions. West and
# east pins keep their distance from it, so they move with it.
try:
    lef_text = open(args.block_lef).read()
except OSError as error:
    fail(f"cannot read {args.block_lef}: {error.strerror}")
size = re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", lef_text)
block = re.search(r"\n\s*- %s (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(args.south_block), text)
if not size or not block or block.group(4) not in ("N", "FN"):
    fail(f"no size in {args.block_lef}, or {args.south_block} not placed upright in {args.def_file}")
band = round(int(block.group(3)) * scale) - die_y0 + nm(size.group(2))
side_shift = band - nm(args.record_band)


# ----------------------------------------------------------------------------
# Edges and order
# ----------------------------------------------------------------------------
def edge_of(pin, width, height):
    layer, x0, y0, x1, y1 = pin
    if abs(y1 - height) <= 1:
        return "north"
    if abs(y0) <= 1:
        return "south"
    if abs(x0) <= 1:
        return "west"
    if abs(x1 - width) <= 1:
        return "east"
    return "no edge"


def along(pin, edge):
    layer, x0, y0, x1, y1 = pin
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


def um(value):
    return f"{value / 1000:.3f}"


print(f"pins: esposende_fsp from {args.def_file}, die {um(new_width)} x {um(new_height)} um")
print(f"pins: record of {record_name}, die {um(old_width)} x {um(old_height)} um")

faults = []
for name in sorted(set(old_pins) - set(new_pins)):
    faults.append(f"pin {name} missing")
for name in sorted(set(new_pins) - set(old_pins)):
    faults.append(f"pin {name} added")
common = sorted(set(new_pins) & set(old_pins))
new_edges = {name: edge_of(new_pins[name], new_width, new_height) for name in common}
old_edges = {name: edge_of(old_pins[name], old_width, old_height) for name in common}
for name in common:
    if old_edges[name] == "no edge":
        faults.append(f"record pin {name} touches no edge of the recorded die")
    elif new_edges[name] != old_edges[name]:
        where = f"the {new_edges[name]} edge" if new_edges[name] != "no edge" else "no edge"
        faults.append(f"pin {name} on {where}, recorded on the {old_edges[name]} edge")

# North and south pins keep their places, since the die keeps its width
if new_width != old_width:
    faults.append(f"die width {um(new_width)} um, recorded {um(old_width)} um")

for edge in EDGES:
    kept = [name for name in common if new_edges[name] == edge and old_edges[name] == edge]
    if not kept and not any(old_edges[name] == edge for name in common):
        continue
    new_order = sorted(kept, key=lambda name: (along(new_pins[name], edge), name))
    old_order = sorted(kept, key=lambda name: (along(old_pins[name], edge), name))
    start = "west" if edge in ("north", "south") else "south"
    for index, (new_name, old_name) in enumerate(zip(new_order, old_order)):
        if new_name != old_name:
            faults.append(f"pins out of order on the {edge} edge, {new_name} stands where {old_name} is recorded "
                          f"({index + 1} of {len(kept)} from the {start} end)")
            break

    moved = reshaped = relayered = 0
    for name in kept:
        new_layer, *new_box = new_pins[name]
        old_layer, *old_box = old_pins[name]
        if new_layer != old_layer:
            relayered += 1
            faults.append(f"pin {name} on {new_layer}, recorded on {old_layer}")
        new_place, old_place = along(new_pins[name], edge), along(old_pins[name], edge)
        if edge in ("west", "east"):
            old_place += side_shift
        if abs(new_place - old_place) > 1:
            moved += 1
            if edge in ("north", "south"):
                faults.append(f"pin {name} moved along the {edge} edge, x {um(new_place)} um, recorded {um(old_place)}")
            else:
                faults.append(f"pin {name} at y {um(new_place)} um on the {edge} edge, the band puts it at {um(old_place)}")
        new_size = (new_box[2] - new_box[0], new_box[3] - new_box[1])
        old_size = (old_box[2] - old_box[0], old_box[3] - old_box[1])
        if max(abs(new - old) for new, old in zip(new_size, old_size)) > 1:
            reshaped += 1
            faults.append(f"pin {name} is {um(new_size[0])} x {um(new_size[1])} um, "
                          f"recorded {um(old_size[0])} x {um(old_size[1])}")

    recorded = sum(old_edges[name] == edge for name in common)
    order = "order kept" if new_order == old_order else "out of order"
    if edge in ("north", "south"):
        held = f"{moved} moved, {reshaped} reshaped"
    else:
        held = f"{moved} off the band's place ({um(side_shift)} um from the record), {reshaped} reshaped"
    print(f"pins: {edge:5} edge {len(kept):3} of {recorded:3} recorded pins, {order}, {held}, {relayered} on another layer")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for fault in faults[:20]:
    print(f"pins: FAIL  {fault}")
if faults:
    print(f"pins: FAIL, {len(faults)} differences from the record of {record_name}")
    sys.exit(1)
print(f"pins: PASS, all {len(common)} signal pins on their edges and in their order as in the record of {record_name}")
