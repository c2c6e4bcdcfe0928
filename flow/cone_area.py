#!/usr/bin/env python3
"""Attribute the combinational cells of a flat netlist to the registers and
ports they feed, for the area record.

Usage: cone_area.py NETLIST LIBERTY [GROUP=REGEX ...]

Every combinational cell is followed forward to the first registers, clock
gates and output ports that it reaches. Its count and area are split equally
among the groups of those endpoints. A register's group is its name without
bit and generate indices; GROUP=REGEX pairs on the command line rename the
endpoints that match REGEX (first match wins). Registers and clock gates are
counted in their own group. Prints one line per group, largest area first.
Fails on a cell whose master is missing from the Liberty file, on a netlist
without cells and on an instance line that it can't parse.
"""
import re
import sys
from collections import defaultdict

OUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}


def read_liberty(path):
    areas, cell = {}, None
    for line in open(path):
        m = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if m:
            cell = m.group(1)
            continue
        m = re.match(r'\s*area\s*:\s*([\d.]+)', line)
        if m and cell and cell not in areas:
            areas[cell] = float(m.group(1))
    return areas


def read_netlist(path):
    text = open(path).read()
    insts = []
    outputs = set()
    for m in re.finditer(r'^\s*output\s+(\[[^\]]+\]\s*)?([^;]+);', text, re.M):
        for name in m.group(2).split(','):
            outputs.add(name.strip())
    pat = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
    for m in pat.finditer(text):
        master, name, body = m.group(1), m.group(2), m.group(3)
        pins = {}
        for pm in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            pins[pm.group(1)] = pm.group(2)
        if not pins:
            sys.exit(f"cone_area: can't read the pins of {name}")
        insts.append((master, name.lstrip('\\'), pins))
    n_cells = len(re.findall(r'^\s*sg13g2_\w+\s', text, re.M))
    if n_cells != sum(1 for i in insts if i[0].startswith('sg13g2_')):
        sys.exit("cone_area: some instance lines were not parsed")
    return insts, outputs


def group_of(name, renames):
    for label, rx in renames:
        if rx.search(name):
            return label
    base = re.sub(r'\$.*$', '', name)
    base = re.sub(r'\[\d+\]', '', base)
    return base


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas = read_liberty(sys.argv[2])
    renames = []
    for arg in sys.argv[3:]:
        label, rx = arg.split('=', 1)
        renames.append((label, re.compile(rx)))
    insts, outputs = read_netlist(sys.argv[1])
    if not insts:
        sys.exit("cone_area: no cells")
    loads = defaultdict(list)     # net -> instance indices reading it
    drives = {}                   # instance index -> output nets
    seq = set()
    for i, (master, name, pins) in enumerate(insts):
        if master not in areas and master.startswith('sg13g2_'):
            sys.exit(f"cone_area: {master} not in the Liberty file")
        if master.startswith(('sg13g2_dfrbp', 'sg13g2_sdf', 'sg13g2_slgcp', 'sg13g2_dl')) or master.startswith('RM_'):
            seq.add(i)
        drives[i] = [n for p, n in pins.items() if p in OUT_PINS]
        for p, n in pins.items():
            if p not in OUT_PINS:
                loads[n].append(i)
    port_bits = set()
    for o in outputs:
        port_bits.add(o)
    memo = {}

    def ends(i, stack):
        if i in memo:
            return memo[i]
        result = set()
        stack.add(i)
        for net in drives[i]:
            base = re.sub(r'\[\d+\]$', '', net)
            if net in port_bits or base in port_bits:
                result.add('port ' + group_of(base, renames))
            for j in loads.get(net, []):
                if j in seq:
                    result.add(group_of(insts[j][1], renames))
                elif j not in stack:
                    result |= ends(j, stack)
        stack.discard(i)
        memo[i] = frozenset(result)
        return memo[i]

    sys.setrecursionlimit(100000)
    count = defaultdict(float)
    area = defaultdict(float)
    regs = defaultdict(int)
    reg_area = defaultdict(float)
    for i, (master, name, pins) in enumerate(insts):
        a = areas.get(master, 0.0)
        if i in seq:
            g = 'storage: ' + group_of(name, renames)
            regs[g] += 1
            reg_area[g] += a
            continue
        e = ends(i, set()) or {'(no endpoint)'}
        for g in e:
            count['logic to ' + g] += 1.0 / len(e)
            area['logic to ' + g] += a / len(e)
    rows = [(reg_area[g], regs[g], g) for g in regs] + [(area[g], count[g], g) for g in count]
    rows.sort(reverse=True)
    total_c = sum(r[1] for r in rows)
    total_a = sum(r[0] for r in rows)
    print(f"{'cells':>9} {'area_um2':>11}  group")
    for a, c, g in rows:
        print(f"{c:9.0f} {a:11.1f}  {g}")
    print(f"{total_c:9.0f} {total_a:11.1f}  total")


if __name__ == '__main__':
    main()
