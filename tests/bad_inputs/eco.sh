#!/bin/sh
# usage: tests/bad_inputs/eco.sh [build folder], with the ECO's run in build/ssbs_eco

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/eco_bad_inputs}
base=${BASE_RUN:-$root/build/ssbs}
eco=${ECO_RUN:-$root/build/ssbs_eco}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"
missed=0

catch() {
  echo "FAILS AS EXPECTED $1: $2"
}

miss() {
  echo "DID NOT FAIL $1: $2"
  missed=$((missed + 1))
}

# ECO's DEF with the first wire of an untouched net moved by one M2 pitch
case=eco_def_untouched
if ! "$python" "$root/scripts/def_nets.py" compare "$base/recover.def" "$eco/irq.def" "$eco/irq_rerouted.txt" \
     > "$build/$case.reference.log" 2>&1; then
  miss $case "the unedited DEF fails too, see $build/$case.reference.log"
else
  victim=$("$python" "$here/break_def.py" "$eco/irq.def" "$eco/irq_rerouted.txt" "$build/$case.def")
  if [ -z "$victim" ]; then
    miss $case "no untouched routed net to move"
  elif "$python" "$root/scripts/def_nets.py" compare "$base/recover.def" "$build/$case.def" "$eco/irq_rerouted.txt" \
       > "$build/$case.log" 2>&1; then
    miss $case "the comparison passed with $victim moved"
  elif grep -qF "wires differ $victim  (not touched by the ECO)" "$build/$case.log"; then
    catch $case "$(tail -1 "$build/$case.log") ($victim)"
  else
    miss $case "the comparison failed, but not on $victim"
  fi
fi

# scan DEF whose chain 1 gives 40 flops to chain 0
case=eco_chain_balance
"$python" "$here/break_def.py" --chains "$base/ssbs.scandef" "$build/$case.base.scandef"
if "$python" "$root/scripts/def_nets.py" scandef "$build/$case.base.scandef" "$eco/irq_stitches.txt" \
     "$build/$case.scandef" > "$build/$case.log" 2>&1; then
  miss $case "40 flops moved from chain 1 to chain 0 passed"
else
  catch $case "$(tail -1 "$build/$case.log")"
fi

# guard check of the new cells with a guard above their slack in func mode
case=eco_guard
mkdir -p "$build/$case/reports"
if ! grep -q "under the 16.0 ps guard 0$" "$eco/reports/irq_check_func.rpt" 2>/dev/null; then
  miss $case "no passing func guard check of the ECO in $eco/reports"
else
  for file in irq.odb irq.spef irq_added.txt; do
    ln -sf "$eco/$file" "$build/$case/$file"
  done
  if ECO_GUARD=2000 MODE=func RUN_DIR=$build/$case DESIGN_NAME=ssbs NUM_CORES=4 \
       PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 FLOW_SDC=$root/constraints/ssbs_flow.sdc \
       ${OPENROAD:-openroad} -threads 4 -no_init -exit "$root/flow/irq_eco_check.tcl" > "$build/$case/check.log" 2>&1; then
    miss $case "a guard of 2000 ps passed"
  else
    catch $case "$(grep '^mode func' "$build/$case/check.log" | head -1)"
  fi
fi

if [ $missed -eq 0 ]; then
  echo "ECO BAD INPUTS PASS"
else
  echo "ECO BAD INPUTS FAIL: $missed cases did not fail"
  exit 1
fi
