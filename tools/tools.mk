# ===========================================================================
# tools.mk  Synthesis and equivalence targets
# ===========================================================================

LANES        ?= 2
SYN_DIR      ?= build/syn
SYN_THREADS  ?= 8
SYN_SDC      ?= constraints/portofino.sdc
PDK_ROOT     ?= /opt/pdk

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/portofino_pkg.sv $(filter-out rtl/portofino_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equiv

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYN_DIR)/portofino.v

# The stamp changes only with the content of the sources or with LANES.
$(SYN_DIR)/portofino.v: build/stamp/synth.sha
	mkdir -p $(SYN_DIR)
	rm -rf $(SYN_DIR)/stages
	gatesyn tools/synth.tcl $(SYN_DIR) $(LANES) $(SYN_THREADS) $(SYN_SDC) $(RTL_FILES) \
	  > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; false; }
	grep -E "FLOW-04[012]" $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/summary.txt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# EQUIV_NETLIST may name a later netlist of the flow. With EQUIV_STITCHED=1
# the scan outputs are taken off both sides, since the RTL ties them low.
EQUIV_NETLIST  ?= $(SYN_DIR)/portofino.v
EQUIV_STITCHED ?= 0
EQUIV_BUDGET   ?= 3600
EQUIV_DIR      := $(SYN_DIR)/equiv

# Before stitching, the scan flops' SCD pins are open. With scan_en held at 0
# they carry no function, so EQUIV_OPEN_SCAN=1 ties them low in the copy
# that is compared.
EQUIV_OPEN_SCAN ?= 0
ifeq ($(EQUIV_OPEN_SCAN),1)
EQUIV_EDIT += -e '/^[[:space:]]*sg13g2_sdf/,/);/ s/^\([[:space:]]*\)\.SCE(/\1.SCD(1'"'"'b0),\n\1.SCE(/'
endif

ifeq ($(EQUIV_STITCHED),1)
EQUIV_REMOVE := --remove-port scan_out
EQUIV_EDIT   += -e '1,/);/ s/[[:space:]]*scan_out,//' -e 's/^\([[:space:]]*\)output \(.*\)scan_out;/\1wire \2scan_out;/'
endif

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	gatesyn ref --top portofino --lib $(STD_LIB) --lib $(SRAM_LIB) -G LANES=$(LANES) \
	  --ignore-assertions $(EQUIV_REMOVE) --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/reference.v $(RTL_FILES)
	sed $(EQUIV_EDIT) -e '' $(EQUIV_NETLIST) > $(EQUIV_DIR)/portofino.v
	sed -e "s#@LIBERTY@#'$(STD_LIB)', '$(SRAM_LIB)'#" \
	    -e "s#@HINTS@#'stages'#" \
	    -e "s#@BUDGET@#$(EQUIV_BUDGET)#" \
	    -e "s#@THREADS@#$(SYN_THREADS)#" \
	    tools/eqcheck/portofino.yaml.in > $(EQUIV_DIR)/portofino.yaml
	cd "$$(readlink -f $(SYN_DIR))" && eqcheck --config equiv/portofino.yaml

# ---------------------------------------------------------------------------
# Units alone, for the area record
# ---------------------------------------------------------------------------

# Each unit is synthesized alone at the slow corner with the block's cell
# list and register policy. UNITS pairs a module with its LANES value, or -
# for a module without the parameter.
UNITS       ?= framer:$(LANES) pixel_writer:- strip_window:$(LANES) align_xbar:$(LANES) \
               match_lane:- cluster_fifo:- config_link:- bunch_input:- bank:- core_control:-
UNITS_DIR   ?= build/units
UNIT_TOOL   := gatesyn tools/unit_synth.tcl
LIBERTY_STD := $(STD_LIB)

.PHONY: units

units:
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	for unit in $(UNITS); do \
	  name=$${unit%%:*}; lanes=$${unit##*:}; \
	  $(UNIT_TOOL) $(UNITS_DIR)/$$name $$name $$lanes $(SYN_THREADS) $(RTL_FILES) \
	    > $(UNITS_DIR)/$$name.log 2>&1 || { tail -20 $(UNITS_DIR)/$$name.log; exit 1; }; \
	done
	{ head -1 $(UNITS_DIR)/framer/summary.txt; \
	  for unit in $(UNITS); do tail -1 $(UNITS_DIR)/$${unit%%:*}/summary.txt; done; } \
	  > $(UNITS_DIR)/summary.txt
	python3 flow/cone_area.py $(UNITS_DIR)/framer/framer.v $(LIBERTY_STD) \
	  'place rows=row_stub' 'place clock gates=u_gate' 'port and skid=^(stub_data|skid_|out_)' \
	  'pick stage=^pick_' 'send mask=^send_mask' > $(UNITS_DIR)/framer_cones.txt
	python3 flow/cone_area.py $(UNITS_DIR)/pixel_writer/pixel_writer.v $(LIBERTY_STD) \
	  'port A registers=^(wr_|write_last|closed_seq)' 'written-word lists=^list_' \
	  'decode stage=^decode_' 'write stage=^sched_' > $(UNITS_DIR)/pixel_writer_cones.txt
	cat $(UNITS_DIR)/summary.txt
