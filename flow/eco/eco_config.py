#!/usr/bin/env python3
# ============================================================================
# eco_config.py  Sign-off configurations of the metal-only ECO
# ============================================================================
"""Write the ECO sign-off configuration of a revision from its release one.

The ECO configuration is the revision's release configuration with the
layout files of the flow variant eco, the netlist synthesized from the RTL
of this commit, and a [frozen] table that starts from the revision's
released final layout and keeps its base layers, ports, pins and outline.
With --check the committed file must equal what would be written (exit 1
if not).
"""

import argparse
import re
import sys

REVISIONS = {
    "base": {
        "release": "signoff/portofino.toml",
        "out": "signoff/portofino_eco.toml",
        "results": "build/flow/results/ihp-sg13g2/portofino",
        "variant": "base",
        "title": "Metal-only ECO of the base revision",
        "name": "base",
    },
    "reduced": {
        "release": "signoff/portofino_reduced.toml",
        "out": "signoff/portofino_reduced_eco.toml",
        "results": "build/reduced/results/ihp-sg13g2/portofino",
        "variant": "reduced",
        "title": "Metal-only ECO of the reduced-outline revision",
        "name": "reduced-outline",
    },
}

RELEASE_NETLIST = "build/syn_1_3/portofino.v"
ECO_NETLIST = "build/syn/portofino.v"

HEADER = """\
# ============================================================================
# {file}  {title}
# ============================================================================
# Written by flow/eco/eco_config.py from {release}; do not edit.
"""

FROZEN = """
# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# The released {name} layout (release {version}) is the start: the final DEF
# that make builds from the netlist of that release. A metal-only change
# keeps every cell, fill cell included, in its place (base_layers), and the
# ports, pins and outline; it may only rewire, spare cells included.
[frozen]
start  = "{start}"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO: only wiring changes, on cells that stand in the released layout, spare cells among them"
"""


def table_span(text, header):
    """Start and end of a TOML table with its title block of comments."""
    start = text.find(f"\n{header}\n")
    if start < 0:
        return None
    end = text.find("\n[", start + 1)
    if end < 0:
        end = len(text)
    else:
        # The next table's title block stays with it
        lines = text[:end + 1].splitlines(keepends=True)
        while lines and (lines[-1].startswith("#") or not lines[-1].strip()):
            lines.pop()
        end = len("".join(lines))
    # The ruled title and the comments above the table go with it
    lines = text[:start + 1].splitlines(keepends=True)
    while lines and (lines[-1].startswith("#") or not lines[-1].strip()):
        lines.pop()
    return len("".join(lines)), end


def write(revision, version, variant):
    setting = REVISIONS[revision]
    with open(setting["release"]) as stream:
        text = stream.read()

    release_dir = f"{setting['results']}/{setting['variant']}"
    eco_dir = f"{setting['results']}/{variant}"
    replaced = 0
    for key in ("def", "gds"):
        pattern = re.compile(rf'^({key}\s*=\s*)"{re.escape(release_dir)}/6_final\.{key}"$', re.M)
        text, count = pattern.subn(rf'\1"{eco_dir}/6_final.{key}"', text)
        replaced += count
    pattern = re.compile(rf'^(synth\s*=\s*)"{re.escape(RELEASE_NETLIST)}"$', re.M)
    text, count = pattern.subn(rf'\1"{ECO_NETLIST}"', text)
    replaced += count
    if replaced != 3:
        sys.exit(f"eco_config: expected the synth, def and gds of release {version} in {setting['release']}, "
                 f"replaced {replaced}")

    # The release's own frozen start, if any, is the revision's layout
    # flow; the ECO starts from its result.
    span = table_span(text, "[frozen]")
    if span:
        text = text[:span[0]] + "\n" + text[span[1]:].lstrip("\n")
    if "[frozen]" in text:
        sys.exit(f"eco_config: {setting['release']} has more than one [frozen] table")

    lines = text.splitlines(keepends=True)
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    header = HEADER.format(file=setting["out"].split("/")[-1], title=setting["title"], release=setting["release"])
    frozen = FROZEN.format(name=setting["name"], version=version, start=f"{release_dir}/6_final.def")
    return header + "".join(lines).rstrip("\n") + "\n" + frozen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="base")
    parser.add_argument("--out", help="default: the revision's committed ECO configuration")
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--release", default="1.3", help="release of the layout that is the start")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    out = args.out or REVISIONS[args.revision]["out"]
    text = write(args.revision, args.release, args.variant)
    if args.check:
        try:
            with open(out) as stream:
                committed = stream.read()
        except OSError as error:
            sys.exit(f"eco_config: {error}")
        if committed != text:
            print(f"eco_config: {out} differs from what {REVISIONS[args.revision]['release']} gives; "
                  f"run flow/eco/eco_config.py --revision {args.revision}")
            sys.exit(1)
        print(f"eco_config: {out} matches {REVISIONS[args.revision]['release']}")
        return
    with open(out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
