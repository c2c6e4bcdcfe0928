#!/bin/bash
# ============================================================================
# trial.sh  One layout trial through placement in its own WORK_HOME
# ============================================================================
# tools/trial.sh NAME [STAGE] [VAR=VALUE ...]
# Runs the flow of flow/config.mk from build/syn/portofino.v into
# build/trials/NAME (STAGE: place, the default, cts, grt or final), with
# the given settings on top of config.mk, then the placed timing report
# and the cell area by group (tools/area_groups.tcl) of each stage reached.
set -u
cd "$(dirname "$0")/.."
name=$1; shift
stage=place
case "${1:-}" in place|cts|grt|final) stage=$1; shift;; esac
work=$PWD/build/trials/$name
res=$work/results/ihp-sg13g2/portofino/base
mkdir -p "$work"
F=(make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile
   DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$work NUM_CORES=${NUM_CORES:-4} "$@")
keep=(-o $res/1_2_yosys.v -o $res/1_2_yosys.sdc)
echo "$*" > "$work/settings.txt"
{
  "${F[@]}" synth &&
  "${F[@]}" "${keep[@]}" place &&
  "${F[@]}" "${keep[@]}" 2_floorplan.odb.def 3_place.odb.def &&
  "${F[@]}" "${keep[@]}" run RUN_SCRIPT=$PWD/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing
} > "$work/flow.log" 2>&1 || { tail -30 "$work/flow.log"; exit 1; }
cp $work/logs/ihp-sg13g2/portofino/base/3_placed_timing.log $work/placed_timing.log
keep+=(-o $res/3_place.odb -o $res/3_place.sdc)
case $stage in
  cts)   "${F[@]}" "${keep[@]}" cts >> "$work/flow.log" 2>&1 || exit 1 ;;
  grt)   "${F[@]}" "${keep[@]}" grt >> "$work/flow.log" 2>&1 || exit 1 ;;
  final) "${F[@]}" "${keep[@]}" finish >> "$work/flow.log" 2>&1 || exit 1 ;;
esac
for db in 3_place 4_cts 5_1_grt 6_final; do
  [ -f $res/$db.odb ] || continue
  echo "== $db" 
  AREA_DB=$res/$db.odb laypnr -exit tools/area_groups.tcl 2>&1 | grep -v -E '^read|generated-by|INFO'
done > "$work/area.txt"
grep -E '^(cells|worst slack|tns)' "$work/placed_timing.log"
cat "$work/area.txt"
