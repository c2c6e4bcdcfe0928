#!/usr/bin/env python3
# ============================================================================
# break_reset.py  Netlist copy with one flop pin tied off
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
    parser = argparse.ArgumentParser(description="Tie one pin of the flop behind a net to another net.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", "--port", dest="net", default="cfg_out_valid", help="port or net that the flop drives")
    parser.add_argument("--pin", default="RESET_B", help="flop pin to reconnect")
    parser.add_argument("--tie", default="1'b1", help="net or constant that the pin gets")
    arguments = parser.parse_args()

    # An escaped name ends at white space
    tie = arguments.tie
    if tie.startswith("\\") and not tie.endswith(" "):
        tie += " "

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = read_instances(text)
    drivers = {}
    for instance in instances:
        for pin in OUTPUT_PINS:
            if pin in instance[2]:
                drivers[instance[2][pin]] = instance

    known_nets = {net for instance in instances for net in instance[2].values()}
    if not re.match(r"1'b[01]$", tie) and tie.strip() not in known_nets:
        sys.exit(f"break_reset: no cell pin is on {tie.strip()}")

    # Walk back from the net through buffers and inverters
    net = arguments.net.strip()
    path = []
    while True:
        if net not in drivers:
            sys.exit(f"break_reset: no cell drives {net}")
        cell, name, pins, span = drivers[net]
        path.append(name)
        if "RESET_B" in pins:
            break
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell) or "A" not in pins:
            sys.exit(f"break_reset: {name} ({cell}) on the path of {arguments.net} is no buffer or flop")
        net = pins["A"]

    if arguments.pin not in pins:
        sys.exit(f"break_reset: {name} ({cell}) has no pin {arguments.pin}")
    start, end = span
    connections = re.sub(r"\." + arguments.pin + r"\(\s*[^()]*?\s*\)", lambda match: f".{arguments.pin}({tie})",
                         text[start:end], count=1)
    text = text[:start] + connections + text[end:]
    print(f"break_reset: {arguments.pin} of {name} ({cell}) moved from {pins[arguments.pin]} to {tie.strip()}, "
          f"it drives {arguments.net.strip()} through {len(path) - 1} cells")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
