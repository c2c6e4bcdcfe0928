#!/usr/bin/env python3
# ============================================================================
# compare_masks.py  Base layers and placements of a patched GDS
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as pya
except ImportError:
    import pya

# Every purpose of these layers belongs to the metal stack. Fill and slits
# are drawn on the metal's own mask, and the pin, text, resistor and fill
# block purposes only mark shapes of that mask.
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}

# Cont, the front-end fill (Activ.filler, GatPoly.filler), the general TEXT
# layer, the outline and the marker layers are base layers. Cont is made
# with the front end, below Metal1, and the others are not on a metal mask,
# so a metal-only change must leave all of them as they are.

SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
LISTED = 10


def stop(message):
    print(f"compare_masks: FAILED, {message}", flush=True)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_layer_names(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"layer properties {path} unreadable ({error})")
    for node in tree.iter("properties"):
        name = node.findtext("name") or ""
        match = SOURCE.match(node.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        stop(f"no layer names in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} unreadable ({error})")
    if layout.cells() == 0:
        stop(f"{path} holds no cell")
    return layout


def layer_family(key, names):
    name = names.get(key, "")
    return "metal" if name.split(".")[0] in METAL_LAYERS else "base"


# A cell with shapes on metal and via layers alone is a via of the router,
# so its instances are wires, not placements.
def wiring_cells(layout, names):
    base = [index for index in layout.layer_indexes()
            if layer_family((layout.get_info(index).layer, layout.get_info(index).datatype), names) == "base"]
    metal = [index for index in layout.layer_indexes() if index not in base]
    wiring = set()
    for cell in layout.each_cell():
        if all(cell.bbox(index).empty() for index in base) and any(not cell.bbox(index).empty() for index in metal):
            wiring.add(cell.cell_index())
    return wiring


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Comparison:

    def __init__(self, release, patched, names):
        self.release = release
        self.patched = patched
        self.names = names
        self.wiring = {"release": wiring_cells(release, names), "patched": wiring_cells(patched, names)}
        self.shapes = collections.defaultdict(lambda: {"release": 0, "patched": 0})
        self.cells_by_layer = collections.defaultdict(set)
        self.placements = {"release": [], "patched": []}
        self.wires = {"release": 0, "patched": 0}
        self.only_cells = {"release": [], "patched": []}
        self.dbu = None
        self.cell = ""
        self.layer = None

    def begin_cell(self, cell_release, cell_patched):
        self.cell = (cell_release or cell_patched).name

    def begin_layer(self, info, index_release, index_patched):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        self.shapes[self.layer][side] += 1
        self.cells_by_layer[self.layer].add(self.cell)

    def instance(self, side, array):
        layout = self.release if side == "release" else self.patched
        # A router via is a cell of its own, so its cuts and enclosures count
        # on their layers, once for each placement.
        if array.cell_index in self.wiring[side]:
            count = max(array.size(), 1)
            self.wires[side] += count
            via = layout.cell(array.cell_index)
            for index in layout.layer_indexes():
                shapes = via.shapes(index).size()
                if shapes:
                    info = layout.get_info(index)
                    self.shapes[(info.layer, info.datatype)][side] += shapes * count
                    self.cells_by_layer[(info.layer, info.datatype)].add(self.cell)
            return
        name = layout.cell(array.cell_index).name
        where = array.trans.to_dtype(layout.dbu)
        self.placements[side].append(f"{name} in {self.cell} at {where}")

    # A cell in one file only has no partner to compare with, so all of its
    # own shapes and instances count as differences.
    def lone_cell(self, side, cell):
        layout = cell.layout()
        self.only_cells[side].append(cell.name)
        self.cell = cell.name
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                info = layout.get_info(index)
                self.shapes[(info.layer, info.datatype)][side] += count
                self.cells_by_layer[(info.layer, info.datatype)].add(cell.name)
        for instance in cell.each_inst():
            self.instance(side, instance.cell_inst)

    def run(self):
        diff = pya.LayoutDiff()
        diff.on_dbu_differs = lambda release, patched: setattr(self, "dbu", (release, patched))
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.lone_cell("release", cell)
        diff.on_cell_in_b_only = lambda cell: self.lone_cell("patched", cell)
        diff.on_instance_in_a_only = lambda array, properties: self.instance("release", array)
        diff.on_instance_in_b_only = lambda array, properties: self.instance("patched", array)
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", lambda item, properties: self.shape("release"))
            setattr(diff, f"on_{kind}_in_b_only", lambda item, properties: self.shape("patched"))

        # Boxes and paths are compared as polygons, so that a writer that
        # stores a shape in another form does not count as a change.
        flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.DontSummarizeMissingLayers
                 | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons
                 | pya.LayoutDiff.FlattenArrayInsts | pya.LayoutDiff.NoLayerNames)
        diff.compare(self.release, self.patched, flags)

    def rows(self):
        keys = set(self.shapes)
        for layout in (self.release, self.patched):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        table = []
        for key in sorted(keys):
            counts = self.shapes.get(key, {"release": 0, "patched": 0})
            table.append({
                "layer": f"{key[0]}/{key[1]}",
                "name": self.names.get(key, "unknown"),
                "class": layer_family(key, self.names),
                "release only": counts["release"],
                "patched only": counts["patched"],
                "result": "differs" if counts["release"] or counts["patched"] else "same",
                "cells": sorted(self.cells_by_layer.get(key, ())),
            })
        return table


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = ("layer", "name", "class", "release only", "patched only", "result")


def text_table(table):
    widths = [max(len(column), *(len(str(row[column])) for row in table)) for column in COLUMNS]
    lines = ["  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in table:
        lines.append("  ".join(str(row[column]).ljust(width) for column, width in zip(COLUMNS, widths)).rstrip())
    return lines, widths


def write_report(path, table, comparison, release, patched):
    if path.lower().endswith(".csv"):
        with open(path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(COLUMNS)
            for row in table:
                writer.writerow([row[column] for column in COLUMNS])
        return
    lines, widths = text_table(table)
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as output:
        output.write(f"Shapes of {patched} against {release}, by layer:\n\n")
        output.write(f".. table:: Mask comparison\n\n   {rule}\n   {lines[0]}\n   {rule}\n")
        for line in lines[2:]:
            output.write(f"   {line}\n")
        output.write(f"   {rule}\n\n")
        output.write(f"Placed instances only in the release: {len(comparison.placements['release'])}, "
                     f"only in the patched GDS: {len(comparison.placements['patched'])}. "
                     f"Via instances only in the release: {comparison.wires['release']}, "
                     f"only in the patched GDS: {comparison.wires['patched']}.\n")


def main():
    kit_layers = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(description="Compare a patched GDS with its release, layer by layer.")
    parser.add_argument("--release", required=True, help="GDS of the release")
    parser.add_argument("--patched", required=True, help="GDS after the metal-only change")
    parser.add_argument("--layers", default=kit_layers, help="KLayout layer properties of the kit")
    parser.add_argument("--report", help="table file, CSV if it ends in .csv, else reStructuredText")
    arguments = parser.parse_args()

    start = time.monotonic()
    names = read_layer_names(arguments.layers)
    release = read_layout(arguments.release)
    patched = read_layout(arguments.patched)
    print(f"compare_masks: release {arguments.release}", flush=True)
    print(f"compare_masks: patched {arguments.patched}", flush=True)

    comparison = Comparison(release, patched, names)
    comparison.run()
    table = comparison.rows()

    # Table
    lines, _ = text_table(table)
    for line in lines:
        print(line)
    if arguments.report:
        write_report(arguments.report, table, comparison, arguments.release, arguments.patched)

    # Instances
    for side in ("release", "patched"):
        print(f"compare_masks: cells only in the {side}: {len(comparison.only_cells[side])}")
        print(f"compare_masks: via instances only in the {side}: {comparison.wires[side]}")
        placements = comparison.placements[side]
        print(f"compare_masks: placed instances only in the {side}: {len(placements)}")
        for entry in placements[:LISTED]:
            print(f"compare_masks:   {entry}")
        if len(placements) > LISTED:
            print(f"compare_masks:   and {len(placements) - LISTED} more")

    # Verdict
    failed = False
    if comparison.dbu:
        print(f"compare_masks: database units differ, {comparison.dbu[0]} and {comparison.dbu[1]}")
        failed = True
    base_changed = [row for row in table if row["class"] == "base" and row["result"] == "differs"]
    for row in base_changed:
        cells = ", ".join(row["cells"][:LISTED])
        print(f"compare_masks: base layer {row['name']} ({row['layer']}) differs, shapes in the release only "
              f"{row['release only']}, in the patched GDS only {row['patched only']}, cells {cells}")
        failed = True
    if comparison.placements["release"] or comparison.placements["patched"]:
        print("compare_masks: placed instances differ")
        failed = True
    metal_changed = sum(1 for row in table if row["class"] == "metal" and row["result"] == "differs")
    print(f"compare_masks: {len(base_changed)} base layers and {metal_changed} metal layers differ, "
          f"{time.monotonic() - start:.1f} s")
    if failed:
        print("compare_masks: FAILED", flush=True)
        sys.exit(1)
    print("compare_masks: passed", flush=True)


if __name__ == "__main__":
    main()
