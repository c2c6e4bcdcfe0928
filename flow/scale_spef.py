#!/usr/bin/env python3
# ============================================================================
# scale_spef.py  Corner copy of a SPEF with scaled capacitance
# ============================================================================
"""Write a copy of a SPEF whose capacitances are scaled by one factor.

Ground and coupling capacitances and each net's total are scaled; resistances
and everything else are copied unchanged.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    nets = 0
    values = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"scale_spef: unexpected net header: {line.strip()}")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                    nets += 1
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: unexpected capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                values += 1
            target.write(line)

    if nets == 0 or values == 0:
        sys.exit(f"scale_spef: {args.source} has no nets or no capacitance")
    print(f"scale_spef: {nets} nets, {values} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
