#!/usr/bin/env python3
# ============================================================================
# port_trace.py : port traces of two RTL versions compared
# ============================================================================

import argparse
import collections
import concurrent.futures
import fnmatch
import itertools
import json
import math
import os
import re
import subprocess
import sys
import time


# ----------------------------------------------------------------------------
# RTL files of one version
# ----------------------------------------------------------------------------

# An older description can name a patched copy under build/, so a file that is
# not found where the description puts it is taken from the version's rtl/
def list_files(args):
    design = json.load(open(os.path.join(args.root, "designs", args.level + ".json")))
    paths = []
    for name in design["files"]:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            path = os.path.join(args.root, "rtl", os.path.basename(name))
        if not os.path.isfile(path):
            sys.exit(f"port_trace: {name} of {args.level} not found under {args.root}")
        paths.append(os.path.normpath(path))
    print(" ".join(paths))


# ----------------------------------------------------------------------------
# Port list from the simulator's tree
# ----------------------------------------------------------------------------

def collect_nodes(node, nodes):
    if isinstance(node, dict):
        if "addr" in node and "type" in node:
            nodes[node["addr"]] = node
        for value in node.values():
            collect_nodes(value, nodes)
    elif isinstance(node, list):
        for value in node:
            collect_nodes(value, nodes)


def design_ports(tree_path, top):
    tree = json.load(open(tree_path))
    nodes = {}
    collect_nodes(tree, nodes)
    modules = [module for module in tree["modulesp"] if module.get("name") == top]
    if len(modules) != 1:
        sys.exit(f"port_trace: {len(modules)} modules named {top} in {tree_path}")
    ports = []
    for statement in modules[0].get("stmtsp", []):
        if statement.get("type") != "VAR" or not statement.get("isPrimaryIO"):
            continue
        dtype = nodes.get(statement["dtypep"])
        if dtype is None or dtype["type"] != "BASICDTYPE":
            sys.exit(f"port_trace: port {statement['name']} of {top} is not a scalar or packed vector")
        width = 1
        if "range" in dtype:
            left, right = (int(bound) for bound in dtype["range"].split(":"))
            width = abs(left - right) + 1
        ports.append((statement["name"], width, statement["direction"].lower()))
    if not ports:
        sys.exit(f"port_trace: no ports found on {top}")
    return ports


def write_bind(args):
    ports = design_ports(args.tree, args.top)
    names = " ".join(f"{name}:{width}:{direction}" for name, width, direction in ports)
    width = sum(port[1] for port in ports)
    known = {port[0] for port in ports}
    lines = []
    for clock in args.clock:
        if clock not in known:
            sys.exit(f"port_trace: clock {clock} is not a port of {args.top}")
        lines += [
            f"bind {args.top} fsp_port_recorder #(",
            f"    .CLOCK (\"{clock}\"),",
            f"    .PORTS (\"{names}\"),",
            f"    .WIDTH ({width})",
            f") u_port_recorder_{clock} (",
            f"    .clock ({clock}),",
            "    .ports ({" + ", ".join(port[0] for port in ports) + "})",
            ");",
            "",
        ]
    with open(args.out, "w") as bind:
        bind.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def simulate(binary, plusargs, prefix, seconds, fill, period_ns):
    log_path = prefix + ".log"
    command = [binary, "+verilator+quiet", "+verilator+seed+1", f"+verilator+rand+reset+{fill}",
               f"+port_trace={prefix}"] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


# A run passes as sign-off's bench judges it: its last printed line is BENCH
# PASS, with no BENCH FAIL, error or crash
def run_fault(prefix, status, seconds):
    if status == "timeout":
        return f"no end within {seconds} s"
    lines = [line.rstrip("\n") for line in open(prefix + ".log", errors="replace")]
    errors = [line for line in lines if line.startswith("%Error") or line.startswith("BENCH FAIL")]
    if errors:
        return errors[0]
    if status != 0:
        return f"exit {status}"
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not printed or printed[-1] != "BENCH PASS":
        return "no BENCH PASS as last line"
    return None


# ----------------------------------------------------------------------------
# Ports free to move
# ----------------------------------------------------------------------------

FreeLine = collections.namedtuple("FreeLine", "number pattern clock max_shift reason")
Channel  = collections.namedtuple("Channel", "number name clock valid ready id key order last payload max_shift "
                                              "reason")

CHANNEL_KEYS = ("valid", "ready", "id", "key", "order", "last", "payload", "max_shift")


def read_channel(fields, number, clock, where):
    words = fields[4:]
    settings = {}
    while words and "=" in words[0] and words[0].split("=", 1)[0] in CHANNEL_KEYS:
        key, value = words.pop(0).split("=", 1)
        if key in settings:
            sys.exit(f"port_trace: {where}: {key} given twice")
        settings[key] = value
    for key in ("valid", "ready", "max_shift"):
        if not settings.get(key):
            sys.exit(f"port_trace: {where}: channel {fields[3]} has no {key}=")
    if not settings["max_shift"].isdigit():
        sys.exit(f"port_trace: {where}: max_shift={settings['max_shift']} is not a cycle count")
    if "order" in settings and "key" in settings:
        sys.exit(f"port_trace: {where}: a channel with order= takes its leader's key")
    if "last" in settings and "order" not in settings:
        sys.exit(f"port_trace: {where}: last= is only for a channel with order=")
    key = []
    for field in [field for field in settings.get("key", "").split(",") if field]:
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", field)
        if not match or (match.group(2) and int(match.group(2)) < int(match.group(3))):
            sys.exit(f"port_trace: {where}: key {field} is not port or port[high:low]")
        key.append((match.group(1), None if match.group(2) is None else int(match.group(2)),
                    None if match.group(3) is None else int(match.group(3))))
    if not words:
        sys.exit(f"port_trace: {where}: channel {fields[3]} has no reason")
    payload = tuple(pattern for pattern in settings.get("payload", "").split(",") if pattern)
    if "key" not in settings:
        key = [(settings["id"], None, None)] if "id" in settings and "order" not in settings else []
    return Channel(number, fields[3], clock, settings["valid"], settings["ready"], settings.get("id"), tuple(key),
                   settings.get("order"), settings.get("last"), payload, int(settings["max_shift"]),
                   " ".join(words))


# Every line must parse and name a known level and one of its clocks. Each
# pattern must match a port once the traces give the port list, so that a
# misspelt line cannot leave its reason unused.
# Runs of a level whose ports are not compared, by run name, with the reason:
# lines 'level run NAME reason'. Both versions must still pass the bench.
def read_uncompared(path, level, levels):
    runs = {}
    if path is None:
        return runs
    for number, text in enumerate(open(path), 1):
        fields = text.split()
        if len(fields) < 2 or text.lstrip().startswith("#") or fields[1] != "run":
            continue
        if len(fields) < 4 or fields[0] not in levels:
            sys.exit(f"port_trace: {path} line {number}: not 'level run NAME reason'")
        if fields[0] == level:
            if fields[2] in runs:
                sys.exit(f"port_trace: {path} line {number}: run {fields[2]} is listed twice")
            runs[fields[2]] = " ".join(fields[3:])
    return runs


def read_free(path, level, levels, clocks):
    if path is None:
        return []
    if not os.path.isfile(path):
        sys.exit(f"port_trace: no list {path}")
    lines = []
    for number, text in enumerate(open(path), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path} line {number}"
        fields = text.split()
        if len(fields) > 1 and fields[1] == "run":
            continue
        if len(fields) < 5:
            sys.exit(f"port_trace: {where}: not 'level clock port max_shift reason' "
                     f"or 'level clock channel name key=value... reason'")
        line_level, clock = fields[:2]
        if line_level not in levels:
            sys.exit(f"port_trace: {where}: no level {line_level}")
        if line_level != level:
            continue
        if clock not in clocks:
            sys.exit(f"port_trace: {where}: {clock} is not a clock of {level}")
        if fields[2] == "channel":
            lines.append(read_channel(fields, number, clock, where))
            continue
        if not fields[3].isdigit():
            sys.exit(f"port_trace: {where}: not 'level clock port max_shift reason'")
        lines.append(FreeLine(number, fields[2], clock, int(fields[3]), " ".join(fields[4:])))
    names = [line.name for line in lines if isinstance(line, Channel)]
    for line in lines:
        if isinstance(line, Channel):
            if names.count(line.name) > 1:
                sys.exit(f"port_trace: {path} line {line.number}: channel {line.name} is listed twice")
            if line.order is not None:
                leader = [other for other in lines if isinstance(other, Channel) and other.name == line.order]
                if not leader or leader[0].clock != line.clock or leader[0].order is not None:
                    sys.exit(f"port_trace: {path} line {line.number}: order={line.order} names no channel "
                             f"of {line.clock} that keeps its own order")
    return lines


# Ports of each line. A channel's valid, ready, ID and last are single ports of
# one bit (the ID any width), and a ready of 1 is a constant.
def line_ports(line, names, widths):
    if isinstance(line, FreeLine):
        matched = fnmatch.filter(names, line.pattern)
        return matched, None if matched else f"{line.pattern} matches no port"
    single = [line.valid] + ([] if line.ready == "1" else [line.ready]) + \
             [port for port in (line.id, line.last) if port is not None]
    for port in single:
        if port not in widths:
            return None, f"channel {line.name}: {port} is no port"
        if port != line.id and widths[port] != 1:
            return None, f"channel {line.name}: {port} is not one bit"
    matched = list(single)
    for pattern in line.payload:
        found = fnmatch.filter(names, pattern)
        if not found:
            return None, f"channel {line.name}: payload {pattern} matches no port"
        matched += [port for port in found if port not in matched]
    for port, high, _ in line.key:
        if port not in widths:
            return None, f"channel {line.name}: key {port} is no port"
        if high is not None and high >= widths[port]:
            return None, f"channel {line.name}: key {port}[{high}] is beyond its {widths[port]} bits"
        if port not in matched:
            matched.append(port)
    return matched, None


def free_ports(lines, ports, path):
    names = [port[0] for port in ports]
    widths = {port[0]: port[1] for port in ports}
    free = {}
    for line in lines:
        matched, fault = line_ports(line, names, widths)
        if fault:
            return None, f"{path} line {line.number}: {fault}"
        for name in matched:
            if name in free:
                return None, f"{path} line {line.number}: {name} is already listed on line {free[name].number}"
            free[name] = line
    return free, None


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------

def trace_header(path, clock):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None, f"trace {path} missing or empty"
    header = {}
    with open(path) as trace:
        for key in ("clock", "width", "ports"):
            line = trace.readline().rstrip("\n").split(" ", 1)
            if len(line) != 2 or line[0] != key:
                return None, f"trace {path}: no {key} line"
            header[key] = line[1]
    ports = []
    for field in header["ports"].split():
        name, width, direction = field.split(":")
        ports.append((name, int(width), direction))
    if header["clock"] != clock or sum(port[1] for port in ports) != int(header["width"]):
        return None, f"trace {path}: header does not match clock {clock} and its port widths"
    return ports, None


def trace_edges(path):
    edges = 0
    last = None
    with open(path) as trace:
        for line in trace:
            last = line
            if line[0].isdigit():
                edges += 1
    return edges, last


def port_values(ports, word):
    value = int(word, 16)
    values = {}
    shift = sum(port[1] for port in ports)
    for name, width, _ in ports:
        shift -= width
        values[name] = (value >> shift) & ((1 << width) - 1)
    return values


def show(value, width):
    return f"{value}" if width == 1 else f"0x{value:0{(width + 3) // 4}x}"


def trace_lines(path):
    with open(path) as trace:
        for line in trace:
            if line[0].isdigit():
                yield line


def port_fields(ports):
    fields = {}
    shift = sum(port[1] for port in ports)
    for name, width, _ in ports:
        shift -= width
        fields[name] = (shift, (1 << width) - 1)
    return fields


# Changes of the listed ports of one clock, paired in order between the two
# traces. A pair with different values ends the comparison of that port.
class ListedChanges:
    def __init__(self, names, fields, free, widths):
        self.names = names
        self.fields = fields
        self.free = free
        self.widths = widths
        self.mask = 0
        for name in names:
            shift, mask = fields[name]
            self.mask |= mask << shift
        self.previous = [None, None]
        self.pending = {name: (collections.deque(), collections.deque()) for name in names}
        self.paired = {name: 0 for name in names}
        self.largest = {name: 0 for name in names}
        self.faults = {}

    def record(self, side, edge, value):
        bits = value & self.mask
        previous = self.previous[side]
        if bits == previous:
            return
        for name in self.names:
            shift, mask = self.fields[name]
            port = (value >> shift) & mask
            if previous is not None and (previous >> shift) & mask == port:
                continue
            queues = self.pending[name]
            queues[side].append((edge, port))
            if queues[0] and queues[1]:
                self.pair(name, queues)
        self.previous[side] = bits

    def pair(self, name, queues):
        (reference_edge, reference_value), (candidate_edge, candidate_value) = queues[0].popleft(), queues[1].popleft()
        self.paired[name] += 1
        if name in self.faults and self.faults[name][0] == "sequence":
            return
        width = self.widths[name]
        if reference_value != candidate_value:
            self.faults[name] = ("sequence", f"change {self.paired[name]} is {show(candidate_value, width)} at edge "
                                 f"{candidate_edge} against the reference's {show(reference_value, width)} "
                                 f"at edge {reference_edge}")
            return
        shift = candidate_edge - reference_edge
        if abs(shift) > abs(self.largest[name]):
            self.largest[name] = shift
        if abs(shift) > self.free[name].max_shift and name not in self.faults:
            self.faults[name] = ("shift", f"change {self.paired[name]} to {show(candidate_value, width)} at edge "
                                 f"{candidate_edge} against the reference's edge {reference_edge}, "
                                 f"{shift:+d} cycles, more than its {self.free[name].max_shift}")

    def finish(self):
        for name in self.names:
            for side, version in enumerate(("reference", "candidate")):
                left = self.pending[name][side]
                if left and (name not in self.faults or self.faults[name][0] != "sequence"):
                    edge, value = left[0]
                    self.faults[name] = ("sequence", f"the {version} has {len(left)} more changes, the first to "
                                         f"{show(value, self.widths[name])} at edge {edge}")


# Handshakes of the listed channels of one clock, kept for each trace and
# compared stream by stream once both traces are read. A stream holds the
# handshakes with one value of the key (the ID unless key= is given), or the
# whole channel. A channel with order= takes the stream of each burst from
# the handshake of the same rank on its leader, counted within the ID when
# it has one, and keeps each burst apart, since bursts of one key on two IDs
# may interleave.
class ChannelHandshakes:
    def __init__(self, channels, fields, free, ports):
        self.channels = channels
        self.by_name = {channel.name: channel for channel in channels}
        self.fields = fields
        self.widths = {port[0]: port[1] for port in ports}
        self.payload = {}
        self.taken = {}
        self.taps = []
        for channel in channels:
            names = [port[0] for port in ports if free.get(port[0]) is channel
                     and port[0] not in (channel.valid, channel.ready)
                     and any(fnmatch.fnmatch(port[0], pattern) for pattern in channel.payload)]
            mask = 0
            for name in names:
                shift, width_mask = fields[name]
                mask |= width_mask << shift
            self.payload[channel.name] = names
            self.taken[channel.name] = ([], [])
            ready = None if channel.ready == "1" else fields[channel.ready][0]
            number = (0, 0) if channel.id is None else fields[channel.id]
            key = []
            for port, high, low in channel.key:
                shift, width_mask = fields[port]
                key.append((shift, width_mask) if high is None else (shift + low, (1 << (high - low + 1)) - 1))
            last = None if channel.last is None else fields[channel.last][0]
            self.taps.append((self.taken[channel.name], fields[channel.valid][0], ready, number, tuple(key),
                              last, mask))

    # Each handshake: edge, ID, stream key, payload bits, last beat of a burst
    def record(self, side, edge, value):
        for taken, valid, ready, number, key, last, mask in self.taps:
            if not (value >> valid) & 1 or (ready is not None and not (value >> ready) & 1):
                continue
            taken[side].append((edge, (value >> number[0]) & number[1],
                                tuple((value >> shift) & width_mask for shift, width_mask in key), value & mask,
                                last is None or (value >> last) & 1))

    def groups(self, channel, side):
        handshakes = self.taken[channel.name][side]
        groups = collections.defaultdict(list)
        if channel.order is None:
            for handshake in handshakes:
                groups[handshake[2]].append(handshake)
            return groups
        leaders = collections.defaultdict(list)
        occurrences = collections.Counter()
        for handshake in self.taken[channel.order][side]:
            occurrences[handshake[2]] += 1
            leaders[handshake[1] if channel.id is not None else 0].append((handshake[2], occurrences[handshake[2]]))
        bursts = collections.Counter()
        for handshake in handshakes:
            number = handshake[1] if channel.id is not None else 0
            leader = leaders[number]
            groups[leader[bursts[number]] if bursts[number] < len(leader) else None].append(handshake)
            bursts[number] += handshake[4]
        return groups

    def stream_name(self, channel, key):
        leader = self.by_name[channel.order] if channel.order is not None else channel
        if key is None:
            return f"bursts with no {leader.name} handshake"
        parts = []
        if channel.order is not None:
            key, burst = key
            parts.append(f"burst {burst} of")
        for (port, high, low), value in zip(leader.key, key):
            if high is None:
                parts.append(f"{port} {show(value, self.widths[port])}")
            else:
                parts.append(f"{port}[{high}:{low}] {show(value, high - low + 1)}")
        if len(parts) == (channel.order is not None):
            parts.append("the stream")
        return " ".join(parts)

    def difference(self, channel, reference_value, candidate_value):
        names = [name for name in self.payload[channel.name]
                 if (reference_value >> self.fields[name][0]) & self.fields[name][1]
                 != (candidate_value >> self.fields[name][0]) & self.fields[name][1]]
        shift, mask = self.fields[names[0]]
        width = self.widths[names[0]]
        text = (f"{names[0]} {show((candidate_value >> shift) & mask, width)} against the reference's "
                f"{show((reference_value >> shift) & mask, width)}")
        return text + (f" ({len(names)} payload ports differ)" if len(names) > 1 else "")

    # Faults of one channel: the earliest break of a stream's sequence or
    # count, or else the earliest shift beyond the limit
    def compare(self, channel):
        reference, candidate = self.groups(channel, 0), self.groups(channel, 1)
        breaks = []
        shifts = []
        largest = 0
        for key in sorted(set(reference) | set(candidate), key=lambda key: () if key is None else (0,) + key):
            name = self.stream_name(channel, key)
            ours, theirs = reference.get(key, []), candidate.get(key, [])
            for rank, (first, second) in enumerate(zip(ours, theirs), 1):
                if first[3] != second[3]:
                    breaks.append((first[0], f"{name} handshake {rank} at edge {second[0]}: "
                                             f"{self.difference(channel, first[3], second[3])} at edge {first[0]}"))
                    break
                shift = second[0] - first[0]
                if abs(shift) > abs(largest):
                    largest = shift
                if abs(shift) > channel.max_shift:
                    shifts.append((first[0], f"{name} handshake {rank} at edge {second[0]} against the "
                                             f"reference's edge {first[0]}, {shift:+d} cycles, more than its "
                                             f"{channel.max_shift}"))
                    break
            else:
                if len(ours) != len(theirs):
                    extra = (ours if len(ours) > len(theirs) else theirs)[min(len(ours), len(theirs))]
                    breaks.append((extra[0], f"{name}: the candidate has {len(theirs)} handshakes, the "
                                             f"reference {len(ours)}, the first unmatched at edge {extra[0]}"))
        faults = breaks or shifts
        fault = min(faults)[1] if faults else None
        if fault and len(faults) > 1:
            fault += f" ({len(faults)} streams break)"
        return len(self.taken[channel.name][0]), len(self.taken[channel.name][1]), largest, fault


# Unlisted ports are compared at every edge. Past the end of the shorter
# trace, up to tail_edges further edges of the longer one are compared with
# the shorter one's last values, because a run whose listed ports move can
# end a few cycles apart. The clock ports are left out there, since the
# other clocks run on.
def trace_difference(reference_path, candidate_path, ports, clock, free, tail_edges, clocks):
    widths = {port[0]: port[1] for port in ports}
    fields = port_fields(ports)
    fixed_mask = (1 << sum(widths.values())) - 1
    for name in free:
        shift, mask = fields[name]
        fixed_mask &= ~(mask << shift)
    tail_mask = fixed_mask
    for name in clocks:
        shift, mask = fields[name]
        tail_mask &= ~(mask << shift)
    listed = ListedChanges([name for name, _, _ in ports if name in free and free[name].clock == clock
                            and isinstance(free[name], FreeLine)], fields, free, widths)
    channels = [line for line in dict.fromkeys(free.values()) if isinstance(line, Channel) and line.clock == clock]
    handshakes = ChannelHandshakes(channels, fields, free, ports)
    first = None
    differing = 0
    by_port = {}
    common = None
    last = [None, None]
    tail = 0

    def compare(reference_fields, candidate_fields, note):
        nonlocal first, differing
        reference_value = int(reference_fields[2], 16)
        candidate_value = int(candidate_fields[2], 16)
        if (reference_value ^ candidate_value) & (fixed_mask if note is None else tail_mask) == 0:
            return
        differing += 1
        edge, ns = (reference_fields if note is None or note == "candidate" else candidate_fields)[:2]
        names = [name for name, _, _ in ports if name not in free and (note is None or name not in clocks)
                 and (reference_value >> fields[name][0]) & fields[name][1]
                 != (candidate_value >> fields[name][0]) & fields[name][1]]
        for name in names:
            if name not in by_port:
                by_port[name] = [edge, ns, 0]
            by_port[name][2] += 1
        if first is None:
            name = names[0]
            shift, mask = fields[name]
            first = (f"{clock} edge {edge} at {ns} ns: {name} "
                     f"reference {show((reference_value >> shift) & mask, widths[name])} "
                     f"candidate {show((candidate_value >> shift) & mask, widths[name])}")
            if note:
                first += f" (the {note} trace held at its last edge)"
            if len(names) > 1:
                first += f" ({len(names)} ports differ at that edge)"

    for reference_line, candidate_line in itertools.zip_longest(trace_lines(reference_path),
                                                                trace_lines(candidate_path)):
        if reference_line is None or candidate_line is None:
            ended = "reference" if reference_line is None else "candidate"
            tail += 1
            if tail > tail_edges:
                where = f"after edge {common[0]} at {common[1]} ns" if common else "before its first edge"
                more = f" by more than {tail_edges} edges" if tail_edges else ""
                first = first or f"{clock}: the {ended} trace ends {where}, the other goes on{more}"
                differing += 1
                break
            side = 1 if reference_line is None else 0
            going = (reference_line or candidate_line).split()
            held = last[1 - side]
            if held is None:
                continue
            listed.record(side, int(going[0]), int(going[2], 16))
            handshakes.record(side, int(going[0]), int(going[2], 16))
            pair = (held, going) if side else (going, held)
            compare(pair[0], pair[1], ended)
            continue
        if reference_line == candidate_line and not listed.names and not channels:
            reference_fields = reference_line.split()
            common = reference_fields[:2]
            last = [reference_fields, reference_fields]
            continue
        reference_fields = reference_line.split()
        candidate_fields = candidate_line.split()
        last = [reference_fields, candidate_fields]
        if reference_fields[:2] != candidate_fields[:2]:
            first = first or (f"{clock} edge {reference_fields[0]} at {reference_fields[1]} ns "
                              f"against edge {candidate_fields[0]} at {candidate_fields[1]} ns")
            differing += 1
            continue
        common = reference_fields[:2]
        edge = int(reference_fields[0])
        reference_value = int(reference_fields[2], 16)
        candidate_value = int(candidate_fields[2], 16)
        listed.record(0, edge, reference_value)
        listed.record(1, edge, candidate_value)
        handshakes.record(0, edge, reference_value)
        handshakes.record(1, edge, candidate_value)
        if reference_line != candidate_line:
            compare(reference_fields, candidate_fields, None)
    listed.finish()
    details = [f"    {name:<20} {clock} edge {edge} at {ns} ns first, {count} edges"
               for name, (edge, ns, count) in by_port.items()]
    return first, differing, details, listed, handshakes


# ----------------------------------------------------------------------------
# Check of one level
# ----------------------------------------------------------------------------

def judge(level, name, fill, prefixes, outcomes, clocks, periods, free_lines, free_path, seconds, shifts,
          totals):
    faults = []
    details = []
    for version in ("reference", "candidate"):
        fault = run_fault(prefixes[version], outcomes[version][0], seconds)
        if fault:
            faults.append(f"{version} run failed: {fault}")
    listed_count = 0
    for clock in clocks:
        paths = {version: f"{prefixes[version]}.{clock}.trace" for version in prefixes}
        headers = {}
        for version, path in paths.items():
            ports, fault = trace_header(path, clock)
            if fault:
                faults.append(fault)
                continue
            edges, last = trace_edges(path)
            if edges == 0:
                faults.append(f"trace {path} holds no edge")
            elif last is None or last.strip() != f"end {edges}":
                faults.append(f"trace {path} was not closed by the end of the run")
            headers[version] = ports
        if len(headers) != 2:
            continue
        if headers["reference"] != headers["candidate"]:
            faults.append(f"{clock}: port lists differ")
            continue
        free, fault = free_ports(free_lines, headers["reference"], free_path)
        if fault:
            faults.append(fault)
            continue
        tail_edges = max([math.ceil(line.max_shift * periods[line.clock] / periods[clock] - 1e-9)
                          for line in free.values()] + [0])
        first, differing, ports, listed, handshakes = trace_difference(paths["reference"], paths["candidate"],
                                                           headers["reference"], clock, free, tail_edges, clocks)
        if first:
            faults.append(f"first difference {first}; {differing} edges differ")
            details += ports
        for port in listed.names:
            key = (clock, port)
            if key not in shifts or abs(listed.largest[port]) > abs(shifts[key][0]):
                shifts[key] = [listed.largest[port], shifts.get(key, [0, 0])[1]]
            shifts[key][1] += listed.paired[port]
            if port in listed.faults:
                faults.append(f"listed {port} on {clock}: {listed.faults[port][1]}")
            details.append(f"    {port:<20} {clock} largest shift {listed.largest[port]:+d} of "
                           f"{free[port].max_shift} cycles over {listed.paired[port]} changes")
        listed_count += len(listed.names)
        for channel in handshakes.channels:
            reference_count, candidate_count, largest, fault = handshakes.compare(channel)
            key = (clock, channel.name)
            total = totals.setdefault(key, [0, 0, channel.max_shift])
            if abs(largest) > abs(total[0]):
                total[0] = largest
            total[1] += candidate_count
            if fault:
                faults.append(f"listed channel {channel.name} on {clock}: {fault}")
            details.append(f"    channel {channel.name:<12} {clock} largest shift {largest:+d} of "
                           f"{channel.max_shift} cycles over {candidate_count} handshakes "
                           f"(reference {reference_count})")
            listed_count += 1
    label = f"{level} {name}" + (f" fill={fill}" if fill is not None else "")
    seconds_taken = "/".join(f"{outcomes[version][1]:.1f}" for version in ("reference", "candidate"))
    if faults:
        return False, [f"FAIL {label}: {fault}" for fault in faults] + details
    what = "unlisted ports" if listed_count else "ports"
    within = f", {listed_count} listed ports and channels within their lines" if listed_count else ""
    return True, [f"PASS {label}: {what} identical at every edge of {', '.join(clocks)}{within} ({seconds_taken} s)"] + \
        details


def check(args):
    design = json.load(open(args.design))
    level = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    period_ns = design["clocks"][0]["period_ns"]
    if abs(period_ns - args.period_ns) > 1e-9:
        sys.exit(f"port_trace: {clocks[0]} of {args.design} has {period_ns} ns, the runs are asked for "
                 f"{args.period_ns} ns")
    levels = [name[:-5] for name in os.listdir(os.path.dirname(args.design) or ".") if name.endswith(".json")]
    free_lines = read_free(args.free, level, levels, clocks)
    uncompared = read_uncompared(args.free, level, levels)
    runs = args.run or design["bench"]["plusargs"]
    for name in uncompared:
        if name not in [run_name(plusargs) for plusargs in design["bench"]["plusargs"]]:
            sys.exit(f"port_trace: {args.free} lists run {name}, which {args.design} does not hold")
    binaries = {"reference": args.reference, "candidate": args.candidate}
    for binary in binaries.values():
        if not os.access(binary, os.X_OK):
            sys.exit(f"port_trace: no simulator binary {binary}")

    jobs = {}
    for fill in args.fill:
        for plusargs in runs:
            for version, binary in binaries.items():
                folder = os.path.join(args.out, version, f"fill{fill}")
                os.makedirs(folder, exist_ok=True)
                prefix = os.path.join(folder, run_name(plusargs))
                for stale in [prefix + ".log"] + [f"{prefix}.{clock}.trace" for clock in clocks]:
                    if os.path.exists(stale):
                        os.remove(stale)
                jobs[(fill, plusargs, version)] = (binary, plusargs, prefix)

    start = time.time()
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(simulate, binary, plusargs, prefix, args.seconds, key[0], args.period_ns): key
                   for key, (binary, plusargs, prefix) in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            outcomes[futures[future]] = future.result()

    failed = 0
    skipped = 0
    shifts = {}
    totals = {}
    for fill in args.fill:
        for plusargs in runs:
            prefixes = {version: jobs[(fill, plusargs, version)][2] for version in binaries}
            results = {version: outcomes[(fill, plusargs, version)] for version in binaries}
            if run_name(plusargs) in uncompared:
                label = f"{level} {run_name(plusargs)}" + (f" fill={fill}" if len(args.fill) > 1 else "")
                faults = [f"{version} run failed: {fault}" for version in binaries
                          for fault in [run_fault(prefixes[version], results[version][0], args.seconds)] if fault]
                if faults:
                    failed += 1
                    print("\n".join(f"FAIL {label}: {fault}" for fault in faults), flush=True)
                else:
                    skipped += 1
                    print(f"NOT COMPARED {label}: both versions pass the bench, ports not compared: "
                          f"{uncompared[run_name(plusargs)]}", flush=True)
                continue
            verdict, lines = judge(level, run_name(plusargs), fill if len(args.fill) > 1 else None,
                                   prefixes, results, clocks, periods, free_lines, args.free, args.seconds, shifts,
                                   totals)
            failed += not verdict
            print("\n".join(lines), flush=True)
            if verdict and not args.keep:
                for prefix in prefixes.values():
                    for clock in clocks:
                        os.remove(f"{prefix}.{clock}.trace")

    # Largest shift of each listed port
    for (clock, port), (largest, paired) in sorted(shifts.items()):
        limit = next(line.max_shift for line in free_lines
                     if isinstance(line, FreeLine) and fnmatch.fnmatch(port, line.pattern))
        print(f"SHIFT {level} {port} on {clock}: largest {largest:+d} of {limit} cycles over {paired} changes")
    for (clock, name), (largest, count, limit) in sorted(totals.items()):
        print(f"CHANNEL {level} {name} on {clock}: {count} handshakes, largest shift {largest:+d} of {limit} cycles")
    total = len(runs) * len(args.fill)
    summary = "every port identical at every edge" if failed == 0 else f"{failed} of {total} runs failed"
    if failed == 0 and (shifts or totals):
        summary = (f"every unlisted port identical at every edge, {len(shifts)} listed ports and "
                   f"{len(totals)} channels within their lines")
    if skipped:
        summary += f", {skipped} listed runs not compared"
    print(f"{'FAIL' if failed else 'PASS'} {level}: {len(runs)} bench runs x {len(args.fill)} fills, {summary}, "
          f"{time.time() - start:.1f} s at {args.threads} threads")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

files = commands.add_parser("files", help="RTL files of a level in a version's folder")
files.add_argument("--root", required=True, help="folder holding the version's rtl/ and designs/")
files.add_argument("--level", required=True)

bind = commands.add_parser("bind", help="bind a recorder for each clock to every port of a design")
bind.add_argument("--tree", required=True, help="the simulator's JSON tree of the design")
bind.add_argument("--top", required=True)
bind.add_argument("--clock", action="append", required=True)
bind.add_argument("--out", required=True)

compare = commands.add_parser("check", help="run both versions on every run of the bench and compare")
compare.add_argument("--design", required=True, help="design description with the clocks and runs")
compare.add_argument("--reference", required=True, help="simulator binary of the reference")
compare.add_argument("--candidate", required=True, help="simulator binary of the candidate")
compare.add_argument("--out", required=True)
compare.add_argument("--run", action="append", help="plusargs of one run, in place of the description's")
compare.add_argument("--fill", action="append", type=int, help="start value of uninitialized bits, 0 or 1")
compare.add_argument("--threads", type=int, default=1)
compare.add_argument("--keep", action="store_true", help="keep the traces of runs that pass")
compare.add_argument("--seconds", type=int, default=600, help="limit of each run")
compare.add_argument("--period-ns", type=float, required=True, help="main period of the constraints")
compare.add_argument("--free", help="list of ports whose timing may move")

args = parser.parse_args()
if args.command == "files":
    list_files(args)
elif args.command == "bind":
    write_bind(args)
else:
    args.fill = args.fill or [0]
    sys.exit(check(args))
