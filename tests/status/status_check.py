#!/usr/bin/env python3
# ============================================================================
# status_check.py  Run the STATUS and TRUNC check on RTL or netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "status_tb.sv")
TOP = "status_tb"
PASSED = "status check: end of run, passed"
CHECKS = ("after_reset", "first_truncation", "bunch_reset", "clear", "second_truncation", "core_reset")
VERDICT = re.compile(r"^status check: (\w+): (passed|FAILED)")

# Kit models, below libs.ref
MODELS = (
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
)


def fail(message):
    print(f"status_check: FAILED, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check STATUS and TRUNC of portofino through its ports.")
    parser.add_argument("--design", required=True, nargs="+",
                        help="gate-level netlist of portofino, or its RTL sources with the package first")
    parser.add_argument("--kit", required=True, help="libs.ref folder of the IHP SG13G2 kit")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} for the file list and {top} for the testbench")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the run counts as failed")
    arguments = parser.parse_args()

    if not arguments.simulator.strip():
        fail("no simulator command")
    sources = [os.path.join(arguments.kit, model) for model in MODELS]
    sources += arguments.design + [TESTBENCH]
    for path in sources:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    os.makedirs(arguments.work, exist_ok=True)
    log = os.path.join(arguments.work, "sim.log")
    if os.path.exists(log):
        os.remove(log)

    # FUNCTIONAL selects the memory model without timing checks
    files = os.path.abspath(os.path.join(arguments.work, "files.f"))
    with open(files, "w") as output:
        output.write("+define+FUNCTIONAL\n")
        for path in sources:
            output.write(os.path.abspath(path) + "\n")

    # Run
    command = shlex.split(arguments.simulator.format(files=files, top=TOP))
    print(f"status_check: {' '.join(arguments.design)}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=arguments.work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = None
    except OSError as error:
        fail(f"the simulator did not start ({error})")
    seconds = time.monotonic() - start

    with open(log, "w") as output:
        output.write(text)
    print(text, end="", flush=True)
    print(f"status_check: simulation took {seconds:.1f} s", flush=True)

    # Verdicts, one per check
    verdicts = {}
    for line in text.splitlines():
        match = VERDICT.match(line)
        if match:
            verdicts.setdefault(match.group(1), []).append(match.group(2))
    for name in CHECKS:
        found = verdicts.get(name, [])
        outcome = found[0] if len(found) == 1 else "no verdict" if not found else "verdict twice"
        print(f"status_check: {name:<18} {outcome}", flush=True)
    unexpected = sorted(set(verdicts) - set(CHECKS))
    if unexpected:
        fail(f"verdict of an unknown check: {', '.join(unexpected)}")

    if status is None:
        fail(f"no end of run within {arguments.timeout} s")
    if status != 0:
        fail(f"the simulation exited with {status}")
    if PASSED not in text.splitlines():
        fail("the simulation ended without its closing line")
    for name in CHECKS:
        if verdicts.get(name) != ["passed"]:
            fail(f"check {name} did not pass")
    print("status_check: passed", flush=True)


if __name__ == "__main__":
    main()
