#!/usr/bin/env python3
# ===========================================================================
# portofino_model.py  Reference model of crossings, frames and counters
# ===========================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

SLOTS = 8
COLUMNS = 960
POSITIONS = 1920
CHIP_WIDTH = 240
FRAME_CROSSINGS = 8
EMPTY_STUB = 0xFFFFFF
HEADER_MARK = (0x7 << 45) | (0x7FF << 34)

REG_CHIP = 0x00
REG_SEG = 0x08
REG_CAP = 0x0C
REG_WIDTH = 0x0D
REG_STATUS = 0x0F
REG_COUNTERS = 0x10
REG_CLEAR = 0x1F
PARAMETER_REGS = range(0x00, 0x0E)

COUNTERS = ("FRAMES", "STUBS", "TRUNCATED", "DISCARDED", "COLLISIONS", "LOOKUPS")
COUNTER_LIMIT = 0xFFFF


def signed4(value):
    return value - 16 if value & 0x8 else value


def slots(word, valid):
    if not valid:
        return [0] * SLOTS
    return [(word >> (16 * k)) & 0xFFFF for k in range(SLOTS)]


# ---------------------------------------------------------------------------
# Parameter set
# ---------------------------------------------------------------------------

@dataclass
class ParameterSet:
    registers: dict = field(default_factory=dict)
    tag: int = 0

    def __post_init__(self):
        defaults = {address: 0xF0 for address in range(0x00, 0x0C)}
        defaults[REG_CAP] = 0x40
        defaults[REG_WIDTH] = 0x03
        defaults.update(self.registers)
        self.registers = defaults

    def write(self, address, data):
        if address in PARAMETER_REGS:
            self.registers[address] = data & 0xFF
            self.tag = (self.tag + 1) % 16

    def copy(self):
        return ParameterSet(dict(self.registers), self.tag)

    def chip_enabled(self, chip):
        return bool(self.registers[REG_CHIP + chip] & 0x80)

    def chip_window(self, chip):
        return (self.registers[REG_CHIP + chip] >> 4) & 0x7

    def chip_offset(self, chip):
        return signed4(self.registers[REG_CHIP + chip] & 0xF)

    def row_range(self, segment):
        value = self.registers[REG_SEG + segment]
        return value & 0xF, value >> 4

    @property
    def cap(self):
        return self.registers[REG_CAP]

    @property
    def width_limit(self):
        return self.registers[REG_WIDTH] & 0x3


# ---------------------------------------------------------------------------
# Cluster decoding
# ---------------------------------------------------------------------------

def decode_pixels(pix_data, pix_valid):
    kept = {}
    collisions = 0
    for slot in slots(pix_data, pix_valid):
        if not slot & 0x8000:
            continue
        column = (slot >> 5) & 0x3FF
        if column >= COLUMNS:
            continue
        if column in kept:
            collisions += 1
            continue
        half = (slot >> 4) & 0x1
        kept[column] = (2 * column + half, slot & 0xF)
    return list(kept.values()), collisions


def decode_strips(str_data, str_valid, parameters):
    lookups = []
    for slot in slots(str_data, str_valid):
        if not slot & 0x8000:
            continue
        width = (slot >> 13) & 0x3
        segment = (slot >> 11) & 0x3
        position = slot & 0x7FF
        if position >= POSITIONS:
            continue
        chip = position // CHIP_WIDTH
        if not parameters.chip_enabled(chip) or width > parameters.width_limit:
            continue
        lookups.append((position, segment))
    return lookups


# ---------------------------------------------------------------------------
# Matching
# ---------------------------------------------------------------------------

def match(position, segment, pixels, parameters):
    chip = position // CHIP_WIDTH
    centre = position + parameters.chip_offset(chip)
    window = parameters.chip_window(chip)
    first_row, last_row = parameters.row_range(segment)
    best = None
    for pixel_position, row in pixels:
        bend = pixel_position - centre
        if abs(bend) > window:
            continue
        if not first_row <= row <= last_row:
            continue
        key = (abs(bend), bend)
        if best is None or key < best[0]:
            best = (key, bend, row)
    if best is None:
        return None
    return best[1], best[2]


def stub_word(crossing_position, position, bend, row, segment):
    return ((crossing_position << 21) | (position << 10) | ((bend & 0xF) << 6)
            | (row << 2) | segment)


def crossing_stubs(crossing_position, pix_data, pix_valid, str_data, str_valid,
                   parameters):
    pixels, collisions = decode_pixels(pix_data, pix_valid)
    stubs = []
    lookups = decode_strips(str_data, str_valid, parameters)
    for position, segment in lookups:
        found = match(position, segment, pixels, parameters)
        if found is not None:
            bend, row = found
            stubs.append(stub_word(crossing_position, position, bend, row, segment))
    return stubs, len(lookups), collisions


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

def header_word(frame, count, truncated, discarded, tag, restart):
    return (HEADER_MARK | ((frame & 0xFF) << 26) | (count << 18)
            | (min(truncated, 255) << 10) | (discarded << 6) | (tag << 2)
            | int(restart))


def frame_words(frame, stubs, parameters, discarded=0, restart=False):
    sent = stubs[:parameters.cap]
    truncated = len(stubs) - len(sent)
    words = [header_word(frame, len(sent), truncated, discarded,
                         parameters.tag, restart)]
    if len(sent) % 2:
        sent = sent + [EMPTY_STUB]
    for index in range(0, len(sent), 2):
        words.append((sent[index] << 24) | sent[index + 1])
    return words


@dataclass
class Crossing:
    number: int
    pix_data: int = 0
    pix_valid: bool = False
    str_data: int = 0
    str_valid: bool = False


def run(crossings, parameters, restart=False):
    """Frames of a run of accepted crossings that all use one parameter set.

    Crossings of a frame that are missing from the run count as discarded.
    """
    frames = []
    by_frame = {}
    for crossing in crossings:
        by_frame.setdefault(crossing.number // FRAME_CROSSINGS, []).append(crossing)

    first = True
    for frame, members in sorted(by_frame.items()):
        stubs = []
        for crossing in members:
            found, _, _ = crossing_stubs(
                crossing.number % FRAME_CROSSINGS, crossing.pix_data,
                crossing.pix_valid, crossing.str_data, crossing.str_valid,
                parameters)
            stubs.extend(found)
        discarded = FRAME_CROSSINGS - len(members)
        frames.append(frame_words(frame, stubs, parameters, discarded,
                                  restart and first))
        first = False
    return frames


# ---------------------------------------------------------------------------
# Counters and STATUS
# ---------------------------------------------------------------------------

class Counters:
    """Counters, holding registers and STATUS, advanced one core cycle a call."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict.fromkeys(COUNTERS, 0)
        self.held = dict.fromkeys(COUNTERS, 0)
        self.truncation = False
        self.open = False

    def bunch_reset(self):
        self.open = False

    def cycle(self, counts=None, write=None):
        """One cycle with its counts and the write, if any, that takes effect.

        A write to CLEAR wins over a count of the same cycle.
        """
        if write is not None and write[0] == REG_CLEAR:
            self.values = dict.fromkeys(COUNTERS, 0)
            self.held = dict.fromkeys(COUNTERS, 0)
            self.truncation = False
            return
        for name, amount in (counts or {}).items():
            self.values[name] = min(self.values[name] + amount, COUNTER_LIMIT)
        if (counts or {}).get("TRUNCATED", 0) > 0:
            self.truncation = True

    def read(self, address):
        if address == REG_STATUS:
            return (int(self.truncation) << 1) | int(self.open)
        offset = address - REG_COUNTERS
        if not 0 <= offset < 2 * len(COUNTERS):
            return 0
        name = COUNTERS[offset // 2]
        if offset % 2:
            return self.held[name]
        self.held[name] = self.values[name] >> 8
        return self.values[name] & 0xFF


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def pixel_slot(column, half, row):
    return 0x8000 | (column << 5) | (half << 4) | row


def strip_slot(position, segment=0, width=0):
    return 0x8000 | (width << 13) | (segment << 11) | position


def pack(slot_values):
    word = 0
    for index, value in enumerate(slot_values):
        word |= value << (16 * index)
    return word


def selftest():
    parameters = ParameterSet()
    parameters.write(REG_SEG + 2, 0xF0)

    # Values below are worked by hand from the interface rules
    checks = []

    # Offset 0, H = 1001. Column 504 with the half flag is P = 1009 (bend +8,
    # no stub), without it P = 1008 (bend +7).
    pixels = pack([pixel_slot(504, 1, 9), pixel_slot(504, 0, 5)])
    strips = pack([strip_slot(1001, segment=2)])
    stubs, _, collisions = crossing_stubs(0, pixels, True, strips, True, parameters)
    checks.append(("upper slot of a column collision dropped", collisions, 1))
    checks.append(("lower slot at bend +8 gives no stub", stubs, []))

    pixels = pack([pixel_slot(504, 0, 5)])
    stubs, _, _ = crossing_stubs(0, pixels, True, strips, True, parameters)
    checks.append(("bend +7 at the window edge", stubs, [0x0FA5D6]))

    # Tie at |bend| 2 keeps the negative bend
    pixels = pack([pixel_slot(501, 0, 2), pixel_slot(499, 0, 1)])
    strips = pack([strip_slot(1000)])
    stubs, _, _ = crossing_stubs(3, pixels, True, strips, True, parameters)
    checks.append(("tie keeps the negative bend", stubs, [0x6FA384]))

    # Frame 5 with both stubs
    frame = frame_words(5, [0x0FA5D6, 0x6FA384], parameters.copy())
    checks.append(("frame 5 words", frame, [0xFFFC14080004, 0x0FA5D66FA384]))

    # Cap of 1 sends one stub padded with the empty stub
    capped = parameters.copy()
    capped.write(REG_CAP, 1)
    frame = frame_words(5, [0x0FA5D6, 0x6FA384], capped)
    checks.append(("cap of 1", frame, [0xFFFC14040408, 0x0FA5D6FFFFFF]))

    # Offset -7 on chip 2, H = 600, pixel P = 586 is bend -7
    offset = ParameterSet()
    offset.write(REG_CHIP + 2, 0xF9)
    pixels = pack([pixel_slot(293, 0, 7)])
    strips = pack([strip_slot(600, segment=1)])
    stubs, _, _ = crossing_stubs(1, pixels, True, strips, True, offset)
    checks.append(("offset -7, bend -7", stubs, [0x29625D]))

    # STATUS bit 1 from rst_n to a saturated TRUNCATED
    counters = Counters()
    counters.open = True
    checks.append(("STATUS after rst_n, block open", counters.read(REG_STATUS), 0x01))
    counters.cycle({"STUBS": 1})
    checks.append(("STATUS without a truncation", counters.read(REG_STATUS), 0x01))
    counters.cycle({"TRUNCATED": 1})
    checks.append(("STATUS after the first truncation", counters.read(REG_STATUS), 0x03))
    counters.cycle(write=(REG_STATUS, 0x00))
    checks.append(("STATUS after a write to STATUS", counters.read(REG_STATUS), 0x03))
    counters.bunch_reset()
    checks.append(("STATUS through bx_rst_n", counters.read(REG_STATUS), 0x02))
    counters.open = True
    counters.cycle(write=(REG_CLEAR, 0x00))
    checks.append(("STATUS after CLEAR", counters.read(REG_STATUS), 0x01))
    counters.cycle({"TRUNCATED": 5}, write=(REG_CLEAR, 0x00))
    checks.append(("truncation in the cycle of CLEAR",
                   (counters.read(REG_STATUS), counters.values["TRUNCATED"]), (0x01, 0)))
    for _ in range(1024):
        counters.cycle({"TRUNCATED": 64})
    counters.cycle({"TRUNCATED": 3})
    checks.append(("truncation at 0xFFFF",
                   (counters.read(REG_STATUS), counters.read(REG_COUNTERS + 4),
                    counters.read(REG_COUNTERS + 5)), (0x03, 0xFF, 0xFF)))
    counters.reset()
    checks.append(("STATUS after a second rst_n", counters.read(REG_STATUS), 0x00))

    failed = 0
    for name, got, expected in checks:
        if got != expected:
            failed += 1
            print(f"FAIL {name}: got {fmt(got)}, expected {fmt(expected)}")
        else:
            print(f"ok   {name}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return failed == 0


def fmt(value):
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(f"{item:#x}" for item in value) + "]"
    return str(value)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Portofino-SF reference model")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
