# ============================================================================
# drop_ports.py : take scan wiring out of a netlist for a proof
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--port", action="append", default=[], help="output port to turn into a wire")
parser.add_argument("--tie", action="append", default=[], help="MODULE.PIN=VALUE of every instance of MODULE")
args = parser.parse_args()
names = set(args.port)
text = sys.stdin.read()

# Port list of the first module
header_end = text.index(");") + 2
header = text[:header_end]
opening = header.index("(") + 1
ports = [port.strip() for port in header[opening:-2].split(",")]
kept = [port for port in ports if port not in names]
if len(kept) != len(ports) - len(names):
    sys.exit("drop_ports: not every port named is in the module's port list")
header = header[:opening] + ",\n    ".join(kept) + ");"

# Declarations
body = text[header_end:]
for name in names:
    body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(name) + r";",
                          r"\1wire\2 " + name + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {name}")

# Tied pins of instances
# The RTL ties a partition's scan inputs, which the scan chains drive in the
# layout; the proof compares the partition's other pins.
for tie in args.tie:
    target, value = tie.split("=")
    module, pin = target.split(".")
    pattern = re.compile(r"(^\s*" + re.escape(module) + r"\s+\S+\s*\(.*?\);)", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\((\{[^}]*\}|[^()]*)\)")
    ties = 0

    def tie_pin(match):
        global ties
        instance, count = connection.subn("." + pin + "(" + value + ")", match.group(1))
        ties += count
        return instance

    body = pattern.sub(tie_pin, body)
    if ties == 0:
        sys.exit(f"drop_ports: no instance of {module} has pin {pin}")

sys.stdout.write(header + body)
