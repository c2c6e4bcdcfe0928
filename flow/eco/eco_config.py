#!/usr/bin/env python3
# ============================================================================
# eco_config.py  Sign-off configuration of a metal-only ECO of the base
# ============================================================================
"""Write signoff/portofino_eco.toml from signoff/portofino.toml.

The ECO configuration is the base revision's, with the layout files of the
flow variant eco and a [frozen] table that starts from the released final
layout and keeps its base layers, ports, pins and outline. With --check the
committed file must equal what would be written (exit 1 if not).
"""

import argparse
import re
import sys

HEADER = """\
# ============================================================================
# portofino_eco.toml  Metal-only ECO of the base revision
# ============================================================================
# Written by flow/eco/eco_config.py from signoff/portofino.toml; do not edit.
"""

FROZEN = """
# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The released base layout (release {release}) is the start: the final DEF
# that make builds from this commit. A metal-only change keeps every
# cell, fill cell included, in its place (base_layers), and the ports, pins
# and outline; it may only rewire, spare cells included.
[frozen]
start  = "{start}"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO: only wiring changes, on cells that stand in the released layout, spare cells among them"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="signoff/portofino.toml")
    parser.add_argument("--out", default="signoff/portofino_eco.toml")
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--release", default="1.3", help="release of the base layout that is the start")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.base) as stream:
        text = stream.read()

    base_dir = "build/flow/results/ihp-sg13g2/portofino/base"
    eco_dir = f"build/flow/results/ihp-sg13g2/portofino/{args.variant}"
    replaced = 0
    for key in ("def", "gds"):
        pattern = re.compile(rf'^({key}\s*=\s*)"{re.escape(base_dir)}/6_final\.{key}"$', re.M)
        text, count = pattern.subn(rf'\1"{eco_dir}/6_final.{key}"', text)
        replaced += count
    if replaced != 2:
        sys.exit(f"eco_config: expected the def and gds of {base_dir} in {args.base}, replaced {replaced}")
    if "[frozen]" in text:
        sys.exit(f"eco_config: {args.base} has a [frozen] table already")

    # The base file's own title block gives way to the ECO header
    lines = text.splitlines(keepends=True)
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    text = HEADER + "".join(lines).rstrip("\n") + "\n" + FROZEN.format(start=f"{base_dir}/6_final.def",
                                                                        release=args.release)

    if args.check:
        try:
            with open(args.out) as stream:
                committed = stream.read()
        except OSError as error:
            sys.exit(f"eco_config: {error}")
        if committed != text:
            print(f"eco_config: {args.out} differs from what {args.base} gives; run flow/eco/eco_config.py")
            sys.exit(1)
        print(f"eco_config: {args.out} matches {args.base}")
        return
    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
