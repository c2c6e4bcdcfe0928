#!/usr/bin/env python3
# ============================================================================
# flow_timing.py  Flow's final timing against the sign-off's
# ============================================================================
"""Compare the final report's worst slack with the sign-off's.

The flow's figures are those of 6_final_corners.rpt (final_corners.tcl):
setup in mode func and hold in the flow's SDC, at the slow and fast
corners. The sign-off's are the figures of its report.json: setup in mode
func, hold the least of both modes. Exit 1 when a pair differs by more than
the tolerance, 2 when a figure is missing.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_report", help="6_final_corners.rpt of the layout")
    parser.add_argument("signoff_report", help="report.json of the sign-off of the same layout")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns (default 0.050)")
    args = parser.parse_args()

    try:
        with open(args.flow_report) as stream:
            flow_text = stream.read()
        with open(args.signoff_report) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"flow_timing: cannot read the reports: {error}")
        sys.exit(2)

    flow = {}
    for line in flow_text.splitlines():
        match = re.fullmatch(r"(mode func, )?corner (\w+): worst setup slack (-?[\d.]+) ns, "
                             r"worst hold slack (-?[\d.]+) ns", line.strip())
        if not match:
            print(f"flow_timing: unparsed line in {args.flow_report}: {line}")
            sys.exit(2)
        kind = "func" if match.group(1) else "all"
        flow[(kind, match.group(2))] = (float(match.group(3)), float(match.group(4)))

    rows = []
    for corner in ("slow", "fast"):
        names = [name for name in figures if re.fullmatch(rf"setup_slack_func_{corner}_\w+_ns", name)]
        holds = [name for name in figures if re.fullmatch(rf"hold_slack_(func|shift)_{corner}_\w+_ns", name)]
        if ("func", corner) not in flow or ("all", corner) not in flow or len(names) != 1 or len(holds) != 2:
            print(f"flow_timing: the {corner} corner is missing in one of the reports")
            sys.exit(2)
        rows.append((f"setup func {corner}", flow[("func", corner)][0], figures[names[0]]))
        rows.append((f"hold {corner}", flow[("all", corner)][1], min(figures[name] for name in holds)))

    status = 0
    print(f"{'figure':<18} {'flow':>9} {'sign-off':>9} {'diff':>8}")
    for name, flow_value, signoff_value in rows:
        diff = flow_value - signoff_value
        verdict = "" if abs(diff) <= args.tolerance else f"  FAIL: over {args.tolerance * 1000:.0f} ps"
        if verdict:
            status = 1
        print(f"{name:<18} {flow_value:9.3f} {signoff_value:9.3f} {diff:+8.3f}{verdict}")
    print("flow_timing: " + ("passed" if status == 0 else "FAILED") +
          f", every pair within {args.tolerance * 1000:.0f} ps" * (status == 0))
    sys.exit(status)


if __name__ == "__main__":
    main()
