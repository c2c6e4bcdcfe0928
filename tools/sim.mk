# ===========================================================================
# sim.mk  Simulator of the scan shift test
# ===========================================================================

# {files} is the option file that flow/scan_shift writes, {top} the
# testbench. poppy compiles and runs in one call and exits 1 on $fatal.
SCAN_SIMULATOR ?= poppy sim -f {files} --top {top} --threads 4
