#!/usr/bin/env python3
# ============================================================================
# view_tables.py  Reference registers, clock latency and port slack of a
#                 revision, as reStructuredText tables
# ============================================================================
#
# Reads the views of one revision (timing models and constraints) and the
# sign-off's reports of the same layout (report.json and the timing tables
# of one mode, func by default), and prints the tables of
# doc/integration.rst Sections 4.3, 6.2 and 7. Any missing file, row or figure stops the script with exit 2;
# nothing is printed as a zero or a dash in its place.
#
#   python3 flow/view_tables.py --views build/views/base \
#       --signoff build/signoff/portofino --label "base revision, run R"

import argparse
import glob
import json
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "bx_clk")

# Port rows of Section 7: label, budget, direction, name patterns
PORT_ROWS = (
    ("``pix_data``, ``pix_valid``", "11.0 in", "in", ("pix_data", "pix_valid")),
    ("``str_data``, ``str_valid``", "11.0 in", "in", ("str_data", "str_valid")),
    ("``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``", "3.0 in", "in",
     ("cfg_in_data", "cfg_in_valid", "cfg_out_ready")),
    ("``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``", "3.0 out", "out",
     ("cfg_in_ready", "cfg_out_data", "cfg_out_valid")),
    ("``stub_ready``", "3.4 in", "in", ("stub_ready",)),
    ("``stub_data``, ``stub_valid``", "3.4 out", "out", ("stub_data", "stub_valid")),
    ("``scan_in``", "func in", "in", ("scan_in",)),
    ("``scan_out``", "func out", "out", ("scan_out",)),
)


def fail(message):
    print(f"view_tables: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def reference_registers(views):
    """Register whose clock pin each clock's port delays count from."""
    text = read(os.path.join(views, "portofino.sdc"))
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in text.splitlines():
        match = pattern.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    result = {}
    for clock in CLOCKS:
        pins = found.get(clock)
        if not pins:
            fail(f"no -reference_pin for {clock} in portofino.sdc")
        if len(pins) != 1:
            fail(f"{len(pins)} reference pins for {clock}: {sorted(pins)}")
        pin = pins.pop()
        result[clock] = re.sub(r"(\$_\w+)?/CLK$", "", pin)
    return result


def tree_arcs(views, corner):
    """First rise value of the min and max clock tree path arcs of each clock."""
    text = read(os.path.join(views, f"portofino_{corner}.lib"))
    result = {}
    for clock in CLOCKS:
        block = re.search(r'pin\("%s"\) \{(.*?)\n    pin\(' % re.escape(clock), text, re.S)
        if not block:
            fail(f"no pin {clock} in portofino_{corner}.lib")
        arcs = {}
        for kind in ("min", "max"):
            arc = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"\)"
                            % kind, block.group(1))
            if not arc:
                fail(f"no {kind}_clock_tree_path rise arc of {clock} in portofino_{corner}.lib")
            arcs[kind] = float(arc.group(1).split(",")[0])
        result[clock] = arcs
    return result


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def port_skew(signoff):
    """Mean arrival and skew over the port registers, mode func."""
    report = json.loads(read(os.path.join(signoff, "report.json")))
    items = [item for check in report["checks"].values() for item in check.get("items", [])]
    result = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            name = [item for item in items
                    if re.fullmatch(r"port_skew/func/%s_[^/]+/%s" % (corner, clock), item["name"])]
            if len(name) != 1:
                fail(f"{len(name)} port_skew items of {clock} at {corner}")
            match = re.match(r"([\d.]+) ns .* mean ([\d.]+);", name[0]["text"])
            if not match:
                fail(f"unparsed port_skew text: {name[0]['text']}")
            result[corner, clock] = (float(match.group(2)), float(match.group(1)))
    return result


def port_slack(signoff, corner, mode):
    """Worst setup and hold slack per port row, from the endpoint table."""
    paths = glob.glob(os.path.join(signoff, "timing", mode, f"{corner}_*", "sta.tsv"))
    if len(paths) != 1:
        fail(f"{len(paths)} timing tables of mode {mode} at {corner}")
    rows = 0
    worst = {}
    for line in read(paths[0]).splitlines():
        field = line.split("\t")
        if field[0] != "slack":
            continue
        if len(field) < 7:
            fail(f"unparsed slack row: {line}")
        check = "setup" if field[1] == "max" else "hold"
        if field[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        rows += 1
        slack = float(field[4])
        endpoint = port_base(field[5])
        startpoint = port_base(field[6])
        for label, _, direction, names in PORT_ROWS:
            base = startpoint if direction == "in" else endpoint
            if base in names:
                key = (label, check)
                worst[key] = min(worst.get(key, slack), slack)
    if rows == 0:
        fail(f"no setup or hold rows in {paths[0]}")
    return worst


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, body):
    width = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in width)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(cell.ljust(w) for cell, w in zip(header, width)).rstrip(),
             "   " + rule]
    lines += ["   " + "  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip() for row in body]
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--mode", default="func", choices=("func", "shift"),
                        help="mode of the port slack table")
    args = parser.parse_args()

    reference = reference_registers(args.views)
    print(f"Reference registers, {args.label}:")
    for clock in CLOCKS:
        print(f"  {clock}: ``{reference[clock]}``")
    print()

    arcs = {corner: tree_arcs(args.views, corner) for corner in CORNERS}
    skew = port_skew(args.signoff)
    body = []
    for clock in CLOCKS:
        body.append([f"``{clock}``, model clock tree path"] +
                    [f"{arcs[c][clock]['min']:.3f} to {arcs[c][clock]['max']:.3f}" for c in CORNERS])
    for clock in CLOCKS:
        body.append([f"``{clock}``, mean arrival at port registers"] +
                    [f"{skew[c, clock][0]:.3f}" for c in CORNERS])
    for clock in CLOCKS:
        body.append([f"``{clock}``, skew over port registers"] +
                    [f"{skew[c, clock][1]:.3f}" for c in CORNERS])
    print(table(f"Clock latency of the {args.label}", ["Figure"] + list(CORNERS), body))

    slack = {corner: port_slack(args.signoff, corner, args.mode) for corner in CORNERS}
    body = []
    for label, budget, _, _ in PORT_ROWS:
        cells = [label, budget]
        for corner, check in (("slow", "setup"), ("slow", "hold"), ("typ", "hold"), ("fast", "hold")):
            value = slack[corner].get((label, check))
            if value is None:
                fail(f"no {check} path from or to {label} at {corner}")
            cells.append(f"{value:+.3f}")
        body.append(cells)
    print(table(f"Port slack of the {args.label}, mode {args.mode}",
                ["Ports", "Budget", "Setup slow", "Hold slow", "Hold typ", "Hold fast"], body))


if __name__ == "__main__":
    main()
