# ===========================================================================
# sim.mk  Simulator of the scan shift, reset and STATUS checks
# ===========================================================================

# {files} is the option file that flow/scan_shift writes, {top} the
# testbench. poppy compiles and runs in one call and exits 1 on $fatal.
SCAN_SIMULATOR ?= poppy sim -f {files} --top {top} --threads 4

# Command of the four-state reset check (tests/reset/reset.mk), with the
# same placeholders. No -initreg is given, so every flop and memory word
# starts unknown. -nospecify drops the kit's timing checks, which a netlist
# without delays would fail.
RESET_SIMULATOR ?= poppy sim -f {files} --top {top} --threads 4 --build-threads 4 -nospecify

# Command of the STATUS check (tests/status/status.mk). It runs as the
# reset check does, in four states from unknown flops and without timing
# checks.
STATUS_SIMULATOR ?= poppy sim -f {files} --top {top} --threads 4 --build-threads 4 -nospecify
