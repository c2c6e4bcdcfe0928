#!/usr/bin/env python3
# ============================================================================
# release_pins.py  Pin table of a DEF, as a release freezes it
# ============================================================================
"""Write the pin table of a DEF: every pin with its ports, shapes and places.

The table holds one row for each shape of each port of each pin, signal and
supply pins alike: pin name, port and shape index, direction and use, layer,
shape rectangle (relative to the placement point), placement status, point
and orientation, and the die edge that the placed shape touches. Lengths are
in DEF units. Comment lines at the head name the generator, the input, its
hash, the design, the units and the die. ``check_pins.py --table`` compares
a DEF with such a table.
"""

import argparse
import csv
import hashlib
import io
import os
import re
import sys

COLUMNS = ("pin", "port", "shape", "direction", "use", "layer", "x0", "y0", "x1", "y1",
           "status", "x", "y", "orient", "edge")
EDGE_ORDER = ("west", "north", "east", "south")
GENERATOR = "flow/release_pins.py"

# A shape point (x, y) of a pin placed in orientation O lies at point + T(x, y).
ORIENTS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_pins(path):
    """Return (design, units, die, {pin: record}) of every pin of a DEF.

    A record holds direction, use and a list of ports, each with its shapes
    [(layer, x0, y0, x1, y1)], status, x, y and orient. Anything in a pin
    statement that is not understood stops the read, so nothing is missed.
    """
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not design or not units or not die or not section:
        raise DefError(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS section")

    pins = {}
    for statement in (s for s in section.group(2).split(";") if s.strip()):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        if name in pins:
            raise DefError(f"{path}: pin {name} is declared twice")
        pin = {"direction": "-", "use": "-", "ports": []}
        port = None

        def new_port():
            pin["ports"].append({"shapes": [], "status": "UNPLACED", "x": "-", "y": "-", "orient": "-"})
            return pin["ports"][-1]

        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                raise DefError(f"{path}: pin {name}: '{tokens[i]}' where '+' was expected")
            key = tokens[i + 1] if i + 1 < len(tokens) else ""
            i += 2
            if key == "NET":
                i += 1
            elif key == "SPECIAL":
                pass
            elif key == "DIRECTION":
                pin["direction"] = tokens[i]
                i += 1
            elif key == "USE":
                pin["use"] = tokens[i]
                i += 1
            elif key == "PORT":
                port = new_port()
            elif key == "LAYER":
                port = port or new_port()
                layer = tokens[i]
                box = tokens[i + 1:i + 9]
                if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    raise DefError(f"{path}: pin {name}: layer {layer} is not one plain rectangle")
                x0, y0, x1, y1 = (int(v) for v in (box[1], box[2], box[5], box[6]))
                port["shapes"].append((layer, x0, y0, x1, y1))
                i += 9
            elif key in ("FIXED", "PLACED", "COVER"):
                port = port or new_port()
                place = tokens[i:i + 5]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                    raise DefError(f"{path}: pin {name}: cannot read its place")
                port.update(status=key, x=int(place[1]), y=int(place[2]), orient=place[4])
                i += 5
            else:
                raise DefError(f"{path}: pin {name}: '+ {key}' is not read by {GENERATOR}")
        if not pin["ports"] or not all(p["shapes"] for p in pin["ports"]):
            raise DefError(f"{path}: pin {name} has a port without a shape")
        pins[name] = pin
    if int(section.group(1)) != len(pins):
        raise DefError(f"{path}: {section.group(1)} pins declared, {len(pins)} read")
    return design.group(1), int(units.group(1)), [int(v) for v in die.groups()], pins


def edge_of(port, shape, die):
    """The die edge that a placed shape touches, 'none', or edges joined by '+'."""
    if port["status"] == "UNPLACED":
        return "none"
    turn = ORIENTS[port["orient"]]
    corners = [turn(shape[1], shape[2]), turn(shape[3], shape[4])]
    xs = sorted(port["x"] + cx for cx, _ in corners)
    ys = sorted(port["y"] + cy for _, cy in corners)
    touching = [edge for edge, hit in (("west", xs[0] == die[0]), ("north", ys[1] == die[3]),
                                       ("east", xs[1] == die[2]), ("south", ys[0] == die[1])) if hit]
    return "+".join(touching) if touching else "none"


def table_rows(die, pins):
    """Rows of the table as tuples of strings, by edge, along it, then by name."""
    rows = []
    for name, pin in pins.items():
        for p, port in enumerate(pin["ports"]):
            for s, shape in enumerate(port["shapes"]):
                edge = edge_of(port, shape, die)
                along = port["y"] if edge in ("west", "east") else port["x"]
                rank = EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER)
                key = (rank, along if rank < len(EDGE_ORDER) else 0, name, p, s)
                rows.append((key, (name, str(p), str(s), pin["direction"], pin["use"], shape[0],
                                   *(str(v) for v in shape[1:]), port["status"], str(port["x"]),
                                   str(port["y"]), port["orient"], edge)))
    return [row for _, row in sorted(rows)]


def read_table(path):
    """Return ({key: value} of the head, [row dict]) of a pin table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error}")
    head = {}
    body = []
    for line in lines:
        if line.startswith("#"):
            match = re.match(r"#\s*([a-z0-9 ]+):\s*(.*)$", line)
            if match:
                head[match.group(1).strip()] = match.group(2).strip()
        elif line.strip():
            body.append(line)
    reader = csv.DictReader(body)
    if tuple(reader.fieldnames or ()) != COLUMNS:
        raise DefError(f"{path}: columns {reader.fieldnames}, expected {list(COLUMNS)}")
    for key in ("design", "units", "die"):
        if key not in head:
            raise DefError(f"{path}: no '# {key}:' line in the head")
    return head, list(reader)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF to read, normally a final DEF")
    parser.add_argument("-o", "--output", help="table to write, standard output by default")
    parser.add_argument("--title", default="Pin table", help="first comment line of the table")
    parser.add_argument("--source", help="name of the input to record; by default the DEF's path "
                        "in the project (build/...), which a DEF elsewhere must give")
    args = parser.parse_args()
    try:
        design, units, die, pins = read_pins(args.def_file)
    except DefError as error:
        print(f"release_pins: {error}", file=sys.stderr)
        return 2
    rows = table_rows(die, pins)
    shapes = len(rows)
    out = io.StringIO()
    # The table names its input by its path in the project, not on a machine
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = args.source or os.path.relpath(os.path.abspath(args.def_file), project)
    if source.startswith("..") or os.path.isabs(source):
        print(f"release_pins: {args.def_file} is outside the project; name it with --source",
              file=sys.stderr)
        return 2
    out.write(f"# {args.title}\n"
              f"# Generated by {GENERATOR}; do not edit. Write it again with:\n"
              f"#   python3 {GENERATOR} {source} --title '{args.title}' -o FILE\n"
              f"# generator: {GENERATOR}\n"
              f"# input: {source}\n"
              f"# input sha256: {sha256_of(args.def_file)}\n"
              f"# design: {design}\n"
              f"# units: {units}\n"
              f"# die: {' '.join(str(v) for v in die)}\n"
              f"# pins: {len(pins)}, shapes: {shapes}\n"
              f"# Lengths in DEF units. x0 y0 x1 y1 is the shape relative to the placement\n"
              f"# point x y in orientation orient; edge is the die edge that it touches.\n")
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(out.getvalue())
    else:
        sys.stdout.write(out.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
