#!/usr/bin/env python3
# ============================================================================
# power_sources.py  Supply feed points at the chip's strap crossings
# ============================================================================
"""Write the [power] sources of the sign-off configuration.

The chip feeds the block from horizontal TopMetal2 straps, one VDD and one VSS
strap every STRAP_PITCH um, the two nets interleaved. Each crossing of such a
strap with one of the block's vertical TopMetal1 supply pins is a feed point.
"""

import argparse
import re
import sys

STRAP_PITCH = 200.0
FIRST_STRAP = {"VDD": 50.0, "VSS": 150.0}


def supply_pins(def_path, nets):
    """Return {net: [(layer, x0, y0, x1, y1), ...]} in um from a DEF's PINS."""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        sys.exit(f"power_sources: {def_path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die_box = [int(v) / scale for v in die.groups()]

    shapes = {net: [] for net in nets}
    for entry in pins.group(1).split("\n    - ")[1:]:
        net = re.match(r"(\S+) \+ NET (\S+)", entry)
        if not net or net.group(2) not in nets:
            continue
        for port in entry.split("+ PORT")[1:]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", port)
            if not rects or not origin:
                sys.exit(f"power_sources: a port of {net.group(2)} has no shape or location")
            if origin.group(3) != "N":
                sys.exit(f"power_sources: orientation {origin.group(3)} of a supply pin is not handled")
            ox, oy = int(origin.group(1)), int(origin.group(2))
            for layer, x0, y0, x1, y1 in rects:
                shapes[net.group(2)].append((layer, (ox + int(x0)) / scale, (oy + int(y0)) / scale,
                                             (ox + int(x1)) / scale, (oy + int(y1)) / scale))
    return die_box, shapes


def feed_points(die_box, shapes, layer):
    """Crossings of the chip's straps with the vertical pins of each net."""
    points = {}
    for net, rects in shapes.items():
        straps = []
        y = die_box[1] + FIRST_STRAP[net]
        while y < die_box[3]:
            straps.append(y)
            y += STRAP_PITCH
        points[net] = []
        for pin_layer, x0, y0, x1, y1 in sorted(rects, key=lambda r: r[1]):
            if pin_layer != layer or (x1 - x0) > (y1 - y0):
                continue
            for strap in straps:
                if y0 <= strap <= y1:
                    points[net].append(((x0 + x1) / 2, strap))
        if not points[net]:
            sys.exit(f"power_sources: no {layer} pin of {net} meets a strap")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--check", metavar="TOML",
                        help="fail unless the [power] table of TOML holds exactly these sources")
    args = parser.parse_args()

    die_box, shapes = supply_pins(args.def_file, list(FIRST_STRAP))
    points = feed_points(die_box, shapes, args.layer)

    lines = ["# Written by flow/power_sources.py from the final DEF: chip straps on",
             f"# TopMetal2 every {STRAP_PITCH:.0f} um per net, crossing the {args.layer} pins."]
    for net, crossings in points.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{args.layer}", {x:.2f}, {y:.2f}],' for x, y in crossings]
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if not args.check:
        sys.stdout.write(text)
        return
    config = open(args.check).read()
    marker = "\n[power]\n"
    if marker not in config:
        sys.exit(f"power_sources: {args.check} has no [power] table")
    # The table runs to the next table header; blank and comment lines just
    # before that header belong to the next table.
    table = config.split(marker, 1)[1]
    header = re.search(r"^\[", table, re.M)
    lines = (table[:header.start()] if header else table).split("\n")
    while lines and (not lines[-1].strip() or lines[-1].lstrip().startswith("#")):
        lines.pop()
    if "\n".join(lines) + "\n" != text:
        sys.exit(f"power_sources: the sources in {args.check} differ from {args.def_file}")
    count = sum(len(crossings) for crossings in points.values())
    print(f"power_sources: {count} feed points in {args.check} match {args.def_file}")


if __name__ == "__main__":
    main()
