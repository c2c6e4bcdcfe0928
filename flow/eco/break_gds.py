#!/usr/bin/env python3
# ============================================================================
# break_gds.py  Copy of a GDS with one change
# ============================================================================

import argparse
import sys

try:
    import klayout.db as pya
except ImportError:
    import pya


def layer_index(layout, text):
    number, datatype = (int(part) for part in text.split("/"))
    return layout.layer(number, datatype)


def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"break_gds: {len(tops)} top cells, expected one")
    return tops[0]


# One shape of a standard cell moved, which every instance of the cell shows
def move_shape(layout, layer, cell_name, shift):
    top = top_cell(layout)
    if cell_name:
        cells = [layout.cell(cell_name)] if layout.has_cell(cell_name) else []
    else:
        cells = sorted((cell for cell in layout.each_cell()
                        if cell.cell_index() != top.cell_index() and not cell.shapes(layer).is_empty()),
                       key=lambda cell: (not cell.name.startswith("sg13g2_"), cell.name))
    if not cells or cells[0].shapes(layer).is_empty():
        sys.exit("break_gds: no cell with a shape on that layer")
    cell = cells[0]
    shape = next(iter(cell.shapes(layer).each()))
    shape.transform(pya.Trans(0, round(shift / layout.dbu)))
    return f"moved one shape of {cell.name} by {shift} um in y"


# A 1 um square in the top cell, at the middle of the outline
def add_box(layout, layer, size=1.0):
    top = top_cell(layout)
    centre = top.bbox().center()
    half = round(size / 2 / layout.dbu)
    top.shapes(layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    return f"added a {size} um box at {centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f} um"


# The first placed instance, in the order of the file, moved in x
def move_instance(layout, cell_name, shift):
    top = top_cell(layout)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if (cell_name and name == cell_name) or (not cell_name and not name.startswith("VIA_")):
            before = instance.trans.to_dtype(layout.dbu)
            instance.transform(pya.Trans(round(shift / layout.dbu), 0))
            return f"moved the instance of {name} at {before} by {shift} um in x"
    sys.exit("break_gds: no instance to move")


# A metal box and one via instance, which a metal-only change may add
def add_wire(layout, layer, cell_name):
    top = top_cell(layout)
    names = [cell_name] if cell_name else sorted(cell.name for cell in layout.each_cell()
                                                 if cell.name.startswith("VIA_Via"))
    if not names or not layout.has_cell(names[0]):
        sys.exit("break_gds: no via cell")
    message = add_box(layout, layer)
    centre = top.bbox().center()
    top.insert(pya.CellInstArray(layout.cell(names[0]).cell_index(), pya.Trans(centre.x, centre.y)))
    return f"{message}, and an instance of {names[0]} there"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one change.")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--change", choices=("shape", "box", "instance", "wire"), default="shape",
                        help="move a shape in a cell, add a box in the top cell, move an instance, "
                             "or add a box and a via")
    parser.add_argument("--layer", default="1/0", help="layer/datatype, Activ by default")
    parser.add_argument("--cell", help="cell to change, or the cell of the instance or via")
    parser.add_argument("--shift", type=float, default=0.48, help="distance of a move in um")
    arguments = parser.parse_args()

    layout = pya.Layout()
    layout.read(arguments.source)
    if arguments.change == "shape":
        message = move_shape(layout, layer_index(layout, arguments.layer), arguments.cell, arguments.shift)
    elif arguments.change == "box":
        message = add_box(layout, layer_index(layout, arguments.layer))
    elif arguments.change == "instance":
        message = move_instance(layout, arguments.cell, arguments.shift)
    else:
        message = add_wire(layout, layer_index(layout, arguments.layer), arguments.cell)
    layout.write(arguments.target)
    if arguments.change != "instance":
        message += f" on {arguments.layer}"
    print(f"break_gds: {message}, written to {arguments.target}")


if __name__ == "__main__":
    main()
