#!/usr/bin/env python3
# ============================================================================
# no_trunc.py  Copy of config_link.sv without STATUS bit 1
# ============================================================================
"""Write a copy of config_link.sv whose STATUS bit 1 (TRUNC) is tied to 0,
the bad input of the STATUS check. Exit 2 when the term is not found exactly
once.
"""

import sys

TERM = "{6'd0, count[TRUNCATED] != 16'd0, core_open}"
TIED = "{6'd0, 1'b0, core_open}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: no_trunc.py CONFIG_LINK OUT")
    with open(sys.argv[1]) as stream:
        text = stream.read()
    if text.count(TERM) != 1:
        print(f"no_trunc: the STATUS term {TERM} is not found once in {sys.argv[1]}", file=sys.stderr)
        sys.exit(2)
    with open(sys.argv[2], "w") as stream:
        stream.write(text.replace(TERM, TIED))


if __name__ == "__main__":
    main()
