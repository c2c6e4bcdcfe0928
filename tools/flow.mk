# ============================================================================
# flow.mk  Layout tool for the OpenROAD flow scripts
# ============================================================================

# laypnr takes the OpenROAD command line and Tcl, so the stock flow and the
# scripts in flow/ run on it unchanged. Its databases are its own: pass
# layouts to openroad (pictures) as DEF.
export OPENROAD_EXE ?= /usr/local/bin/laypnr
