#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Picture of the spare cells of a layout
# ============================================================================
"""Write an SVG of a DEF: the die, the SRAM banks, the standard cells as a
grey density and each spare cell (spare_*) as a red dot, spare flops larger.
Print how far the standard cells lie from the nearest cluster (the mean
place of the cells of one spare_NNN).
"""

import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("svg_file")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units = None
    die = None
    macros = []
    spares = []
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                found = pattern.match(line)
                if not found:
                    continue
                name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
                if master.startswith("RM_"):
                    macros.append((x, y))
                elif name.startswith("spare_"):
                    spares.append((x, y, "sdfr" in master, name.split("_")[1]))
                elif not any(kind in master for kind in ("fill", "decap", "tap")):
                    cells.append((x, y, name))
    if units is None or die is None or not macros or not spares:
        sys.exit(f"spare_map: {args.def_file} lacks units, die, macros or spare cells")

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    # SRAM size of the kit's 256x32 two-port macro, in microns
    macro_w, macro_h = 702.83 * units * scale, 136.97 * units * scale

    def px(x):
        return (x - die[0]) * scale

    def py(y):
        return height - (y - die[1]) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">',
           f'<rect width="{args.width}" height="{height}" fill="white" stroke="black"/>']
    bins = {}
    step = 8
    for x, y, _ in cells:
        key = (int(px(x)) // step, int(py(y)) // step)
        bins[key] = bins.get(key, 0) + 1
    peak = max(bins.values())
    for (bx, by), count in bins.items():
        shade = int(235 - 120 * count / peak)
        out.append(f'<rect x="{bx * step}" y="{by * step}" width="{step}" height="{step}" '
                   f'fill="rgb({shade},{shade},{shade})"/>')
    for x, y in macros:
        out.append(f'<rect x="{px(x):.1f}" y="{py(y) - macro_h:.1f}" width="{macro_w:.1f}" '
                   f'height="{macro_h:.1f}" fill="khaki" stroke="black"/>')
    for x, y, flop, _ in spares:
        radius = 2.5 if flop else 1.0
        out.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="{radius}" fill="red"/>')
    out.append("</svg>")
    with open(args.svg_file, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"spare_map: {len(spares)} spare cells, {sum(1 for s in spares if s[2])} flops, "
          f"{len(macros)} macros, {len(cells)} other cells")

    # Distance of each standard cell to the nearest cluster
    members = {}
    for x, y, _, cluster in spares:
        members.setdefault(cluster, []).append((x, y))
    centres = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
               for group in members.values()]
    distances = []
    for x, y, name in cells:
        distances.append((min(math.hypot(x - cx, y - cy) for cx, cy in centres) / units, name))
    distances.sort()
    far, far_name = distances[-1]
    p99 = distances[int(0.99 * len(distances))][0]
    print(f"spare_map: {len(centres)} clusters; nearest cluster at most {far:.0f} um from a "
          f"standard cell ({far_name}), 99% within {p99:.0f} um")


if __name__ == "__main__":
    main()
