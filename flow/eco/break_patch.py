#!/usr/bin/env python3
# ============================================================================
# break_patch.py  Patched netlist with one connection left out
# ============================================================================
"""Copy a patched netlist with one input of the patch left on a constant 0.

The gate that drives NET loses its connection to the register output
FROM (default: read address bit 0 on the decode of STATUS), as if the edit
script had left that pin on its tie-low net.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--net", default="eco_status_a10_n")
    parser.add_argument("--source", default=r"\u_config.read_addr[0]")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    output = re.compile(r"\.(Y|X)\(" + re.escape(args.net) + r"\)")
    source = re.compile(r"\.(\w+)\(" + re.escape(args.source) + r" ?\)")
    done = []

    def edit(match):
        block = match.group(0)
        if not output.search(block):
            return block
        changed, count = source.subn(r".\1(1'b0)", block)
        if count:
            done.append((match.group(1), count))
        return changed

    text = re.sub(r"^ *(sg13g2_\w+ +\S+) \(.*?\);", edit, text, flags=re.S | re.M)
    if len(done) != 1 or done[0][1] != 1:
        sys.exit(f"break_patch: expected one pin of the driver of {args.net} on {args.source}, found {done}")
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"break_patch: {done[0][0]}: {args.source} left out, pin tied to 0 in {args.out}")


if __name__ == "__main__":
    main()
