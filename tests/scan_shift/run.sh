#!/bin/sh
# usage: tests/scan_shift/run.sh NETLIST SCANDEF BUILD_FOLDER [BREAK_CHAIN]
set -e

reported=""
trap 'status=$?; if [ $status -ne 0 ] && [ -z "$reported" ]; then echo "SCAN SHIFT FAIL"; fi' EXIT

fail() {
  echo "$*" >&2
  reported=yes
  echo "SCAN SHIFT FAIL"
  exit 1
}

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  fail "usage: $0 NETLIST SCANDEF BUILD_FOLDER [BREAK_CHAIN]"
fi
netlist=$1
scandef=$2
build=$3
break_chain=$4

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
chains=12

for tool in iverilog vvp timeout awk sed sort comm; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -r "$netlist" ] || fail "missing netlist: $netlist"
[ -r "$scandef" ] || fail "missing scan DEF: $scandef"
case $break_chain in
  "") ;;
  *[!0-9]*) fail "BREAK_CHAIN must be a chain number, not '$break_chain'" ;;
  *) [ "$break_chain" -lt $chains ] || fail "no chain $break_chain" ;;
esac
mkdir -p "$build"
build=$(cd "$build" && pwd)

# chain lengths and members from the scan DEF
rm -f "$build/chain_lengths.hex" "$build/chain_members.txt"
awk -v chains=$chains -v lengths="$build/chain_lengths.hex" -v members="$build/chain_members.txt" '
  function bad(message) { print "scan DEF line " NR ": " message > "/dev/stderr"; failed = 1; exit 1 }
  /^SCANCHAINS / { declared = $2; inside = 1; next }
  /^END SCANCHAINS/ { inside = 0; next }
  !inside { next }
  /^- / {
    if (listing) bad("segment without STOP")
    if ($2 !~ /^chain_[0-9]+_[A-Za-z0-9_]+$/) bad("segment name " $2)
    split($2, part, "_")
    chain = part[2] + 0
    if (chain >= chains) bad("chain " chain " beyond " chains - 1)
    segments++
    next
  }
  /^ *\+ START PIN / { if ($4 != "scan_in[" chain "]") bad("chain " chain " starts at " $4); starts[chain]++; next }
  /^ *\+ STOP PIN / { if ($4 != "scan_out[" chain "]") bad("chain " chain " stops at " $4); stops[chain]++; listing = 0; next }
  /^ *\+ FLOATING *$/ { listing = 1; next }
  /^ *\+ STOP / { listing = 0; next }
  /^ *\+ (PARTITION|START) / { next }
  /^ *\+ / { bad("unexpected " $0) }
  listing && NF == 0 { next }
  listing && $0 ~ /^ *[^ +(;-][^ ]* \( IN SI \) \( OUT QN \)$/ {
    print chain, count[chain] + 0, $1 > members
    count[chain]++
    next
  }
  { bad("unreadable " $0) }
  END {
    if (failed) exit 1
    if (declared == "" || declared != segments) { print "scan DEF declares " declared " segments and lists " segments > "/dev/stderr"; exit 1 }
    for (chain = 0; chain < chains; chain++) {
      if (count[chain] == 0 || starts[chain] != 1 || stops[chain] != 1) {
        print "chain " chain " has no readable length" > "/dev/stderr"
        exit 1
      }
      printf "%x\n", count[chain] > lengths
    }
  }
' "$scandef" || fail "scan DEF not readable as $chains chains: $scandef"

# cell models
# The kit ships typical RVT models only, so the R cells use them as they are and the L
# and SL cells renamed copies, with fill and tap cells from the flow's empty.v. Icarus
# prints a "sorry" for the edge-sensitive ifnone paths of DFFASRHQNx1, which the
# netlist does not use.
models=""
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    kit_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    [ -n "$kit_file" ] || fail "no kit model file for $group in $kit"
    sed "s/_ASAP7_75t_R\([ (;]\)/_ASAP7_75t_$vt\1/g" "$kit_file" > "$build/${group}_$vt.v"
    models="$models $build/${group}_$vt.v"
  done
  [ -r "$kit/empty.v" ] || fail "no model file for the physical cells in $kit"
  sed "s/_ASAP7_75t_R\([ (;]\)/_ASAP7_75t_$vt\1/g" "$kit/empty.v" > "$build/physical_$vt.v"
  models="$models $build/physical_$vt.v"
done
models="$models $root/tb/models/fakeram_256x128.v $root/tb/models/fakeram_256x64.v"

# every cell of the netlist needs a model
awk '/^ [A-Za-z_]/ && $1 !~ /^(input|output|inout|wire|assign|reg|supply0|supply1)$/ { print $1 }' "$netlist" \
  | sort -u > "$build/netlist_cells.txt"
[ -s "$build/netlist_cells.txt" ] || fail "no cells found in $netlist"
sed -n 's/^ *module \([A-Za-z0-9_]*\).*/\1/p' $models | sort -u > "$build/model_cells.txt"
comm -23 "$build/netlist_cells.txt" "$build/model_cells.txt" > "$build/missing_cells.txt"
if [ -s "$build/missing_cells.txt" ]; then
  fail "no model for: $(tr '\n' ' ' < "$build/missing_cells.txt")"
fi

# synchronizer first stages
# Shift mode has no hold check into them, which is safe only while no chain reads one.
# Their outputs are forced unknown for the whole shift, so any chain that does read
# one shows unknown bits at scan_out.
awk '/^ [A-Za-z]/ && $2 ~ /first_stage/ { name = $2; inside = 1 }
  inside && match($0, /\.QN\([^)]*\)/) { print name, substr($0, RSTART + 4, RLENGTH - 5); inside = 0 }
  inside && /\);[ \t]*$/ { inside = 0 }' "$netlist" > "$build/first_stages.txt"
[ -s "$build/first_stages.txt" ] || fail "no synchronizer first stage with a QN output in $netlist"
awk '{ print "force dut." $1 " .QN = 1'"'"'bx;" }' "$build/first_stages.txt" > "$build/first_stages.vh"
echo "$(wc -l < "$build/first_stages.txt") synchronizer first stages forced unknown"

# broken chain, middle flop's SI taken from a synchronizer first stage
design=$netlist
if [ -n "$break_chain" ]; then
  length=$(awk -v chain="$break_chain" '$1 == chain { count++ } END { print count + 0 }' "$build/chain_members.txt")
  middle=$((length / 2))
  cut_flop=$(awk -v chain="$break_chain" -v position="$middle" '$1 == chain && $2 == position { print $3 }' \
    "$build/chain_members.txt" | sed 's/\\//g')
  [ -n "$cut_flop" ] || fail "no flop $middle in chain $break_chain"
  design=$build/netlist_broken.v
  stage_net=$(head -n 1 "$build/first_stages.txt" | cut -d ' ' -f 2-)
  STAGE_NET=$stage_net awk -v flop="$cut_flop" '
    $2 == flop || $2 == "\\" flop { inside = 1 }
    inside && match($0, /\.SI\([^)]*\)/) {
      $0 = substr($0, 1, RSTART - 1) ".SI(" ENVIRON["STAGE_NET"] ")" substr($0, RSTART + RLENGTH)
      cut++
    }
    { print }
    inside && /\);[ \t]*$/ { inside = 0 }
    END { if (cut != 1) exit 1 }
  ' "$netlist" > "$design" || fail "SI of $cut_flop not found in $netlist"
  echo "chain $break_chain cut at flop $middle of $length: $cut_flop reads $stage_net"
fi

# compile and shift
timeout 600 iverilog -g2012 -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
  "$here/scan_shift_tb.sv" "$design" $models || fail "compile failed"

status=0
timeout 1200 vvp -n "$build/scan_shift.vvp" +lengths="$build/chain_lengths.hex" \
  > "$build/scan_shift.log" 2>&1 || status=$?
grep -v '\$finish called' "$build/scan_shift.log" || true
[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation ended with status $status"

verdict=$(grep -v '\$finish called' "$build/scan_shift.log" | tail -n 1)
if [ "$verdict" = "SCAN SHIFT PASS" ]; then
  exit 0
fi
[ "$verdict" = "SCAN SHIFT FAIL" ] || echo "SCAN SHIFT FAIL"
reported=yes
exit 1
