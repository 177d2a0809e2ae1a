#!/bin/sh
# usage: tests/clock_gates/run.sh [build folder] [source root]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${2:-$here/../..}" && pwd)
build=${1:-$root/build/clock_gates}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# sources: the design, the project's RAM models and the gate cell model
design=$(python3 -c "
import json
design = json.load(open('design.json'))
print(' '.join(design['files'] + ['tb/models/%s.v' % macro for macro in design['macros']]))
print(design['clocks'][0]['period_ns'])
")
files=$(echo "$design" | sed -n 1p)
period=$(echo "$design" | sed -n 2p)
files="$files $here/../four_state/ICGx1_ASAP7_75t_L.v tb/ssbs_clock_gate_tb.sv"
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "CLOCK GATES FAIL"
    exit 1
  fi
done

# build
rm -f "$build/obj/Vssbs_clock_gate_tb"
status=0
timeout 900 verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ssbs_clock_gate_tb \
  -Mdir "$build/obj" $files > "$build/build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/Vssbs_clock_gate_tb" ]; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "build failed, exit $status, see $build/build.log"
  echo "CLOCK GATES FAIL"
  exit 1
fi

# run
# Verilator notes the $finish on a line of its own, which is no part of the verdict.
status=0
timeout 120 "$build/obj/Vssbs_clock_gate_tb" +test=idle +period_ns="$period" +verilator+quiet \
  > "$build/run.log" 2>&1 || status=$?
grep -v '^- [^ ]*: Verilog \$finish$' "$build/run.log" > "$build/clock_gates.log" || true
cat "$build/clock_gates.log"
if [ $status -ne 0 ]; then
  echo "run ended with exit $status"
  echo "CLOCK GATES FAIL"
  exit 1
fi
if [ "$(tail -1 "$build/clock_gates.log")" != "BENCH PASS" ] \
   || grep -Eq '^(BENCH FAIL|ERROR|%Error)' "$build/clock_gates.log"; then
  echo "CLOCK GATES FAIL"
  exit 1
fi
echo "CLOCK GATES PASS"
