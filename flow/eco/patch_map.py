#!/usr/bin/env python3
# ============================================================================
# patch_map.py  Picture of a metal-only patch
# ============================================================================
"""Write an SVG of the patch in a patched DEF: the standard cells around it
as grey dots, the unused spare cells as small red dots, the spare cells that
the patch uses as blue squares, the cells that drive or load its nets as
black squares, and each net of the patch (eco_*) as lines from its driver
to its loads, with the nets of the layout that the spares read. A bar of
100 um stands at the lower left.
"""

import argparse
import re
import sys


def read_def(path):
    units = None
    cells = {}
    nets = {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    net_name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                               int(match.group(4)))
            elif section == "nets":
                # The pins come before the first '+' of a net, the routes after it
                if line.lstrip().startswith("- "):
                    net_name = line.split()[1].replace("\\", "")
                    nets[net_name] = []
                if net_name is not None:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                        if instance != "PIN":
                            nets[net_name].append((instance.replace("\\", ""), pin))
                    if "+" in line:
                        net_name = None
                if ";" in line:
                    net_name = None
    if units is None or not cells:
        sys.exit(f"patch_map: {path} has no units or components")
    return units, cells, nets


OUTPUTS = {"Y", "X", "Q", "Q_N"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("svg_file")
    parser.add_argument("--margin", type=float, default=60.0, help="um around the patch")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, cells, nets = read_def(args.def_file)
    patch = {name: pins for name, pins in nets.items() if name.startswith("eco_")}
    if not patch:
        sys.exit("patch_map: no net of the patch (eco_*) in the DEF")
    used = {instance for pins in patch.values() for instance, pin in pins if instance.startswith("spare_")}

    # The nets of the layout that the used spares now read: a line from
    # each one's driver to the spare, not to its other loads
    for name, pins in nets.items():
        if name in patch or re.fullmatch(r"spare_\d+_low_\d+", name):
            continue
        loads = [(instance, pin) for instance, pin in pins if instance in used and pin not in OUTPUTS]
        if loads:
            patch[name] = [(instance, pin) for instance, pin in pins if pin in OUTPUTS] + loads

    ends = {instance for pins in patch.values() for instance, _ in pins if instance not in used}
    missing = [name for name in used | ends if name not in cells]
    if missing:
        sys.exit(f"patch_map: cells of the patch not placed: {missing[:5]}")

    xs = [cells[name][1] / units for name in used | ends]
    ys = [cells[name][2] / units for name in used | ends]
    x0, x1 = min(xs) - args.margin, max(xs) + args.margin
    y0, y1 = min(ys) - args.margin, max(ys) + args.margin
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale)

    def point(name):
        _, x, y = cells[name]
        return (x / units - x0) * scale, height - (y / units - y0) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">',
           f'<rect width="{args.width}" height="{height}" fill="white" stroke="black"/>']
    for name, (master, x, y) in cells.items():
        if not (x0 <= x / units <= x1 and y0 <= y / units <= y1):
            continue
        if "FILL" in master.upper() or "decap" in master or name in used or name in ends:
            continue
        px, py = point(name)
        colour, size = ("#e05050", 3) if name.startswith("spare_") else ("#c8c8c8", 1.5)
        out.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="{size}" fill="{colour}"/>')
    for name, pins in sorted(patch.items()):
        drivers = [instance for instance, pin in pins if pin in OUTPUTS]
        if len(drivers) != 1:
            sys.exit(f"patch_map: net {name} has {len(drivers)} drivers")
        dx, dy = point(drivers[0])
        for instance, pin in pins:
            if pin in OUTPUTS:
                continue
            lx, ly = point(instance)
            out.append(f'<line x1="{dx:.1f}" y1="{dy:.1f}" x2="{lx:.1f}" y2="{ly:.1f}" '
                       'stroke="#3060c0" stroke-width="1.2"/>')
    for name in sorted(ends):
        px, py = point(name)
        out.append(f'<rect x="{px - 3:.1f}" y="{py - 3:.1f}" width="6" height="6" fill="black"/>')
    for name in sorted(used):
        px, py = point(name)
        out.append(f'<rect x="{px - 4:.1f}" y="{py - 4:.1f}" width="8" height="8" fill="#3060c0"/>')
    bar = 100 * scale
    out.append(f'<line x1="10" y1="{height - 10}" x2="{10 + bar:.1f}" y2="{height - 10}" '
               'stroke="black" stroke-width="2"/>')
    out.append("</svg>")
    with open(args.svg_file, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"patch_map: {len(patch)} nets drawn, {len(used)} spare cells used, {len(ends)} other cells, "
          f"window {x1 - x0:.0f} x {y1 - y0:.0f} um at ({x0:.0f}, {y0:.0f})")


if __name__ == "__main__":
    main()
