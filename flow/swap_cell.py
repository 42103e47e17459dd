# ============================================================================
# swap_cell.py : one gate of a netlist swapped for its complement
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--register", required=True, help="flip-flop whose data gate is swapped")
args = parser.parse_args()
text = sys.stdin.read()

# Complementary cells
# Each pair has the same inputs, so only the output pin is renamed.
pairs = [("inv", "Y", "buf", "X"), ("nand2", "Y", "and2", "X"), ("nor2", "Y", "or2", "X"),
         ("xnor2", "Y", "xor2", "X"), ("nand3", "Y", "and3", "X"), ("nor3", "Y", "or3", "X"),
         ("nand4", "Y", "and4", "X"), ("nor4", "Y", "or4", "X"), ("a21oi", "Y", "a21o", "X")]
complement = {}
for first, first_pin, second, second_pin in pairs:
    complement[first] = (second, first_pin, second_pin)
    complement[second] = (first, second_pin, first_pin)

# Instances and the drivers of nets
instance_pattern = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)(\s+)(\S+)(\s*\(.*?\);)", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
drivers = {}
for match in instance_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(5))}
    instances[match.group(4)] = (match, pins)
    for pin in ("X", "Y", "Q", "Q_N", "GCLK"):
        if pin in pins:
            drivers[pins[pin]] = match.group(4)

# Register by its RTL name
# The netlist adds the kind of register after a dollar sign.
found = [name for name in instances if name.lstrip("\\").split("$")[0] == args.register
         and "D" in instances[name][1]]
if len(found) != 1:
    sys.exit(f"swap_cell: {len(found)} flip-flops named {args.register}")
register = found[0]

# Gate behind the data pin
# Buffers and delay cells that layout put on the net are passed over.
net = instances[register][1]["D"]
while True:
    if net not in drivers:
        sys.exit(f"swap_cell: net {net} has no driving cell")
    name = drivers[net]
    match, pins = instances[name]
    kind = re.fullmatch(r"sg13g2_(\w+?)_\d+", match.group(2))
    if kind and re.fullmatch(r"buf|dlygate\w*", kind.group(1)):
        net = pins["A"]
        continue
    break

# Swap
if not kind or kind.group(1) not in complement:
    sys.exit(f"swap_cell: {name} is a {match.group(2)}, which has no complement here")
cell, old_pin, new_pin = complement[kind.group(1)]
indent, _, space, _, connections = match.groups()
connections = re.sub(r"\." + old_pin + r"\(", "." + new_pin + "(", connections, count=1)

print(f"swap_cell: {name} {match.group(2)} is now sg13g2_{cell}_1", file=sys.stderr)
sys.stdout.write(text[:match.start()] + indent + f"sg13g2_{cell}_1" + space + name + connections
                 + text[match.end():])
