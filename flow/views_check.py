#!/usr/bin/env python3
# ============================================================================
# views_check.py  Hand-off views present, complete and named
# ============================================================================

import argparse
import os
import re
import struct
import sys

CORNERS = {
    "slow": (1.08, 125.0),
    "typ":  (1.20, 25.0),
    "fast": (1.32, -40.0),
}

# Capacitance of the slow and fast parasitics against the nominal SPEF
CAP_SCALE = {
    "slow": 1.12,
    "fast": 0.88,
}

MODES = {
    "portofino.sdc":       (0, {"clk": 7.5,  "bx_clk": 24.95}),
    "portofino_shift.sdc": (1, {"clk": 40.0, "bx_clk": 40.0}),
}

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER  = "TopMetal1"

failures = []


def fail(view, text):
    failures.append(f"{view}: {text}")


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_ports(path, design):
    text = read_text(path)
    header = re.search(r"^module\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)^endmodule",
                       text, re.S | re.M)
    if not header:
        fail("netlist", f"no module {design}")
        return {}
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    declared = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M):
        declared.add(name)
        letter = {"input": "I", "output": "O", "inout": "B"}[direction]
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = letter
        else:
            ports[name] = letter
    missing = [name for name in names if name not in declared]
    if missing:
        fail("netlist", f"ports without a declaration: {' '.join(missing[:5])}")
    if not re.search(r"^\s*RM_IHPSG13_2P_256x32_c2_bm_bist\s", header.group(2), re.M):
        fail("netlist", "no SRAM instance")
    return ports


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def check_lef(path, design, ports):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        fail("LEF", f"no MACRO {design}")
        return
    body = macro.group(1)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        fail("LEF", "macro is not CLASS BLOCK")

    pins = {}
    for name, pin in re.findall(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", layers)

    letter = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    for name, port_direction in ports.items():
        if name not in pins:
            fail("LEF", f"no pin {name}")
        elif letter.get(pins[name][0]) != port_direction:
            fail("LEF", f"pin {name} is {pins[name][0]}, the netlist has {port_direction}")
        elif not pins[name][2] or not pins[name][2] <= SIGNAL_LAYERS:
            fail("LEF", f"pin {name} on {' '.join(sorted(pins[name][2]))}")

    supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin[1] == use for pin in supplies.values()):
            fail("LEF", f"no {use.lower()} pin")
    for name, pin in supplies.items():
        if pin[2] != {SUPPLY_LAYER}:
            fail("LEF", f"supply pin {name} on {' '.join(sorted(pin[2]))}")
    extra = set(pins) - set(ports) - set(supplies)
    if extra:
        fail("LEF", f"pins that the netlist lacks: {' '.join(sorted(extra)[:5])}")

    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    if not obstruction:
        fail("LEF", "no obstructions")
    elif "TopMetal2" in obstruction.group(1) or re.search(r"LAYER\s+TopMetal2", body):
        fail("LEF", "shapes on TopMetal2")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def check_liberty(path, view, design, corner, ports):
    text = read_text(path)
    if not re.search(r"^library\s*\(\s*\"?" + re.escape(f"{design}_{corner}") + r"\"?\s*\)", text, re.M):
        fail(view, f"library is not {design}_{corner}")
    if not re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(design) + r"\"?\s*\)", text, re.M):
        fail(view, f"no cell {design}")

    voltage, temperature = CORNERS[corner]
    found_voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    found_temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not found_voltage or abs(float(found_voltage.group(1)) - voltage) > 1e-3:
        fail(view, f"nominal voltage is not {voltage} V")
    if not found_temperature or abs(float(found_temperature.group(1)) - temperature) > 1e-3:
        fail(view, f"nominal temperature is not {temperature} C")

    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    missing = sorted(set(ports) - pins)
    if missing:
        fail(view, f"{len(missing)} ports missing, first {missing[0]}")
    clock = re.search(r"^\s*pin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)^\s*timing", text, re.S | re.M)
    if not clock or not re.search(r"clock\s*:\s*true", clock.group(1)):
        fail(view, "pin clk is no clock")
    if not re.search(r"timing_type\s*:\s*rising_edge", text):
        fail(view, "no clock-to-output arc")


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def check_spef(path, design, ports):
    found_design = None
    spef_ports = {}
    nets = 0
    total = 0.0
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                found_design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets += 1
                total += float(line.split()[2])
            elif section == "ports" and line.strip():
                fields = line.split()
                spef_ports[fields[0]] = fields[1] if len(fields) > 1 else ""
    if found_design != design:
        fail("SPEF", f"design is {found_design}, not {design}")
    if nets == 0:
        fail("SPEF", "no nets")
    for name, direction in ports.items():
        if spef_ports.get(name) != direction:
            fail("SPEF", f"port {name} missing or not {direction}")
    return total


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def check_sdc(path, view, design):
    text = read_text(path)
    case, periods = MODES[view]
    if not re.search(r"^current_design\s+" + re.escape(design) + r"\s*$", text, re.M):
        fail(view, f"no current_design {design}")
    for clock, period in periods.items():
        found = re.search(r"^create_clock\s+-name\s+" + clock + r"\s+-period\s+([\d.]+)", text, re.M)
        if not found or abs(float(found.group(1)) - period) > 1e-3:
            fail(view, f"clock {clock} is not {period} ns")
        if not re.search(r"^set_propagated_clock\s+\[get_clocks\s+\{" + clock + r"\}\]", text, re.M):
            fail(view, f"clock {clock} not propagated")
    for port in ("scan_en", "test_mode"):
        if not re.search(rf"^set_case_analysis\s+{case}\s+\[get_ports\s+\{{{port}\}}\]", text, re.M):
            fail(view, f"{port} not held at {case}")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def check_gds(path, design):
    structures = set()
    referenced = set()
    ended = False
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    if data[2:4] != b"\x00\x02":
        fail("GDS", "no HEADER record")
        return
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        if kind in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\x00").decode(errors="replace")
            (structures if kind == 0x0606 else referenced).add(name)
        elif kind == 0x0400:
            ended = True
            break
        position += length
    if not ended:
        fail("GDS", "no ENDLIB record")
    if design not in structures:
        fail("GDS", f"no cell {design}")
    tops = structures - referenced
    if tops != {design}:
        fail("GDS", f"top cells are {' '.join(sorted(tops)[:5])}")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", default="portofino")
    arguments = parser.parse_args()
    design = arguments.design

    views = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.spef",
             *[f"{design}_{corner}.spef" for corner in CAP_SCALE],
             *MODES, *[f"{design}_{corner}.lib" for corner in CORNERS]]
    present = {}
    for view in views:
        path = os.path.join(arguments.folder, view)
        if not os.path.isfile(path):
            fail(view, "missing")
        elif os.path.getsize(path) == 0:
            fail(view, "empty")
        else:
            present[view] = path

    ports = {}
    if f"{design}.v" in present:
        ports = netlist_ports(present[f"{design}.v"], design)
        if not ports:
            fail("netlist", "no ports")
    if ports and f"{design}.lef" in present:
        check_lef(present[f"{design}.lef"], design, ports)
    if ports and f"{design}.spef" in present:
        nominal = check_spef(present[f"{design}.spef"], design, ports)
        for corner, scale in CAP_SCALE.items():
            view = f"{design}_{corner}.spef"
            if view not in present:
                continue
            total = check_spef(present[view], design, ports)
            if nominal <= 0 or abs(total / nominal - scale) > 0.01:
                fail(view, f"capacitance {total:.1f} pF is not {scale} times the nominal {nominal:.1f} pF")
    for corner in CORNERS:
        view = f"{design}_{corner}.lib"
        if ports and view in present:
            check_liberty(present[view], view, design, corner, ports)
    for view in MODES:
        if view in present:
            check_sdc(present[view], view, design)
    if f"{design}.gds" in present:
        check_gds(present[f"{design}.gds"], design)

    for view in views:
        if view in present:
            print(f"{view:24s} {os.path.getsize(present[view]):>12,d} bytes")
    print(f"{len(ports)} ports in the netlist")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
