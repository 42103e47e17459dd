#!/usr/bin/env python3
# ============================================================================
# fsp_model.py : bit-exact reference model of esposende-fsp
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WEIGHT_ONE    = 0x8000
WEIGHT_FLOOR  = 0x2000
HISTORY_DEPTH = 8
SEARCH_RANGE  = 16
BLOCK         = 32
HALF_BLOCK    = 16

BUFFER_OFFSET = {
    "bmode0":   0x000000,
    "bmode1":   0x020000,
    "bmode2":   0x040000,
    "power0":   0x100000,
    "power1":   0x200000,
    "persist0": 0x300000,
    "persist1": 0x400000,
}
BMODE_STRIDE = 512
POWER_STRIDE = 2048

REGISTER = {
    "ID":         0x000,
    "CTRL":       0x004,
    "IRQ_ENABLE": 0x008,
    "IRQ_STATUS": 0x00C,
    "BASE":       0x010,
    "GEOMETRY":   0x014,
    "PERSIST":    0x018,
    "SURGE":      0x01C,
    "STATUS":     0x020,
    "FRAMES":     0x024,
    "LAST":       0x028,
}
REGISTER_RESET = {
    "ID":         0x46535002,
    "CTRL":       0x00000000,
    "IRQ_ENABLE": 0x00000000,
    "IRQ_STATUS": 0x00000000,
    "BASE":       0x00000000,
    "GEOMETRY":   0x00000F1F,
    "PERSIST":    0x000000C0,
    "SURGE":      0x00000010,
    "STATUS":     0x00000000,
    "FRAMES":     0x00000000,
    "LAST":       0x00008000,
}

REGISTER_FIELDS = {
    "ID":         0x00000000,
    "CTRL":       0x00000001,
    "IRQ_ENABLE": 0x0000001F,
    "IRQ_STATUS": 0x0000001F,
    "BASE":       0xFFF00000,
    "GEOMETRY":   0x00000F1F,
    "PERSIST":    0x000000FF,
    "SURGE":      0x000000FF,
    "STATUS":     0x00000000,
    "FRAMES":     0x00000000,
    "LAST":       0x00000000,
}

IRQ_FRAME_DONE  = 0x01
IRQ_SURGE       = 0x02
IRQ_RD_ERROR    = 0x04
IRQ_WR_ERROR    = 0x08
IRQ_PIXEL_ERROR = 0x10

# Options that break the model on purpose, so that the self-test is seen
# to fail on a wrong model.
FAULTS = set()


# ----------------------------------------------------------------------------
# Decimation and histogram
# ----------------------------------------------------------------------------

def decimate(bmode, width, height):
    result = []
    for i in range(height // 2):
        upper = bmode[2 * i]
        lower = bmode[2 * i + 1]
        row = []
        for j in range(width // 2):
            total = upper[2 * j] + upper[2 * j + 1] + lower[2 * j] + lower[2 * j + 1]
            row.append((total + 2) >> 2)
        result.append(row)
    return result


def histogram(power):
    counts = [0] * 256
    for row in power:
        for sample in row:
            counts[sample >> 8] += 1
    return counts


def percentile(counts, pixels):
    running = 0
    for bin_index in range(256):
        running += counts[bin_index]
        if 20 * running >= 19 * pixels:
            return bin_index
    raise ValueError("histogram holds fewer samples than the frame")


# ----------------------------------------------------------------------------
# Surge history and weight
# ----------------------------------------------------------------------------

class SurgeHistory:

    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = []

    def step(self, p95, threshold):
        """Returns (weight, surge, mean) for one frame and updates the history."""
        if len(self.entries) < HISTORY_DEPTH:
            self.entries.append(p95)
            return WEIGHT_ONE, False, 0
        total = sum(self.entries)
        limit = total + 8 * threshold
        mean = total >> 3
        surge = 8 * p95 > limit
        if "weight_signed" in FAULTS and not surge:
            weight = 0x7FFF
        elif surge:
            weight = (limit * 32768) // (8 * p95)
            if "no_bound" not in FAULTS:
                weight = max(weight, WEIGHT_FLOOR)
        else:
            weight = WEIGHT_ONE
        entry = (limit >> 3) if (surge and "no_clip" not in FAULTS) else p95
        self.entries.pop(0)
        self.entries.append(entry)
        return weight, surge, mean


# ----------------------------------------------------------------------------
# Block search
# ----------------------------------------------------------------------------

def eligible(bx, by, dy, dx, width, height):
    top = HALF_BLOCK * by + dy
    left = HALF_BLOCK * bx + dx
    return 0 <= top and top + 15 < height // 2 and 0 <= left and left + 15 < width // 2


def search(current, previous, bx, by, width, height):
    """Returns (dy, dx) for block (bx, by) of decimated frames current and previous."""
    template = [current[HALF_BLOCK * by + r][HALF_BLOCK * bx:HALF_BLOCK * bx + HALF_BLOCK]
                for r in range(HALF_BLOCK)]
    best = None
    best_sad = None
    zero_sad = None
    for dy in range(-SEARCH_RANGE, SEARCH_RANGE):
        for dx in range(-SEARCH_RANGE, SEARCH_RANGE):
            if not eligible(bx, by, dy, dx, width, height):
                continue
            left = HALF_BLOCK * bx + dx
            sad = 0
            for r in range(HALF_BLOCK):
                window = previous[HALF_BLOCK * by + dy + r][left:left + HALF_BLOCK]
                sad += sum(map(abs, map(int.__sub__, template[r], window)))
            if dy == 0 and dx == 0:
                zero_sad = sad
            if best_sad is None or sad < best_sad:
                best_sad = sad
                best = (dy, dx)
            elif "tie_last" in FAULTS and sad == best_sad:
                best = (dy, dx)
    if zero_sad == best_sad and "tie_scan_only" not in FAULTS and "tie_last" not in FAULTS:
        return (0, 0)
    return best


# ----------------------------------------------------------------------------
# Warp and blend
# ----------------------------------------------------------------------------

def scale(sample, weight):
    return (sample * weight + 0x4000) >> 15


def blend_block(output, power, persisted, bx, by, dy, dx, weight, alpha, first):
    for r in range(BLOCK):
        y = BLOCK * by + r
        for c in range(BLOCK):
            x = BLOCK * bx + c
            q = scale(power[y][x], weight)
            if first:
                output[y][x] = q
                continue
            m = persisted[y + 2 * dy][x + 2 * dx]
            output[y][x] = (alpha * m + (256 - alpha) * q + 128) >> 8


# ----------------------------------------------------------------------------
# Frame processing
# ----------------------------------------------------------------------------

class FrameResult:

    def __init__(self):
        self.number = 0
        self.width = 0
        self.height = 0
        self.base = 0
        self.alpha = 0
        self.threshold = 0
        self.decimated = None
        self.power = None
        self.persisted = None
        self.p95 = 0
        self.mean = 0
        self.weight = WEIGHT_ONE
        self.surge = False
        self.motion = {}


class Sequence:
    """Frame numbering, history and the previous frame of one sequence."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.number = 0
        self.history = SurgeHistory()
        self.previous = None

    def process(self, bmode, power, width, height, base, alpha, threshold):
        frame = FrameResult()
        frame.number = self.number
        frame.width = width
        frame.height = height
        frame.base = base
        frame.alpha = alpha
        frame.threshold = threshold
        frame.power = power
        frame.decimated = decimate(bmode, width, height)
        frame.p95 = percentile(histogram(power), width * height)
        frame.weight, frame.surge, frame.mean = self.history.step(frame.p95, threshold)
        frame.persisted = [[0] * width for _ in range(height)]
        first = self.previous is None
        for by in range(height // BLOCK):
            for bx in range(width // BLOCK):
                if first:
                    motion = (0, 0)
                else:
                    motion = search(frame.decimated, self.previous.decimated, bx, by, width, height)
                frame.motion[(bx, by)] = motion
                persisted = None if first else self.previous.persisted
                blend_block(frame.persisted, power, persisted, bx, by, motion[0], motion[1],
                            frame.weight, alpha, first)
        self.previous = frame
        self.number += 1
        return frame


def buffers(number, base):
    """Byte addresses of the buffers that frame `number` uses."""
    def at(name):
        return base + BUFFER_OFFSET[name]
    return {
        "bmode_write":   at("bmode%d" % (number % 3)),
        "power":         at("power%d" % (number % 2)),
        "bmode_read":    at("bmode%d" % ((number - 1) % 3)),
        "persist_read":  at("persist%d" % ((number - 1) % 2)),
        "persist_write": at("persist%d" % (number % 2)),
    }


# ----------------------------------------------------------------------------
# Pixel stream and register state
# ----------------------------------------------------------------------------

class Device:
    """The top level seen from its ports: register writes, resets and pixels in stream order."""

    def __init__(self):
        self.registers = dict(REGISTER_RESET)
        self.sequence = Sequence()
        self.irq_status = 0
        self.frames_done = 0
        self.last = REGISTER_RESET["LAST"]
        self.previous_key = None
        self.restart_pending = False
        self.input = None
        self.results = []
        self.accepted_frames = []

    # Registers
    def write(self, name, value):
        if name in ("ID", "STATUS", "FRAMES", "LAST"):
            return
        if name == "IRQ_STATUS":
            self.irq_status &= ~value
            return
        if name == "CTRL":
            if (value & 1) and not (self.registers["CTRL"] & 1):
                self.restart_pending = True
        self.registers[name] = value & REGISTER_FIELDS[name]

    def enabled(self):
        return bool(self.registers["CTRL"] & 1)

    def geometry(self):
        value = self.registers["GEOMETRY"]
        return 32 * ((value & 0x1F) + 1), 32 * (((value >> 8) & 0xF) + 1)

    # Resets
    def reset_main(self):
        self.sequence.reset()
        self.irq_status = 0
        self.frames_done = 0
        self.last = REGISTER_RESET["LAST"]
        self.input = None
        self.previous_key = None

    def reset_apb(self):
        for name in ("CTRL", "IRQ_ENABLE", "BASE", "GEOMETRY", "PERSIST", "SURGE"):
            self.registers[name] = REGISTER_RESET[name]

    # Pixels
    def pixel(self, position, bmode, power, sof, eol):
        """Takes one accepted pixel; returns the frame started at it and whether it is an error."""
        if self.input is None:
            if not sof or not self.enabled():
                return None, False
            width, height = self.geometry()
            key = (self.registers["BASE"], self.registers["GEOMETRY"])
            if self.restart_pending or (self.previous_key is not None and key != self.previous_key):
                self.sequence.reset()
            self.restart_pending = False
            self.previous_key = key
            self.input = {
                "position": position,
                "width": width,
                "height": height,
                "base": self.registers["BASE"],
                "alpha": self.registers["PERSIST"] & 0xFF,
                "threshold": self.registers["SURGE"] & 0xFF,
                "number": self.sequence.number,
                "count": 0,
                "bmode": [[0] * width for _ in range(height)],
                "power": [[0] * width for _ in range(height)],
            }
            self.accepted_frames.append(self.input)
            started = self.input
            error = False
        else:
            started = None
            error = sof
        frame = self.input
        width = frame["width"]
        y, x = divmod(frame["count"], width)
        if eol != (x == width - 1):
            error = True
        if error:
            self.irq_status |= IRQ_PIXEL_ERROR
        frame["bmode"][y][x] = bmode
        frame["power"][y][x] = power
        frame["count"] += 1
        if frame["count"] == width * frame["height"]:
            self.finish_input()
        return started, error

    def finish_input(self):
        frame = self.input
        self.input = None
        result = self.sequence.process(frame["bmode"], frame["power"], frame["width"],
                                       frame["height"], frame["base"], frame["alpha"],
                                       frame["threshold"])
        result.position = frame["position"]
        self.last = (result.weight << 16) | (result.mean << 8) | result.p95
        if result.surge:
            self.irq_status |= IRQ_SURGE
        frame["result"] = result
        self.results.append(result)

    def frame_done(self):
        self.frames_done = (self.frames_done + 1) & 0xFFFF
        self.irq_status |= IRQ_FRAME_DONE


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def check(name, condition, failures):
    print("%-52s %s" % (name, "ok" if condition else "FAILED"))
    if not condition:
        failures.append(name)


def self_test():
    failures = []

    # R11 full-scale sample
    check("full-scale sample at weight 0x8000 stays 65535",
          scale(65535, WEIGHT_ONE) == 65535, failures)
    history = SurgeHistory()
    for _ in range(HISTORY_DEPTH):
        history.step(200, 16)
    weight, surge, mean = history.step(200, 16)
    check("no-surge frame with full history has weight 0x8000",
          weight == WEIGHT_ONE and not surge and mean == 200, failures)

    # Percentile of a known histogram
    counts = [0] * 256
    counts[10] = 90
    counts[11] = 5
    counts[12] = 5
    check("percentile: 90/5/5 in bins 10..12 gives bin 11",
          percentile(counts, 100) == 11, failures)
    counts = [0] * 256
    counts[3] = 94
    counts[200] = 6
    check("percentile: 94 in bin 3, 6 in bin 200 gives bin 200",
          percentile(counts, 100) == 200, failures)
    counts[3] = 95
    counts[200] = 5
    check("percentile: 95 in bin 3, 5 in bin 200 gives bin 3",
          percentile(counts, 100) == 3, failures)

    # Surge frame weight and clipped entry
    history = SurgeHistory()
    for index in range(HISTORY_DEPTH):
        weight, surge, _ = history.step(100, 16)
        if index == 0:
            check("first frame has weight 1.0 and is no surge",
                  weight == WEIGHT_ONE and not surge, failures)
    weight, surge, mean = history.step(240, 16)
    limit = 800 + 128
    check("surge frame p=240 after mean 100, T=16: weight %d" % ((limit * 32768) // 1920),
          surge and weight == (limit * 32768) // 1920 and weight == 15837 and mean == 100, failures)
    check("surge frame enters the history clipped to 116",
          history.entries[-1] == limit >> 3 == 116, failures)
    weight, surge, mean = history.step(240, 16)
    check("second flash is still a surge (mean 102)",
          surge and mean == (700 + 116) >> 3, failures)

    # Weight bound at one quarter
    for entries, threshold, p95, quotient in (([24] * 7 + [25], 1, 101, 0x1FD7),
                                              ([23] * 8, 2, 100, 0x2000),
                                              ([10] * 8, 0, 255, 0x0505)):
        history = SurgeHistory()
        for entry in entries:
            history.step(entry, threshold)
        limit = sum(entries) + 8 * threshold
        weight, surge, _ = history.step(p95, threshold)
        check("C=%d p=%d: quotient 0x%04x, weight 0x2000" % (limit, p95, quotient),
              surge and (limit * 4096) // p95 == quotient and weight == WEIGHT_FLOOR, failures)
        check("C=%d p=%d: history entry C >> 3 = %d" % (limit, p95, limit >> 3),
              history.entries[-1] == limit >> 3, failures)

    # Quotients of surge frames next to the bound. With p at most 255 the
    # nearest below 0x2000 is 0x1FEF and the nearest above 0x2010, so the
    # bound's comparison moved by one either way gives the same weight for
    # every input.
    quotients = {(limit * 4096) // p95 for p95 in range(1, 256) for limit in range(min(4081, 8 * p95))}
    below = max(quotient for quotient in quotients if quotient < WEIGHT_FLOOR)
    above = min(quotient for quotient in quotients if quotient > WEIGHT_FLOOR)
    check("quotients next to 0x2000 are 0x1FEF and 0x2010",
          below == 0x1FEF and above == 0x2010, failures)

    # Tie rule on uniform stationary B-mode
    width, height = 64, 64
    uniform = [[77] * (width // 2) for _ in range(height // 2)]
    motions = [search(uniform, uniform, bx, by, width, height)
               for by in range(height // BLOCK) for bx in range(width // BLOCK)]
    check("uniform B-mode: every block takes (0, 0)",
          all(motion == (0, 0) for motion in motions), failures)

    # Tie away from zero goes to the first candidate in scan order
    ramp_current = [[(3 * x) % 256 for x in range(48)] for _ in range(48)]
    periodic = [[(3 * (x % 4)) for x in range(48)] for _ in range(48)]
    motion = search(periodic, periodic, 1, 1, 96, 96)
    check("periodic pattern with (0, 0) among minima takes (0, 0)",
          motion == (0, 0), failures)
    shifted = [[periodic[y][(x + 1) % 48] for x in range(48)] for y in range(48)]
    motion = search(shifted, periodic, 1, 1, 96, 96)
    check("tie away from (0, 0) goes to first in scan order (-16, -15)",
          motion == (-16, -15), failures)
    del ramp_current

    # Edge block eligibility
    check("corner block (0, 0): (-1, 0) not eligible",
          not eligible(0, 0, -1, 0, 64, 64), failures)
    check("corner block (0, 0): (0, 15) eligible in 64x64",
          eligible(0, 0, 0, 15, 64, 64), failures)
    check("block (0, 0) of a 32-wide frame: (0, 1) not eligible",
          not eligible(0, 0, 0, 1, 32, 64) and eligible(0, 0, 0, 0, 32, 64), failures)
    check("block (1, 1) of 64x64: (-16, -16) eligible, (0, 1) not",
          eligible(1, 1, -16, -16, 64, 64) and not eligible(1, 1, 0, 1, 64, 64), failures)
    count = sum(eligible(0, 0, dy, dx, 64, 64) for dy in range(-16, 16) for dx in range(-16, 16))
    check("corner block of 64x64 has 256 eligible candidates", count == 256, failures)

    # Odd warp offset and blend
    width, height = 64, 64
    previous = [[(5 * x + 11 * y) % 256 for x in range(32)] for y in range(32)]
    current = [[previous[y][max(0, min(31, x - 3))] for x in range(32)] for y in range(32)]
    motion = search(current, previous, 1, 0, width, height)
    check("texture moved by +3 half-resolution pixels gives dx = -3",
          motion == (0, -3), failures)
    power = [[1000] * width for _ in range(height)]
    persisted = [[x for x in range(width)] for _ in range(height)]
    output = [[0] * width for _ in range(height)]
    blend_block(output, power, persisted, 1, 0, 0, -3, WEIGHT_ONE, 128, False)
    check("blend at dx = -3 reads M six samples left",
          output[0][32] == (128 * 26 + 128 * 1000 + 128) >> 8, failures)

    # Decimation rounding
    check("decimation rounds half up",
          decimate([[0, 1], [1, 0]], 2, 2) == [[1]] and decimate([[0, 0], [1, 0]], 2, 2) == [[0]],
          failures)

    # Restart on geometry change
    device = Device()
    device.write("GEOMETRY", 0x000)
    device.write("CTRL", 1)
    frames = []
    for round_index in range(3):
        if round_index == 2:
            device.write("GEOMETRY", 0x001)
        width, height = device.geometry()
        for index in range(width * height):
            y, x = divmod(index, width)
            started, _ = device.pixel(index, 10, 300, index == 0, x == width - 1)
            if started:
                frames.append(started)
    numbers = [frame["number"] for frame in frames]
    check("geometry change restarts the sequence at frame 0", numbers == [0, 1, 0], failures)
    check("marker-clean frames raise no PIXEL_ERROR", device.irq_status == 0, failures)

    print("SELF-TEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="esposende-fsp reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--fault", action="append", default=[],
                        choices=["tie_last", "tie_scan_only", "weight_signed", "no_clip", "no_bound"],
                        help="break the model on purpose (shows that the self-test can fail)")
    parser.add_argument("--frame", nargs=4, metavar=("WIDTH", "HEIGHT", "BMODE", "POWER"),
                        help="percentile and weight of one frame 0 of constant samples")
    arguments = parser.parse_args()
    FAULTS.update(arguments.fault)
    if arguments.self_test:
        return self_test()
    if arguments.frame:
        width, height, bmode, power = (int(value, 0) for value in arguments.frame)
        sequence = Sequence()
        frame = sequence.process([[bmode] * width for _ in range(height)],
                                 [[power] * width for _ in range(height)],
                                 width, height, 0, 0xC0, 0x10)
        print("p95 %d weight 0x%04x out[0][0] %d" % (frame.p95, frame.weight, frame.persisted[0][0]))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
