#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Pins against the base layout or against a release's table
# ============================================================================
"""Compare a DEF's outline and pins with the base layout or a release's pin table.

With two DEFs, the reduced revision's outline and pins are compared with the
base revision's. West, north and south pins must keep their layer, shape and
place exactly. East pins must stand on the reduced east edge, with their
layer, shape and height, in the base order. The die must keep its height and
its west, south and north edges, and lose at least STRIP_PERCENT of its
width at the east, rounded to the site grid.

With --table, one DEF is compared with a committed pin table written by
release_pins.py: the same design, units and die, the same set of pins, and
for every pin the same direction and use and, for each shape of each port,
the same layer, rectangle, status, point, orientation and edge.

With --order, one DEF in a new outline is compared with the table of an
earlier release: every signal pin on the same edge, with the same layer and
shape, in the same order along its edge; every pin on a routing track of its
layer, neighbours at least MIN_TRACKS tracks apart, and the stub group
STUB_TRACKS tracks from pin to pin, as the plan places them.
"""

import argparse
import re
import sys

import release_pins

STRIP_PERCENT = 6.0
SITE_WIDTH = 0.48
MIN_TRACKS = 2
STUB_TRACKS = 10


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


def read_tracks(path):
    """Return {(layer, axis): (start, step)} of a DEF's TRACKS statements."""
    tracks = {}
    for axis, start, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", open(path).read(), re.M):
        tracks[(layer, axis)] = (int(start), int(step))
    if not tracks:
        raise DefError(f"{path}: no TRACKS statements")
    return tracks


def compare_order(table_path, def_path):
    """Edges, order and spacing of a DEF's signal pins against an earlier table."""
    head, table = release_pins.read_table(table_path)
    units, die, pins = read_def(def_path)
    tracks = read_tracks(def_path)
    misses = []
    wanted = {row["pin"]: row for row in table if row["use"] == "SIGNAL" and row["port"] == "0"}
    if set(wanted) != set(pins):
        misses.append(f"signal pins only in the table: {sorted(set(wanted) - set(pins))[:8]}, "
                      f"only in the DEF: {sorted(set(pins) - set(wanted))[:8]}")
    by_edge = {}
    for name in sorted(set(wanted) & set(pins)):
        row, pin = wanted[name], pins[name]
        edge = edge_of(pin["box"], die)
        if edge != row["edge"]:
            misses.append(f"{name}: on edge {edge}, table {row['edge']}")
            continue
        rect = [int(row[c]) for c in ("x0", "y0", "x1", "y1")]
        if pin["layer"] != row["layer"] or pin["rect"] != rect:
            misses.append(f"{name}: shape {pin['layer']} {pin['rect']}, table {row['layer']} {rect}")
        along = "y" if edge in ("west", "east") else "x"
        track = tracks.get((pin["layer"], along.upper()))
        if track is None:
            misses.append(f"{name}: no {along.upper()} tracks of {pin['layer']} in the DEF")
            continue
        if (pin[along] - track[0]) % track[1]:
            misses.append(f"{name}: {along} {pin[along]} is off the {pin['layer']} tracks")
        by_edge.setdefault(edge, []).append((pin[along], int(row[along]), name, track[1]))
    counts = {}
    for edge, members in sorted(by_edge.items()):
        counts[edge] = len(members)
        new_order = [name for _, _, name, _ in sorted(members)]
        old_order = [name for _, _, name, _ in sorted(members, key=lambda m: (m[1], m[2]))]
        if new_order != old_order:
            first = next(i for i, (a, b) in enumerate(zip(new_order, old_order)) if a != b)
            misses.append(f"{edge} order differs from position {first}: {new_order[first]} "
                          f"where the table has {old_order[first]}")
        ordered = sorted(members)
        for (a, _, name_a, step), (b, _, name_b, _) in zip(ordered, ordered[1:]):
            if name_a.startswith("stub_") and name_b.startswith("stub_"):
                if b - a != STUB_TRACKS * step:
                    misses.append(f"{name_a} and {name_b}: {b - a} apart, the stub pitch is "
                                  f"{STUB_TRACKS} tracks ({STUB_TRACKS * step})")
            elif b - a < MIN_TRACKS * step:
                misses.append(f"{name_a} and {name_b}: {b - a} apart, under {MIN_TRACKS} tracks")
    return misses, counts


def compare_table(table_path, def_path):
    """Differences between a DEF and a pin table, and (pins, shapes) of the table."""
    head, table = release_pins.read_table(table_path)
    design, units, die, pins = release_pins.read_pins(def_path)
    misses = []
    found = {"design": design, "units": str(units), "die": " ".join(str(v) for v in die)}
    for key, value in found.items():
        if head[key] != value:
            misses.append(f"{key} {value}, table {head[key]}")

    columns = release_pins.COLUMNS
    rows = {tuple(row[:3]): dict(zip(columns, row)) for row in release_pins.table_rows(die, pins)}
    wanted = {(row["pin"], row["port"], row["shape"]): row for row in table}
    table_pins = list(dict.fromkeys(row["pin"] for row in table))
    only_table = [name for name in table_pins if name not in pins]
    only_def = sorted(set(pins) - set(table_pins))
    if only_table:
        misses.append(f"{len(only_table)} pins only in the table: {' '.join(only_table[:8])}"
                      + (" ..." if len(only_table) > 8 else ""))
    if only_def:
        misses.append(f"{len(only_def)} pins only in the DEF: {' '.join(only_def[:8])}"
                      + (" ..." if len(only_def) > 8 else ""))

    def text(row):
        return (f"{row['direction']} {row['use']} {row['layer']} ({row['x0']} {row['y0']}) "
                f"({row['x1']} {row['y1']}) {row['status']} ({row['x']} {row['y']}) "
                f"{row['orient']} {row['edge']}")

    # In table order, one line for each shape that differs or is missing
    for key, row in wanted.items():
        if row["pin"] not in pins:
            continue
        name = f"{row['pin']} port {row['port']} shape {row['shape']}"
        have = rows.get(key)
        if have is None:
            misses.append(f"{name}: missing in the DEF, table {text(row)}")
        elif have != row:
            fields = [f"{c} {have[c]} (table {row[c]})" for c in columns[3:] if have[c] != row[c]]
            misses.append(f"{name}: {', '.join(fields)}")
    for key, have in rows.items():
        if key not in wanted and have["pin"] in table_pins:
            misses.append(f"{have['pin']} port {have['port']} shape {have['shape']}: not in the table, "
                          f"DEF {text(have)}")
    return misses, (len(table_pins), len(table))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", metavar="DEF",
                        help="base DEF and reduced DEF, or with --table the one DEF to check")
    parser.add_argument("--table", help="committed pin table (release_pins.py) to compare one DEF with")
    parser.add_argument("--order", metavar="TABLE",
                        help="earlier release's pin table whose edges and order one DEF must keep")
    parser.add_argument("--show", type=int, default=20, help="differences printed at most, with --table")
    args = parser.parse_args()

    if args.order:
        if len(args.defs) != 1:
            parser.error("--order takes one DEF")
        try:
            misses, counts = compare_order(args.order, args.defs[0])
        except (DefError, release_pins.DefError, OSError) as error:
            print(f"Pin order check: {error}")
            return 2
        print(f"Pin order check: {args.defs[0]} against {args.order} ("
              + ", ".join(f"{n} {edge}" for edge, n in counts.items()) + " pins)")
        for miss in misses[:args.show]:
            print(f"FAIL {miss}")
        if len(misses) > args.show:
            print(f"FAIL ... and {len(misses) - args.show} more differences")
        if misses:
            return 1
        print("PASS")
        return 0

    if args.table:
        if len(args.defs) != 1:
            parser.error("--table takes one DEF")
        try:
            misses, (pin_count, shape_count) = compare_table(args.table, args.defs[0])
        except (DefError, release_pins.DefError) as error:
            print(f"Pin table check: {error}")
            return 2
        print(f"Pin table check: {args.defs[0]} against {args.table} "
              f"({pin_count} pins, {shape_count} shapes)")
        for miss in misses[:args.show]:
            print(f"FAIL {miss}")
        if len(misses) > args.show:
            print(f"FAIL ... and {len(misses) - args.show} more differences")
        if misses:
            return 1
        print("PASS")
        return 0

    if len(args.defs) != 2:
        parser.error("give the base DEF and the reduced DEF, or --table TABLE and one DEF")
    try:
        misses, counts = compare(*args.defs)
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
