#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Signal pin table of both revisions
# ============================================================================
"""Write the signal pin table of the integration notes from a final DEF.

The reduced revision keeps every west, north and south pin of the base
revision and moves the east pins, at their own y, to its east edge.
"""

import argparse
import os
import re
import textwrap
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not design or not section:
        sys.exit(f"pin_table: {def_path} lacks DESIGN, UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    die_box = [int(value) for value in die.groups()]

    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if not direction or len(shapes) != 1 or not origin:
            sys.exit(f"pin_table: pin {name} is not one placed shape with a direction")
        if origin.group(3) != "N":
            sys.exit(f"pin_table: orientation {origin.group(3)} of pin {name} is not handled")
        layer, *box = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in box)
        x, y = int(origin.group(1)), int(origin.group(2))
        pins.append({
            "name":      name,
            "direction": direction.group(1).lower(),
            "layer":     layer,
            "box":       (x + x0, y + y0, x + x1, y + y1),
            "size":      (x1 - x0, y1 - y0),
        })
    if not pins:
        sys.exit(f"pin_table: {def_path} has no signal pin")
    return design.group(1), scale, die_box, pins


def edge_of(box, die_box):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("west",  x0 == die_box[0]),
                                       ("east",  x1 == die_box[2]),
                                       ("south", y0 == die_box[1]),
                                       ("north", y1 == die_box[3])) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def micron(value, scale):
    return f"{value / scale:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF of the base revision")
    parser.add_argument("--reduced-width", type=float, required=True,
                        help="die width of the reduced revision in um")
    args = parser.parse_args()

    design, scale, die_box, pins = read_pins(args.def_file)
    reduced_edge = round(args.reduced_width * scale)
    if not die_box[0] < reduced_edge < die_box[2]:
        sys.exit(f"pin_table: reduced width {args.reduced_width} um is not inside the base die")

    # Pins by edge and along it
    rows = []
    sizes = {}
    for pin in pins:
        edge = edge_of(pin["box"], die_box)
        if edge is None:
            sys.exit(f"pin_table: pin {pin['name']} does not touch exactly one die edge")
        if edge != "east" and pin["box"][2] > reduced_edge:
            sys.exit(f"pin_table: {edge} pin {pin['name']} lies east of the reduced die")
        width, height = pin["size"]
        if (edge in ("west", "east")) != (width > height):
            sys.exit(f"pin_table: pin {pin['name']} does not point into the block")
        sizes.setdefault(pin["layer"], set()).add(tuple(sorted(pin["size"])))

        x0, y0, x1, y1 = pin["box"]
        x = (x0 + x1) // 2
        y = (y0 + y1) // 2
        x_reduced = x - die_box[2] + reduced_edge if edge == "east" else x
        along = y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), along, pin["name"], pin["direction"], edge,
                     pin["layer"], micron(x, scale), micron(x_reduced, scale), micron(y, scale)))
    rows.sort()

    for layer, shapes in sizes.items():
        if len(shapes) != 1:
            sys.exit(f"pin_table: the {layer} pins have more than one size")

    # Table
    header = ("Port", "Dir", "Edge", "Layer", "x base (um)", "x reduced (um)", "y (um)")
    cells = [row[2:] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    ruler = "   " + "  ".join("=" * width for width in widths)

    def line(values):
        padded = [value.ljust(width) for value, width in zip(values, widths)]
        return ("   " + "  ".join(padded)).rstrip()

    if len({shape for shapes in sizes.values() for shape in shapes}) == 1:
        (short, long), = next(iter(sizes.values()))
        shape_text = f"a {micron(short, scale)} x {micron(long, scale)} um rectangle on its layer"
    else:
        shape_text = "a rectangle of " + " or ".join(
            f"{micron(short, scale)} x {micron(long, scale)} um on {layer}"
            for layer, ((short, long),) in sorted(sizes.items()))
    width_base = micron(die_box[2] - die_box[0], scale)
    width_reduced = micron(reduced_edge - die_box[0], scale)
    intro = (f"The {len(rows)} signal pins of both revisions are listed below by edge, each "
             f"edge from its south or west end. A pin is {shape_text}, its long side normal "
             f"to the edge and its outer end on the die edge. The position is the centre "
             f"of the rectangle. The east pins end on the die edge, at x = {width_base} um "
             f"in the base revision and at x = {width_reduced} um in the reduced revision, "
             f"with the same y.")

    out = [
        ".. " + "=" * 75,
        ".. pin_table.inc  Signal pin positions of both revisions",
        ".. " + "=" * 75,
        "",
        f".. Generated by doc/pin_table.py from {os.path.basename(args.def_file)} of design",
        f".. {design} (die width {width_base} um) and the reduced die width of",
        f".. {width_reduced} um. Edit the script, not this file.",
        "",
        *textwrap.wrap(intro, 78),
        "",
        ".. table:: Signal pins",
        "",
        ruler,
        line(header),
        ruler,
    ]
    out += [line(row) for row in cells]
    out += [ruler, ""]
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
