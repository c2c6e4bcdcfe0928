#!/usr/bin/env python3
# ============================================================================
# break_spare.py  Bad input of the floorplan check: a spare flop in the logic
# ============================================================================
"""Write a copy of a DEF in which the first spare flop's pin (default SCE)
leaves its tie net and joins another net (default scan_en), as if the flop
had been stitched into the scan logic. The floorplan check must refuse it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--net", default="scan_en")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    found = re.search(r"\( (spare_\w+_sdfrbpq_\w+) " + re.escape(args.pin) + r" \)", nets)
    if not found:
        sys.exit(f"break_spare: no spare flop pin {args.pin} in {args.source}")
    pin = found.group(0)
    nets = nets.replace(" " + pin, "", 1)
    head = re.search(r"\n\s*- " + re.escape(args.net) + r" ", nets)
    if not head:
        sys.exit(f"break_spare: no net {args.net} in {args.source}")
    nets = nets[:head.end()] + pin + " " + nets[head.end():]
    with open(args.target, "w") as stream:
        stream.write(text[:start] + nets + text[end:])
    print(f"break_spare: {found.group(1)}/{args.pin} moved to {args.net}")


if __name__ == "__main__":
    main()
