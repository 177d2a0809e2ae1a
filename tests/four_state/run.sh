#!/bin/sh
# usage: tests/four_state/run.sh [build folder] [source root]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${2:-$here/../..}" && pwd)
build=${1:-$root/build/four_state}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# iverilog does not parse every form of the RTL, so slang reads it and yosys
# writes one flat netlist with the macros and clock gate cells left as instances
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
yosys -q -l "$build/yosys.log" -p "
  read_verilog -lib tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  read_verilog -lib $here/ICGx1_ASAP7_75t_L.v
  read_slang --libdir rtl $files --top ssbs
  hierarchy -top ssbs
  proc
  bwmuxmap
  bmuxmap
  demuxmap
  flatten
  opt_clean
  write_verilog -noattr $build/ssbs_flat.v
"

# the kit's RAM models without their specify blocks, which iverilog rejects
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$flow_home/platforms/asap7/verilog/$ram.v" > "$build/$ram.v"
done

iverilog -g2012 -o "$build/four_state.vvp" \
  "$here/four_state_tb.v" "$build/ssbs_flat.v" "$here/ICGx1_ASAP7_75t_L.v" \
  "$build/fakeram_256x128.v" "$build/fakeram_256x64.v"
vvp -n "$build/four_state.vvp" | grep -v -e "^warning: ce_in" -e "\$finish called" | tee "$build/four_state.log"
tail -1 "$build/four_state.log" | grep -qx "FOUR STATE PASS"
