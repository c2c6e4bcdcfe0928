#!/bin/bash
# tools/stage_timing.sh WORK_HOME DB... : setup (slow) and hold (slow, fast)
# slack of each saved step, in both modes, through tools/stage_timing.tcl.
cd "$(dirname "$0")/.."
work=$(readlink -f "$1"); shift
res=$work/results/ihp-sg13g2/portofino/base
for db in "$@"; do
  for cm in slow:func fast:func slow:shift fast:shift; do
    make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$work -o $res/1_2_yosys.v -o $res/1_2_yosys.sdc run RUN_SCRIPT=$PWD/tools/stage_timing.tcl \
      RUN_LOG_NAME_STEM=timing_${db}_${cm/:/_} STAGE_DB=$res/$db.odb STAGE_CORNER=${cm%:*} STAGE_MODE=${cm#*:} \
      > /dev/null 2>&1
    grep -h -E '^(stage|worst slack)' $work/logs/ihp-sg13g2/portofino/base/timing_${db}_${cm/:/_}.log | tr '\n' ' '; echo
  done
done
