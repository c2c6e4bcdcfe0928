#!/usr/bin/env python3
# ============================================================================
# break_chain.py  Netlist copy with one scan chain broken
# ============================================================================

import argparse
import re
import sys


def chain_members(path, chain):
    members = []
    current = None
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                current = int(fields[1])
            elif current == chain and fields:
                members.append(fields[0])
    if not members:
        sys.exit(f"break_chain: chain {chain} is not in {path}")
    return members


def scan_input(text, instance):
    """Span of the SCD connection of one instance in the netlist."""
    head = re.search(r"\s\\" + re.escape(instance) + r"\s+\(", text)
    if not head:
        sys.exit(f"break_chain: {instance} is not in the netlist")
    end = text.index(");", head.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, head.end(), end)
    if not pin:
        sys.exit(f"break_chain: {instance} has no SCD connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description="Cut or swap a scan connection in a netlist copy.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--mode", choices=("cut", "swap"), default="cut")
    arguments = parser.parse_args()

    members = chain_members(arguments.chains, arguments.chain)
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    first = members[arguments.position]
    start, end = scan_input(text, first)
    if arguments.mode == "cut":
        text = text[:start] + "1'b0" + text[end:]
        print(f"break_chain: SCD of {first} (chain {arguments.chain}, flop {arguments.position}) tied low")
    else:
        # Swapping the scan inputs of flops three apart leaves the chain
        # three flops short and a loop of three beside it.
        second = members[arguments.position + 3]
        other_start, other_end = scan_input(text, second)
        first_net = text[start:end]
        second_net = text[other_start:other_end]
        spans = sorted([(start, end, second_net), (other_start, other_end, first_net)], reverse=True)
        for span_start, span_end, net in spans:
            text = text[:span_start] + net + text[span_end:]
        print(f"break_chain: SCD of {first} and {second} swapped (chain {arguments.chain})")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
