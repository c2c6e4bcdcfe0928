#!/usr/bin/env python3
# ===========================================================================
# break_outline.py  Bad floorplan input for the start utilization check
# ===========================================================================
"""Copy a floorplan DEF without its rows in the top tenth of the core, so
that the core is 10% lower and the start utilization about 5 points over the
target. The floorplan check must then refuse the copy."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*;$", text, re.M)
if not rows:
    sys.exit(f"no rows in {source}")
ys = sorted({int(y) for y in rows})
cut = ys[int(0.9 * len(ys))]
kept, count = re.subn(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*;\n",
                      lambda m: "" if int(m.group(1)) >= cut else m.group(0), text, flags=re.M)
dropped = len(rows) - len(re.findall(r"^ROW ", kept, re.M))
if dropped == 0:
    sys.exit(f"no row dropped from {source}")
open(target, "w").write(kept)
print(f"break_outline: {dropped} rows at y >= {cut} dropped")
