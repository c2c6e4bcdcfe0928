# ============================================================================
# masks.mk  Base layers and placements of a patched GDS
# ============================================================================

# The release GDS is the base revision's final layout, from which the ECO
# starts, and the patched GDS is the ECO variant's. Either can be given.
MASKS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MASKS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASKS_RELEASE ?= build/flow/results/ihp-sg13g2/portofino/base/6_final.gds
MASKS_PATCHED ?= build/flow/results/ihp-sg13g2/portofino/eco/6_final.gds
MASKS_WORK    ?= build/masks

MASKS_COMPARE  = $(MASKS_PYTHON) $(MASKS_DIR)/compare_masks.py --release $(MASKS_RELEASE)
MASKS_BREAK    = $(MASKS_PYTHON) $(MASKS_DIR)/break_gds.py $(MASKS_RELEASE)

.PHONY: masks-check masks-check-bad

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The inputs are not prerequisites, so that a missing GDS fails the check
# (exit 2) instead of starting a layout run.
masks-check:
	mkdir -p $(MASKS_WORK)
	$(MASKS_COMPARE) --patched $(MASKS_PATCHED) --report $(MASKS_WORK)/masks.rst

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Three copies must fail with exit 1 and name what changed: an Activ shape
# moved inside a standard cell, a GatPoly box added in the top cell and a
# placed instance moved by one site. A fourth copy with a Metal2 box and a
# Via1 instance added must pass, as a metal-only change.
masks-check-bad:
	mkdir -p $(MASKS_WORK)/bad

	$(MASKS_BREAK) $(MASKS_WORK)/bad/shape.gds --change shape --layer 1/0
	status=0; $(MASKS_COMPARE) --patched $(MASKS_WORK)/bad/shape.gds > $(MASKS_WORK)/bad/shape.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -E "base layer Activ.drawing \(1/0\) differs" $(MASKS_WORK)/bad/shape.log

	$(MASKS_BREAK) $(MASKS_WORK)/bad/box.gds --change box --layer 5/0
	status=0; $(MASKS_COMPARE) --patched $(MASKS_WORK)/bad/box.gds > $(MASKS_WORK)/bad/box.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -E "base layer GatPoly.drawing \(5/0\) differs" $(MASKS_WORK)/bad/box.log

	$(MASKS_BREAK) $(MASKS_WORK)/bad/instance.gds --change instance
	status=0; $(MASKS_COMPARE) --patched $(MASKS_WORK)/bad/instance.gds > $(MASKS_WORK)/bad/instance.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -E "placed instances only in the patched: 1$$" $(MASKS_WORK)/bad/instance.log

	$(MASKS_BREAK) $(MASKS_WORK)/bad/wire.gds --change wire --layer 10/0
	$(MASKS_COMPARE) --patched $(MASKS_WORK)/bad/wire.gds > $(MASKS_WORK)/bad/wire.log 2>&1
	grep -E "^10/0 +Metal2.drawing +metal +0 +[1-9][0-9]* +differs" $(MASKS_WORK)/bad/wire.log
	rm -f $(MASKS_WORK)/bad/*.gds
