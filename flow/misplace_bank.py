#!/usr/bin/env python3
# ===========================================================================
# misplace_bank.py  Bad floorplan input for the floorplan check
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
die_width = int(die.group(3))

# Bank 2 ends in the east strip once its west edge is 500 um from the die edge.
pattern = re.compile(r"(- g_bank\\\[2\\\]\.u_bank\.u_sram \S+ \+ FIXED \( )(\d+)( \d+ \))")
moved, count = pattern.subn(lambda m: f"{m.group(1)}{die_width - 500000}{m.group(3)}", text)
if count != 1:
    sys.exit(f"bank 2 not found in {source}")

open(target, "w").write(moved)
