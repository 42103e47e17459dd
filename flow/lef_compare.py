#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : pin edges, order and shapes of two LEF abstracts
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--macro", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--old", required=True)
args = parser.parse_args()

EDGES = ("north", "south", "west", "east")
SUPPLY = ("POWER", "GROUND")


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef: FAIL  cannot read {path}: {error.strerror}")
    body = re.search(r"\n\s*MACRO %s\n(.*?)\n\s*END %s(?=\s|$)" % (re.escape(args.macro), re.escape(args.macro)), text, re.S)
    if not body:
        sys.exit(f"lef: FAIL  no macro {args.macro} in {path}")
    size = re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", body.group(1))
    if not size:
        sys.exit(f"lef: FAIL  no size of {args.macro} in {path}")
    pins = {}
    for name, block in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s|$)", body.group(1), re.S):
        use = re.search(r"\n\s*USE (\S+) ;", block)
        shapes = []
        for port in re.findall(r"\n\s*PORT\n(.*?)\n\s*END\b", block, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    shapes.append((layer, *(nm(value) for value in words[1:])))
                else:
                    sys.exit(f"lef: FAIL  pin {name} of {path}: cannot read '{' '.join(words)}'")
        if not shapes:
            sys.exit(f"lef: FAIL  pin {name} of {path} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        sys.exit(f"lef: FAIL  no pins of {args.macro} in {path}")
    return size.groups(), (nm(size.group(1)), nm(size.group(2))), pins


# ----------------------------------------------------------------------------
# Pins against their edge
# ----------------------------------------------------------------------------
# A pin's place is where its bounding box starts along its edge (from the
# west end or the south end); its shapes are kept relative to that place and
# to the edge, as layer, span along the edge and depth into the macro.
def on_edge(shapes, width, height):
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if abs(y1 - height) <= 1:
        edge, place = "north", x0
        relative = [(layer, a0 - x0, a1 - x0, height - b1, height - b0) for layer, a0, b0, a1, b1 in shapes]
    elif abs(y0) <= 1:
        edge, place = "south", x0
        relative = [(layer, a0 - x0, a1 - x0, b0, b1) for layer, a0, b0, a1, b1 in shapes]
    elif abs(x0) <= 1:
        edge, place = "west", y0
        relative = [(layer, b0 - y0, b1 - y0, a0, a1) for layer, a0, b0, a1, b1 in shapes]
    elif abs(x1 - width) <= 1:
        edge, place = "east", y0
        relative = [(layer, b0 - y0, b1 - y0, width - a1, width - a0) for layer, a0, b0, a1, b1 in shapes]
    else:
        return "inside", 0, 0, []
    centre = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
    return edge, place, centre, sorted(relative)


def describe(relative):
    return " and ".join(f"{layer} {um(a1 - a0)} x {um(d1 - d0)} um {um(d0)} um from the edge"
                        for layer, a0, a1, d0, d1 in relative)


new_text, (new_width, new_height), new_pins = read_macro(args.new)
old_text, (old_width, old_height), old_pins = read_macro(args.old)
print(f"lef: {args.macro} {' x '.join(new_text)} um, was {' x '.join(old_text)} um, "
      f"{len(new_pins)} pins against {len(old_pins)}")

faults = []
for name in sorted(set(old_pins) - set(new_pins)):
    faults.append(f"pin {name} missing")
for name in sorted(set(new_pins) - set(old_pins)):
    faults.append(f"pin {name} added")

# Supply pins run across the macro, so they have no edge of their own
supply = sorted(name for name in set(new_pins) & set(old_pins) if old_pins[name][0] in SUPPLY)
for name in supply:
    new_layers = sorted({shape[0] for shape in new_pins[name][1]})
    old_layers = sorted({shape[0] for shape in old_pins[name][1]})
    if new_pins[name][0] != old_pins[name][0] or new_layers != old_layers:
        faults.append(f"supply pin {name} {new_pins[name][0]} on {' '.join(new_layers)}, "
                      f"was {old_pins[name][0]} on {' '.join(old_layers)}")

signals = sorted(name for name in set(new_pins) & set(old_pins) if name not in supply)
new_places = {name: on_edge(new_pins[name][1], new_width, new_height) for name in signals}
old_places = {name: on_edge(old_pins[name][1], old_width, old_height) for name in signals}
for name in signals:
    if new_pins[name][0] != old_pins[name][0]:
        faults.append(f"pin {name} is {new_pins[name][0]}, was {old_pins[name][0]}")
    if new_places[name][0] != old_places[name][0]:
        new_edge, old_edge = (f"the {edge} edge" if edge != "inside" else "no edge"
                              for edge in (new_places[name][0], old_places[name][0]))
        faults.append(f"pin {name} on {new_edge}, was on {old_edge}")

# ----------------------------------------------------------------------------
# Order, places and shapes along each edge
# ----------------------------------------------------------------------------
for edge in EDGES:
    new_on_edge = [name for name in new_pins if name in new_places and new_places[name][0] == edge]
    old_on_edge = [name for name in old_pins if name in old_places and old_places[name][0] == edge]
    if not new_on_edge and not old_on_edge:
        continue
    kept = [name for name in signals if new_places[name][0] == edge and old_places[name][0] == edge]
    new_order = sorted(kept, key=lambda name: (new_places[name][2], name))
    old_order = sorted(kept, key=lambda name: (old_places[name][2], name))
    start = "west" if edge in ("north", "south") else "south"
    for index, (new_name, old_name) in enumerate(zip(new_order, old_order)):
        if new_name != old_name:
            faults.append(f"pins out of order on the {edge} edge, {new_name} stands where {old_name} stood "
                          f"({index + 1} of {len(kept)} from the {start} end)")
            break

    length_kept = (new_width == old_width) if edge in ("north", "south") else (new_height == old_height)
    if length_kept:
        for name in kept:
            new_edge, new_place, _, new_shape = new_places[name]
            old_edge, old_place, _, old_shape = old_places[name]
            if abs(new_place - old_place) > 1:
                faults.append(f"pin {name} moved along the {edge} edge, at {um(new_place)} um, was {um(old_place)}")
            if len(new_shape) != len(old_shape) or any(
                    new[0] != old[0] or max(abs(a - b) for a, b in zip(new[1:], old[1:])) > 1
                    for new, old in zip(new_shape, old_shape)):
                faults.append(f"pin {name} reshaped, {describe(new_shape)}, was {describe(old_shape)}")
        held = "length unchanged, places and shapes compared"
    else:
        held = "length changed, edge and order compared only"
    print(f"lef: {edge:5} edge {len(new_on_edge):3} pins against {len(old_on_edge):3}, {held}")

if supply:
    print(f"lef: supply pins {' '.join(supply)}, use and layers compared")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for fault in faults[:20]:
    print(f"lef: FAIL  {fault}")
if faults:
    print(f"lef: FAIL, {len(faults)} differences from {args.old}")
    sys.exit(1)
print(f"lef: PASS, every pin on its edge and in its order as in {args.old}")
