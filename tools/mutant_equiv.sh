#!/bin/bash
# ===========================================================================
# mutant_equiv.sh  Prove a mutated RTL copy equal to the RTL
# ===========================================================================

set -u

top=$1
work=$2
golden_files=$3
mutant_files=$4
threads=${MUTANT_THREADS:-3}
budget=${MUTANT_BUDGET:-600}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
std_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
tech_lef=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef
template=$(readlink -f "$(dirname "$0")")/eqcheck/mutant.yaml.in

rm -rf "$work/equiv" "$work/syn"
mkdir -p "$work/equiv" "$work/syn"

# ---------------------------------------------------------------------------
# References and the mutant's netlist
# ---------------------------------------------------------------------------

gatesyn ref --top "$top" --lib "$std_lib" --ignore-assertions --findings "$work/equiv/golden.findings" \
  -o "$work/equiv/golden.v" $golden_files > "$work/syn/golden_ref.log" 2>&1 || exit 2
gatesyn ref --top "$top" --lib "$std_lib" --ignore-assertions --findings "$work/equiv/mutant.findings" \
  -o "$work/equiv/mutant_ref.v" $mutant_files > "$work/syn/mutant_ref.log" 2>&1 || exit 2
gatesyn --top "$top" --lib "$std_lib" --lef "$tech_lef" --threads "$threads" --same-polarity \
  --stages "$work/syn/stages" -o "$work/equiv/mutant.v" $mutant_files > "$work/syn/synth.log" 2>&1 || exit 2

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs one level down.
run_job() {
  sed -e "s#@GOLDEN@#$2#" -e "s#@TOP@#$top#" -e "s#@LIBERTY@#'$std_lib'#" \
      -e "s#@BUDGET@#$budget#" -e "s#@THREADS@#$threads#" -e "s#@NAME@#$1#" \
      "$template" > "$work/equiv/$1.yaml"
  (cd "$(readlink -f "$work")" && eqcheck --config "equiv/$1.yaml" > "equiv/$1.out" 2>&1)
  status=$?
  grep -h "Verdict" "$work/equiv/$1.out" | sed "s/^/$1: /"
  return $status
}

# The netlist must first match its own RTL, so that a difference found
# next lies in the mutation and not in synthesis.
run_job synthesis mutant_ref.v || exit 2

run_job mutant golden.v
case $? in
  0) exit 0 ;;
  1) exit 1 ;;
  *) exit 2 ;;
esac
