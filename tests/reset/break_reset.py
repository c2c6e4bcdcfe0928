#!/usr/bin/env python3
# ============================================================================
# break_reset.py  Netlist copy with one output flop out of reset
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("X", "Y", "Q")


def read_instances(text):
    """(cell, name, pins, span of the connection list) of every instance."""
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.span(3)))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Tie the reset of the flop behind an output port inactive.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="cfg_out_valid")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = read_instances(text)
    drivers = {}
    for instance in instances:
        for pin in OUTPUT_PINS:
            if pin in instance[2]:
                drivers[instance[2][pin]] = instance

    # Walk back from the port through buffers and inverters
    net = arguments.port
    path = []
    while True:
        if net not in drivers:
            sys.exit(f"break_reset: no cell drives {net}")
        cell, name, pins, span = drivers[net]
        path.append(name)
        if "RESET_B" in pins:
            break
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell) or "A" not in pins:
            sys.exit(f"break_reset: {name} ({cell}) on the path of {arguments.port} is no buffer or flop")
        net = pins["A"]

    start, end = span
    connections = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", text[start:end], count=1)
    text = text[:start] + connections + text[end:]
    print(f"break_reset: RESET_B of {name} ({cell}) tied high, it drives {arguments.port} "
          f"through {len(path) - 1} cells")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
