#!/bin/sh
# usage: [INPUT_RUN=stage folder] tests/bad_inputs/run.sh [build folder]

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/bad_inputs}
input=${INPUT_RUN:-$root/build/ssbs}
threads=${THREADS:-4}
openroad=${OPENROAD:-openroad}
mkdir -p "$build"
build=$(cd "$build" && pwd)
input=$(cd "$input" && pwd)

export DESIGN_NAME=ssbs
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export NUM_CORES=$threads
export FLOW_SDC=$root/constraints/ssbs_flow.sdc

missed=0
times=""

# verdicts
catch() {
  echo "FAILS AS EXPECTED $1: $2"
}

miss() {
  echo "DID NOT FAIL $1: $2"
  missed=$((missed + 1))
}

start_case() {
  folder=$build/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  started=$(date +%s)
}

end_case() {
  times="$times
$(printf '%-30s %5d' "$1" $(($(date +%s) - started)))"
}

# unedited inputs
# A case counts only when its item fails on the edited copy and passes here, because
# some items (placed_cells) are open on the current run.
reference_items() {
  grep -E '^FAIL ' "$build/reference_$1/check.log" 2>/dev/null | awk '{print $2}'
}

run_floorplan() {
  RUN_DIR=$folder CHECK_DB=$1 "$openroad" -threads "$threads" -no_init -exit \
    "$root/scripts/check_floorplan.tcl" > "$folder/check.log" 2>&1
}

run_targets() {
  RUN_DIR=$folder CHECK_DB=$1 CHECK_MODE=func "$openroad" -threads "$threads" -no_init -exit \
    "$root/scripts/check_targets.tcl" > "$folder/check.log" 2>&1
}

run_clocks() {
  RUN_DIR=$folder STAGE=$1 MODE=func "$openroad" -threads "$threads" -no_init -exit \
    "$root/scripts/clock_report.tcl" > "$folder/check.log" 2>&1
}

for check in floorplan:place targets:detail clocks:cts; do
  name=${check%%:*}
  stage=${check#*:}
  start_case "reference_$name"
  ln -s "$input/$stage.odb" "$folder/$stage.odb"
  case $name in
    clocks) run_clocks "$stage" ;;
    *) "run_$name" "$folder/$stage.odb" ;;
  esac
  status=$?
  verdict=$(grep -E '^(all checks passed|[0-9]+ checks failed|pass|FAIL)$' "$folder/check.log" | tail -1)
  if [ -z "$verdict" ]; then
    echo "REFERENCE $name ($stage.odb): stopped without a verdict, exit $status"
    touch "$folder/broken"
  else
    echo "REFERENCE $name ($stage.odb): $verdict$(reference_items "$name" | sed 's/^/, /' | tr -d '\n')"
  fi
  end_case "reference_$name"
done

# edited copy of a stage database, written by break.tcl
prepare() {
  BREAK_EDIT=$2 BREAK_INPUT=$input/$3.odb BREAK_OUTPUT=$folder/$3.odb \
    "$openroad" -threads "$threads" -no_init -exit "$here/break.tcl" > "$folder/prepare.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$folder/$3.odb" ] || ! grep -q "^edited $2: " "$folder/prepare.log"; then
    miss "$1" "the edit crashed, see $folder/prepare.log"
    return 1
  fi
  sed -n "s/^edited $2: /  edit: /p" "$folder/prepare.log"
}

# checks that print PASS or FAIL per item
item_case() {
  case_name=$1
  check=$2
  item=$3
  start_case "$case_name"
  if prepare "$case_name" "$4" "$5"; then
    "run_$check" "$folder/$5.odb"
    status=$?
    line=$(grep -E "^FAIL +$item " "$folder/check.log" | head -1)
    if [ -e "$build/reference_$check/broken" ]; then
      miss "$case_name" "the $check check did not finish on the unedited input"
    elif ! grep -Eq '^(all checks passed|[0-9]+ checks failed)$' "$folder/check.log"; then
      miss "$case_name" "the check stopped without a verdict, exit $status"
    elif [ -z "$line" ] || [ $status -eq 0 ]; then
      miss "$case_name" "$(grep -E "^(PASS|FAIL) +$item " "$folder/check.log" | head -1)"
    elif reference_items "$check" | grep -qx "$item"; then
      miss "$case_name" "$item fails on the unedited input too"
    else
      catch "$case_name" "$line"
      grep -E '^FAIL ' "$folder/check.log" | grep -Ev "^FAIL +$item " | while read -r other; do
        reference_items "$check" | grep -qx "$(echo "$other" | awk '{print $2}')" || echo "  also $other"
      done
    fi
  fi
  end_case "$case_name"
}

item_case floorplan_scan_cut floorplan scan_chains scan_cut place
item_case floorplan_macro_off_edge floorplan macro_flush macro_off_edge place
item_case floorplan_macro_rotated floorplan macro_orientation macro_rotated place
item_case floorplan_file_cell_outside floorplan fence_members fence_stray place
item_case targets_file_cell_outside targets file_fence fence_stray detail
item_case targets_slvt_share targets slvt_share slvt_swap detail

# clock report
# A row fails when no port register is counted or the worst one lies beyond the limit.
clock_case() {
  case_name=$1
  register=$2
  status=0
  run_clocks "$3" || status=$?
  failing=$(awk '($1 == "clk" || $1 == "pclk") && NF == 9 && $3 ~ /^[0-9]+$/ {
      worst = $8 < 0 ? -$8 : $8
      if ($7 == 0 || worst > $9) print
    }
    /^no propagated arrival for/' "$folder/check.log")
  verdict=$(grep -E '^(pass|FAIL)$' "$folder/check.log" | tail -1)
  if [ -e "$build/reference_clocks/broken" ]; then
    miss "$case_name" "the clock report did not finish on the unedited input"
  elif [ -z "$verdict" ]; then
    miss "$case_name" "the report stopped without a verdict, exit $status"
  elif [ "$verdict" != FAIL ] || [ $status -eq 0 ] || [ -z "$failing" ]; then
    miss "$case_name" "the report ends in $verdict, exit $status"
  elif [ -n "$register" ] && ! grep -qF "worst port register $register/CLK" "$folder/check.log"; then
    miss "$case_name" "the report fails, but not at $register"
  else
    catch "$case_name" "$(echo "$failing" | head -1 | tr -s ' ')"
    echo "$failing" | sed 1d | tr -s ' ' | sed 's/^/  also /'
    grep -E '^(clk|pclk) (slow|fast) worst port register' "$folder/check.log" | sed 's/^/  /'
  fi
}

start_case clocks_without_tree
ln -s "$input/detail.odb" "$folder/detail.odb"
echo "  edit: detail.odb, before the clock tree, given as the stage"
clock_case clocks_without_tree "" detail
end_case clocks_without_tree

start_case clocks_port_register_off_tree
if prepare clocks_port_register_off_tree port_off_tree cts; then
  register=$(sed -n 's/^edited port_off_tree: CLK of \(.*\) moved from .*/\1/p' "$folder/prepare.log" | sed 's/\\//g')
  clock_case clocks_port_register_off_tree "$register" cts
fi
end_case clocks_port_register_off_tree

# four-state check on a source copy
# status_detected keeps its value while no decision is accepted, so without its reset
# it stays unknown through the whole observed window.
four_state_case() {
  start_case "$1"
  mkdir -p "$folder/source"
  cp -R "$root/rtl" "$root/tb" "$root/design.json" "$folder/source/" || {
    miss "$1" "the source copy failed"
    end_case "$1"
    return
  }
  if [ "$2" = remove_reset ]; then
    control=$folder/source/rtl/ssbs_search_control.sv
    sed "/^ *status_detected *<= 1'b0;\$/d" "$root/rtl/ssbs_search_control.sv" > "$control"
    removed=$(($(wc -l < "$root/rtl/ssbs_search_control.sv") - $(wc -l < "$control")))
    if [ $removed -ne 1 ]; then
      miss "$1" "the reset of status_detected was not found in rtl/ssbs_search_control.sv"
      end_case "$1"
      return
    fi
    echo "  edit: reset of status_detected removed from rtl/ssbs_search_control.sv"
  fi
  status=0
  sh "$root/tests/four_state/run.sh" "$folder/build" "$folder/source" > "$folder/check.log" 2>&1 || status=$?
  summary=$(grep -E '^[0-9]+ cycles checked' "$folder/check.log" | tail -1)
  verdict=$(grep -E '^FOUR STATE (PASS|FAIL)$' "$folder/check.log" | tail -1)
  if [ "$2" != remove_reset ]; then
    echo "REFERENCE four_state (source copy): ${verdict:-stopped without a verdict, exit $status}${summary:+, $summary}"
    [ "$verdict" = "FOUR STATE PASS" ] && [ $status -eq 0 ] || touch "$folder/broken"
  elif [ -e "$build/reference_four_state/broken" ]; then
    miss "$1" "the four-state check does not pass on the unedited copy"
  elif [ -z "$verdict" ]; then
    miss "$1" "the check stopped without a verdict, exit $status"
  elif [ "$verdict" != "FOUR STATE FAIL" ] || [ $status -eq 0 ]; then
    miss "$1" "$verdict, $summary"
  else
    catch "$1" "$summary, $verdict"
    sed -n '/^unknown control output/{s/^/  /p;q;}' "$folder/check.log"
  fi
  end_case "$1"
}

four_state_case reference_four_state keep
four_state_case four_state_status_reset remove_reset

# scan shift with one chain cut
# Only the cut chain may miss, so a run that fails for another reason is no catch.
start_case scan_shift_chain_cut
status=0
sh "$root/tests/scan_shift/run.sh" "$input/views/ssbs.v" "$input/views/ssbs.scandef" "$folder" 5 \
  > "$folder/check.log" 2>&1 || status=$?
verdict=$(tail -1 "$folder/check.log")
missing=$(awk 'NF == 6 && $1 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ && $4 > 0 { print $1 }' "$folder/check.log" | tr '\n' ' ')
if [ "$verdict" != "SCAN SHIFT FAIL" ] || [ $status -eq 0 ]; then
  miss scan_shift_chain_cut "the run ends in '$verdict', exit $status"
elif [ "$missing" != "5 " ]; then
  miss scan_shift_chain_cut "chains with mismatches: '${missing}', not chain 5 alone"
else
  sed -n 's/^chain 5 cut/  edit: chain 5 cut/p' "$folder/check.log"
  catch scan_shift_chain_cut "$(awk 'NF == 6 && $1 == 5 && $2 ~ /^[0-9]+$/' "$folder/check.log" | tr -s ' ')"
fi
end_case scan_shift_chain_cut

printf '\n%-30s %5s%s\n' case seconds "$times"
if [ $missed -ne 0 ]; then
  echo "$missed cases did not fail"
  exit 1
fi
echo "every case failed as expected"
