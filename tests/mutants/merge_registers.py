#!/usr/bin/env python3
# ===========================================================================
# merge_registers.py  Speculative register merge of a two-copy miter
# ===========================================================================

import argparse
import fnmatch
import json
import sys

DRIVER = "$driver$"


def binary(value, width=32):
    return format(value, f"0{width}b")


def main():
    parser = argparse.ArgumentParser(
        description="Let the mutant copy of a flattened miter read the design copy's registers, "
                    "and assert that its own registers stay equal to them.")
    parser.add_argument("netlist", help="flattened miter, as yosys write_json gives it")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--design", required=True, help="name prefix of the design copy")
    parser.add_argument("--mutant", required=True, help="name prefix of the mutant copy")
    parser.add_argument("--keep", action="append", default=[],
                        help="register path below the prefix, as a pattern, that stays apart")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        netlist = json.load(source)
    module = netlist["modules"][arguments.module]
    cells = module["cells"]
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    # Register pairs
    substitute = {}
    obligations = []
    kept = []
    for name in sorted(cells):
        if not name.startswith(DRIVER + arguments.mutant):
            continue
        path = name[len(DRIVER + arguments.mutant):]
        partner = cells.get(DRIVER + arguments.design + path)
        cell = cells[name]
        if partner is None or "Q" not in cell["connections"]:
            sys.exit(f"merge_registers: {name} has no register of the design copy beside it")
        if partner["type"] != cell["type"] or partner["parameters"] != cell["parameters"]:
            sys.exit(f"merge_registers: {name} differs in type or parameters from its partner")
        if any(fnmatch.fnmatchcase(path, pattern) for pattern in arguments.keep):
            kept.append(path)
            continue

        # The mutant register moves to bits of its own, and its readers take
        # the design register instead.
        own = list(range(next_bit, next_bit + len(cell["connections"]["Q"])))
        next_bit += len(own)
        for old, new in zip(cell["connections"]["Q"], partner["connections"]["Q"]):
            substitute[old] = new
        cell["connections"]["Q"] = own
        obligations.append((path, own, partner["connections"]["Q"]))

    design_count = sum(name.startswith(DRIVER + arguments.design) for name in cells)
    if design_count != len(obligations) + len(kept):
        sys.exit(f"merge_registers: {design_count} design registers against "
                 f"{len(obligations) + len(kept)} of the mutant copy")

    unused = [pattern for pattern in arguments.keep
              if not any(fnmatch.fnmatchcase(path, pattern) for path in kept)]
    if unused:
        sys.exit(f"merge_registers: no register matches {', '.join(unused)}")

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [substitute.get(bit, bit) for bit in net["bits"]]

    # One equality assertion a merged register
    for index, (path, own, design) in enumerate(obligations):
        same = next_bit
        next_bit += 1
        module["netnames"][f"{arguments.mutant}own.{path}"] = {"hide_name": 0, "bits": own, "attributes": {}}
        cells[f"$merged_eq_{index}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(own)),
                           "B_SIGNED": binary(0), "B_WIDTH": binary(len(own)), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": own, "B": design, "Y": [same]},
        }
        cells[f"merged.{path}"] = {
            "hide_name": 0, "type": "$assert", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [same], "EN": ["1"]},
        }

    with open(arguments.output, "w") as target:
        json.dump(netlist, target)
    print(f"merge_registers: {len(obligations)} registers merged, {len(kept)} kept apart: {' '.join(kept)}")


if __name__ == "__main__":
    main()
