#!/usr/bin/env python3
# ============================================================================
# break_pins.py  Bad pin layouts for the pin check
# ============================================================================
"""Write a copy of a DEF with one pin moved by a track, or two pins swapped."""

import argparse
import re
import sys


def place_of(text, name):
    pattern = re.compile(r"(^    - " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break_pins: no placed pin {name}")
    return pattern, match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--move", metavar="PIN", help="move this pin along its edge")
    parser.add_argument("--track", type=int, help="distance in DEF units, one routing track by default")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="exchange these two pins' places")
    args = parser.parse_args()
    text = open(args.def_in).read()

    if args.move:
        pattern, match = place_of(text, args.move)
        x, y = int(match.group(2)), int(match.group(3))
        die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M)
        if not die:
            sys.exit("break_pins: no DIEAREA from the origin")
        vertical = x <= 1000 or x >= int(die.group(1)) - 1000
        track = args.track or (420 if vertical else 480)
        moved = (x, y + track) if vertical else (x + track, y)
        text = text[:match.start(2)] + f"{moved[0]} {moved[1]}" + text[match.end(3):]
    elif args.swap:
        first, second = args.swap
        _, match_a = place_of(text, first)
        _, match_b = place_of(text, second)
        place_a = f"{match_a.group(2)} {match_a.group(3)}"
        place_b = f"{match_b.group(2)} {match_b.group(3)}"
        spans = sorted([(match_a.start(2), match_a.end(3), place_b), (match_b.start(2), match_b.end(3), place_a)],
                       reverse=True)
        for start, end, place in spans:
            text = text[:start] + place + text[end:]
    else:
        sys.exit("break_pins: give --move or --swap")

    open(args.def_out, "w").write(text)


if __name__ == "__main__":
    main()
