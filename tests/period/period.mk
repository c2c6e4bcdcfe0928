# ===========================================================================
# period.mk  The block's bench at a second core clock period
# ===========================================================================

# The sign-off's bench check passes the core period of the design file to
# every run as +period_ns. make bench runs it at 7.5 ns (design.json); these
# targets run it at 6.25 ns from a generated design file and configuration
# (period_design.py, written under build/period), and on a copy of the RTL
# that cannot keep up, at both periods.

PERIOD_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PERIOD_WORK   ?= build/period
PERIOD_OUT    ?= build/signoff
PERIOD_SECOND ?= 6.25
PERIOD_SCRIPT := $(PERIOD_DIR)/period_design.py
# The copies that each target builds; either is changed only to see the
# target itself fail (PERIOD_GOOD=--slow, PERIOD_SLOW= ).
PERIOD_GOOD   ?=
PERIOD_SLOW   ?= --slow

.PHONY: bench-period bench-period-bad

# $(1) name, $(2) period in ns, $(3) further options of period_design.py
period_design = python3 $(PERIOD_SCRIPT) --period $(2) --out $(PERIOD_WORK)/$(1) $(3)
period_run    = $(SIGNOFF) run $(PERIOD_WORK)/$(1)/portofino.toml --only design,bench --out $(PERIOD_OUT)/period_$(1) \
                > $(PERIOD_WORK)/$(1).log 2>&1

# Every run of the bench passes at the second period (exit 0, bench passed).
bench-period:
	mkdir -p $(PERIOD_WORK)
	$(call period_design,clk_6p25,$(PERIOD_SECOND),$(PERIOD_GOOD))
	$(call period_run,clk_6p25); status=$$?; cat $(PERIOD_WORK)/clk_6p25.log | grep -v '^        pass'; \
	  test $$status -eq 0
	grep -q '^PASS  bench ' $(PERIOD_WORK)/clk_6p25.log
	grep -h '^arrival ' $(PERIOD_OUT)/period_clk_6p25/bench/run.test=workload.log

# With its second lane never issued the block falls behind at either
# period: the workload must fail (exit 1) on its rate and on its losses.
bench-period-bad:
	mkdir -p $(PERIOD_WORK)
	for case in slow_7p5:7.5 slow_6p25:$(PERIOD_SECOND); do \
	  name=$${case%%:*}; period=$${case#*:}; \
	  $(call period_design,$$name,$$period,$(PERIOD_SLOW) --runs workload) || exit 2; \
	  $(call period_run,$$name); status=$$?; \
	  echo "$$name: sign-off exit $$status, 1 expected"; test $$status -eq 1 || exit 1; \
	  log=$(PERIOD_OUT)/period_$$name/bench/run.test=workload,max_errors=100000.log; \
	  grep -h '^FIGURE lookups_per_cycle \|^arrival ' $$log || exit 1; \
	  grep -h 'sustained rate .* lookups per cycle is below .* of the arrival rate' $$log || exit 1; \
	  grep -h 'clusters or stubs dropped in the workload' $$log || exit 1; \
	done
