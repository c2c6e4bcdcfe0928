#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Reduced outline and pins against the base layout
# ============================================================================
"""Compare the reduced revision's outline and pins with the base revision's.

West, north and south pins must keep their layer, shape and place exactly.
East pins must stand on the reduced east edge, with their layer, shape and
height, in the base order. The die must keep its height and its west, south
and north edges, and lose at least STRIP_PERCENT of its width at the east,
rounded to the site grid.
"""

import argparse
import re
import sys

STRIP_PERCENT = 6.0
SITE_WIDTH = 0.48


class DefError(Exception):
    pass


def read_def(path):
    """Return (units, die box, {pin: record}) of a DEF's signal pins."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    supply = 0
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        head = re.match(r"- (\S+) \+ NET \S+", statement)
        if not head:
            raise DefError(f"{path}: cannot read pin statement '{statement[:60]}'")
        name = head.group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply += 1
            continue
        ports = statement.split("+ PORT")[1:]
        if len(ports) != 1:
            raise DefError(f"{path}: pin {name} has {len(ports)} ports, one expected")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", ports[0])
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", ports[0])
        if len(shapes) != 1 or not place:
            raise DefError(f"{path}: pin {name} has no single shape and place")
        layer, *rect = shapes[0]
        status, x, y, orient = place.groups()
        if orient != "N":
            raise DefError(f"{path}: pin {name} has orientation {orient}, only N is read")
        x, y = int(x), int(y)
        rect = [int(v) for v in rect]
        pins[name] = {
            "layer": layer, "rect": rect, "x": x, "y": y, "status": status,
            "box": (x + rect[0], y + rect[1], x + rect[2], y + rect[3]),
        }
    declared = int(section.group(1))
    if declared != len(pins) + supply:
        raise DefError(f"{path}: {declared} pins declared, {len(pins) + supply} read")
    return int(units.group(1)), [int(v) for v in die.groups()], pins


def edge_of(box, die):
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def compare(base_path, reduced_path):
    units, base_die, base_pins = read_def(base_path)
    reduced_units, reduced_die, reduced_pins = read_def(reduced_path)
    misses = []
    if reduced_units != units:
        misses.append(f"units {reduced_units} against {units}")
        return misses, {}

    # Outline
    base_width = base_die[2] - base_die[0]
    strip = base_width - (reduced_die[2] - reduced_die[0])
    least = base_width * STRIP_PERCENT / 100.0
    if [reduced_die[0], reduced_die[1], reduced_die[3]] != [base_die[0], base_die[1], base_die[3]]:
        misses.append(f"die {reduced_die} moves the west, south or north edge of {base_die}")
    if strip < least:
        misses.append(f"east strip {strip / units:.3f} um is under {STRIP_PERCENT}% ({least / units:.3f} um)")
    elif strip - least >= SITE_WIDTH * units:
        misses.append(f"east strip {strip / units:.3f} um is a site or more over {least / units:.3f} um")

    # Pins by edge
    if set(base_pins) != set(reduced_pins):
        misses.append(f"pins only in base: {sorted(set(base_pins) - set(reduced_pins))[:8]}, "
                      f"only in reduced: {sorted(set(reduced_pins) - set(base_pins))[:8]}")
    counts = {"west": 0, "north": 0, "south": 0, "east": 0}
    east = []
    for name in sorted(set(base_pins) & set(reduced_pins)):
        base, reduced = base_pins[name], reduced_pins[name]
        edge = edge_of(base["box"], base_die)
        if edge is None:
            misses.append(f"{name}: base pin is on no single edge")
            continue
        counts[edge] += 1
        if base["layer"] != reduced["layer"] or base["rect"] != reduced["rect"]:
            misses.append(f"{name} ({edge}): shape {reduced['layer']} {reduced['rect']}, "
                          f"base {base['layer']} {base['rect']}")
        if edge != "east":
            if (base["x"], base["y"]) != (reduced["x"], reduced["y"]):
                misses.append(f"{name} ({edge}): at ({reduced['x']}, {reduced['y']}), "
                              f"base ({base['x']}, {base['y']})")
            continue
        if edge_of(reduced["box"], reduced_die) != "east":
            misses.append(f"{name} (east): not on the reduced east edge, box {reduced['box']}")
        if reduced["y"] != base["y"]:
            misses.append(f"{name} (east): at y {reduced['y']}, base {base['y']}")
        east.append(name)

    base_order = sorted(east, key=lambda name: base_pins[name]["y"])
    reduced_order = sorted(east, key=lambda name: reduced_pins[name]["y"])
    if base_order != reduced_order:
        first = next(i for i, (a, b) in enumerate(zip(base_order, reduced_order)) if a != b)
        misses.append(f"east order differs from position {first}: {reduced_order[first]} "
                      f"where the base has {base_order[first]}")
    counts["strip_um"] = strip / units
    return misses, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("reduced_def")
    args = parser.parse_args()
    try:
        misses, counts = compare(args.base_def, args.reduced_def)
    except DefError as error:
        print(f"Pin check: {error}")
        return 2
    if counts:
        print(f"Pin check: {counts['west']} west, {counts['north']} north, {counts['south']} south "
              f"and {counts['east']} east pins, east strip {counts['strip_um']:.3f} um")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
