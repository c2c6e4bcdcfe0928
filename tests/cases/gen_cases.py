#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py  Directed stub cases with expected stub-port words
# ===========================================================================

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import portofino_model as model  # noqa: E402

# ---------------------------------------------------------------------------
# Configuration writes, applied before the traffic
# ---------------------------------------------------------------------------

CONFIG = [
    (0x01, 0xF7),   # chip 1: offset +7
    (0x02, 0xF9),   # chip 2: offset -7
    (0x03, 0xB0),   # chip 3: window 3
    (0x06, 0x70),   # chip 6: disabled
    (0x09, 0xB4),   # segment 1: rows 4 to 11
    (0x0C, 0x2C),   # cap 44
    (0x0D, 0x02),   # widths 0 to 2
]

OFFSETS = {0: 0, 1: 7, 2: -7}


# ---------------------------------------------------------------------------
# Crossing builders
# ---------------------------------------------------------------------------

def pixel(position, row):
    return model.pixel_slot(position // 2, position % 2, row)


def crossing(pixels=(), strips=(), pix_valid=True, str_valid=True):
    assert len(pixels) <= 8 and len(strips) <= 8
    return {
        "pix_data": model.pack(list(pixels)),
        "pix_valid": pix_valid,
        "str_data": model.pack(list(strips)),
        "str_valid": str_valid,
    }


def window_edges(chip, beyond):
    """Four strips of one chip at both window edges, with centres of both
    parities, so that the half-column flag is set in two pixels and clear in
    the other two. With beyond set, every pixel is one half-strip outside."""
    base = chip * 240 + 40
    step = 8 if beyond else 7
    pixels = []
    strips = []
    for index, (start, sign) in enumerate(((0, -1), (41, -1), (80, 1), (121, 1))):
        position = base + start
        centre = position + OFFSETS[chip]
        pixels.append(pixel(centre + sign * step, 2 + index))
        strips.append(model.strip_slot(position, segment=0))
    return crossing(pixels, strips)


def random_crossing(rng, parameters):
    pixels = []
    strips = []
    used = set()
    while len(strips) < 5:
        position = rng.randrange(1920)
        chip = position // 240
        if not parameters.chip_enabled(chip):
            continue
        segment = rng.choice((0, 2, 3))
        window = parameters.chip_window(chip)
        if len(strips) < 4:
            target = position + parameters.chip_offset(chip) + rng.randint(-window, window)
        else:
            target = rng.randrange(1920)
        if not 0 <= target < 1920 or target // 2 in used:
            continue
        used.add(target // 2)
        pixels.append(pixel(target, rng.randrange(16)))
        strips.append(model.strip_slot(position, segment, rng.randint(0, 2)))
    return crossing(pixels, strips)


# ---------------------------------------------------------------------------
# Cases, five frames of eight crossings
# ---------------------------------------------------------------------------

def build_cases(parameters):
    cases = []

    # frame 0: window edges for offsets 0, +7 and -7
    for chip in (0, 1, 2):
        cases.append(window_edges(chip, beyond=False))
        cases.append(window_edges(chip, beyond=True))

    # tie, and one pixel kept by strips on both sides of a chip boundary
    cases.append(crossing(
        [pixel(198, 1), pixel(202, 2), pixel(244, 6)],
        [model.strip_slot(200), model.strip_slot(239), model.strip_slot(240)]))

    # sensor edges and row limits of segment 1
    cases.append(crossing(
        [pixel(0, 5), pixel(1919, 8),
         pixel(1000, 3), pixel(1003, 4), pixel(1100, 12), pixel(1096, 11)],
        [model.strip_slot(3), model.strip_slot(1919),
         model.strip_slot(1000, segment=1), model.strip_slot(1100, segment=1)]))

    # frame 1: column collision, the lower slot at bend -1 is kept
    cases.append(crossing(
        [pixel(300, 2), pixel(301, 9)],
        [model.strip_slot(294)]))

    # disabled chip and width limit
    cases.append(crossing(
        [pixel(1500, 1), pixel(900, 2), pixel(861, 3)],
        [model.strip_slot(1500), model.strip_slot(900, width=3),
         model.strip_slot(860, width=2)]))

    # narrow window on chip 3, bend +5 outside and -3 inside
    cases.append(crossing(
        [pixel(765, 4), pixel(757, 5)],
        [model.strip_slot(760)]))

    # ignored slots: position above 1919, column above 959, valid bit clear
    cases.append(crossing(
        [model.pixel_slot(1000, 0, 1), pixel(1302, 6), 0x7FFF & pixel(1400, 7)],
        [model.strip_slot(1925), model.strip_slot(1302) & 0x7FFF,
         model.strip_slot(1300), model.strip_slot(1400)]))

    # strip slot order and two strips at one position
    cases.append(crossing(
        [pixel(1212, 1), pixel(1183, 2), pixel(1188, 3)],
        [model.strip_slot(1210), model.strip_slot(1180), 0,
         model.strip_slot(1190), model.strip_slot(1210)]))

    # bus valid bits low with data present
    cases.append(crossing([pixel(1212, 1)], [model.strip_slot(1210)], pix_valid=False))
    cases.append(crossing([pixel(1212, 1)], [model.strip_slot(1210)], str_valid=False))
    cases.append(crossing())

    # frame 2: 48 stubs against the cap of 44
    for index in range(8):
        base = 980 + 8 * index
        cases.append(crossing(
            [pixel(base + 40 * k + k - 3, k + 4) for k in range(6)],
            [model.strip_slot(base + 40 * k, segment=2) for k in range(6)]))

    # frames 3 and 4: workload-like crossings
    rng = random.Random(2026)
    for _ in range(16):
        cases.append(random_crossing(rng, parameters))

    return cases


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

HEADER = "// Generated by tests/cases/gen_cases.py, edit the generator instead\n"


def main():
    parameters = model.ParameterSet()
    for address, data in CONFIG:
        parameters.write(address, data)

    cases = build_cases(parameters)
    crossings = [model.Crossing(number, **case) for number, case in enumerate(cases)]
    frames = model.run(crossings, parameters)

    with open(HERE / "case_cfg.hex", "w") as out:
        out.write(HEADER)
        out.write("// {addr[7:0], data[7:0]} register writes, then FFFF\n")
        for address, data in CONFIG:
            out.write(f"{address:02X}{data:02X}\n")
        out.write("FFFF\n")

    with open(HERE / "case_stim.hex", "w") as out:
        out.write(HEADER)
        out.write("// {2'b00, pix_valid, str_valid, pix_data, str_data}, "
                  "one crossing a line, crossing 0 at a multiple of 8\n")
        for case in cases:
            word = ((int(case["pix_valid"]) << 257) | (int(case["str_valid"]) << 256)
                    | (case["pix_data"] << 128) | case["str_data"])
            out.write(f"{word:065X}\n")

    with open(HERE / "case_exp.hex", "w") as out:
        out.write(HEADER)
        out.write("// stub_data words in order, then FFFFFFFFFFFF. Frame numbers\n"
                  "// count from the frame of crossing 0. The last frame leaves\n"
                  "// once a crossing of the next frame is accepted, and the\n"
                  "// header-only frames of later idle crossings are not listed.\n")
        for words in frames:
            for word in words:
                out.write(f"{word:012X}\n")
        out.write("FFFFFFFFFFFF\n")

    for frame, words in enumerate(frames):
        header = words[0]
        print(f"frame {frame}: {(header >> 18) & 0xFF:2d} stubs, "
              f"{(header >> 10) & 0xFF:2d} truncated, tag {(header >> 2) & 0xF}")
    print(f"{len(cases)} crossings, {sum(len(words) for words in frames)} words")


if __name__ == "__main__":
    main()
