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
item_case floorplan_core_lower floorplan utilization rows_cut place
item_case floorplan_core_shape floorplan aspect rows_cut place
# the slot of the compact derivative
if [ "$(basename "${FLOW_PLAN:-release.tcl}" .tcl)" = compact ]; then
  item_case floorplan_die_over_slot floorplan die die_grown place
fi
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

# registers that may not set the skew, in the configurations that name them
if [ -n "${SKEW_EXCLUDED:-}" ]; then
  start_case clocks_skew_set_by_synchronizer
  if prepare clocks_skew_set_by_synchronizer sync_upper cts; then
    status=0
    run_clocks cts || status=$?
    line=$(grep -m1 'not a functional register$' "$folder/check.log")
    if [ -e "$build/reference_clocks/broken" ]; then
      miss clocks_skew_set_by_synchronizer "the clock report did not finish on the unedited input"
    elif grep -q 'not a functional register$' "$build/reference_clocks/check.log"; then
      miss clocks_skew_set_by_synchronizer "a synchronizer sets the skew on the unedited input too"
    elif [ -z "$line" ] || [ $status -eq 0 ]; then
      miss clocks_skew_set_by_synchronizer "the report ends in $(grep -E '^(pass|FAIL)$' "$folder/check.log" | tail -1), exit $status"
    else
      catch clocks_skew_set_by_synchronizer "$line"
    fi
  fi
  end_case clocks_skew_set_by_synchronizer
fi

# four-state check on a source copy, with one register's reset removed
# status_detected keeps its value while no decision is accepted, so without its reset
# it stays unknown through the whole observed window. irq reloads in the first cycle
# after the reset, so without its reset it is unknown only while the reset lasts.
four_state_case() {
  start_case "$1"
  mkdir -p "$folder/source"
  cp -R "$root/rtl" "$root/tb" "$root/design.json" "$folder/source/" || {
    miss "$1" "the source copy failed"
    end_case "$1"
    return
  }
  if [ -n "$2" ]; then
    edited=$folder/source/rtl/$2
    sed "/^ *$3 *<= 1'b0;\$/d" "$root/rtl/$2" > "$edited"
    removed=$(($(wc -l < "$root/rtl/$2") - $(wc -l < "$edited")))
    if [ $removed -ne 1 ]; then
      miss "$1" "the reset of $3 was not found in rtl/$2"
      end_case "$1"
      return
    fi
    echo "  edit: reset of $3 removed from rtl/$2"
  fi
  status=0
  sh "$root/tests/four_state/run.sh" "$folder/build" "$folder/source" > "$folder/check.log" 2>&1 || status=$?
  summary=$(grep -E '^[0-9]+ cycles checked' "$folder/check.log" | tail -1)
  verdict=$(grep -E '^FOUR STATE (PASS|FAIL)$' "$folder/check.log" | tail -1)
  if [ -z "$2" ]; then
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

four_state_case reference_four_state
four_state_case four_state_status_reset ssbs_search_control.sv status_detected
four_state_case four_state_irq_reset ssbs_apb_registers.sv irq

# clock gate check on a source copy
# The edit is a sed script on one RTL file, and the catch is the bench's own error
# line for the edited unit, so a build error or a failure elsewhere does not count.
clock_gates_case() {
  start_case "$1"
  mkdir -p "$folder/source"
  cp -R "$root/rtl" "$root/tb" "$root/design.json" "$folder/source/" || {
    miss "$1" "the source copy failed"
    end_case "$1"
    return
  }
  if [ -n "$2" ]; then
    edited=$folder/source/rtl/$2
    sed "$3" "$root/rtl/$2" > "$edited"
    if cmp -s "$root/rtl/$2" "$edited" || ! grep -q "$4" "$edited"; then
      miss "$1" "the edit of rtl/$2 did not apply"
      end_case "$1"
      return
    fi
    echo "  edit: rtl/$2 now has '$(grep "$4" "$edited" | head -1 | sed 's/^ *//')'"
  fi
  status=0
  sh "$root/tests/clock_gates/run.sh" "$folder/build" "$folder/source" > "$folder/check.log" 2>&1 || status=$?
  summary=$(grep -E '^checks [0-9]+, errors [0-9]+$' "$folder/check.log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$folder/check.log" | tail -1)
  if [ -z "$2" ]; then
    echo "REFERENCE clock_gates (source copy): ${verdict:-stopped without a verdict, exit $status}${summary:+, $summary}"
    [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] || touch "$folder/broken"
  elif [ -e "$build/reference_clock_gates/broken" ]; then
    miss "$1" "the clock gate check does not pass on the unedited copy"
  elif [ -z "$verdict" ]; then
    miss "$1" "the check stopped without a verdict, exit $status"
  elif [ "$verdict" != "BENCH FAIL" ] || [ $status -eq 0 ]; then
    miss "$1" "$verdict, $summary"
  elif ! grep -Eq "^ERROR at .*: $5" "$folder/check.log"; then
    miss "$1" "no error for the edited unit: $(grep -E '^ERROR' "$folder/check.log" | head -1)"
  else
    catch "$1" "$summary, $verdict"
    grep -E '^ERROR' "$folder/check.log" | sed 's/^/  /'
  fi
  end_case "$1"
}

clock_gates_case reference_clock_gates
clock_gates_case clock_gates_lane_enable ssbs_correlator_lane.sv \
  "/^ *assign clock_enable *=/,/;/{/;/!d;s/.*/  assign clock_enable = 1'b1;/;}" \
  "^ *assign clock_enable = 1'b1;\$" "clock gate u_correlator\.u_lane\[[0-9]\]\.u_clock_gate pulsed"
clock_gates_case clock_gates_combiner_ungated ssbs_combiner.sv \
  "/^ *ssbs_clock_gate u_clock_gate (/,/^ *);/{/^ *);/!d;s/.*/  assign gated_clk = clk;/;}" \
  "^ *assign gated_clk = clk;\$" "no clock gate in u_combiner\$"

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

# hand-off abstract cut short
# The unedited abstract must pass the same read-back, so the catch is the cut alone.
read_lef_view() {
  VIEW_DIR=$1 sh "$root/scripts/run_view_read.sh" "$folder/check.log" \
    "$openroad" -threads "$threads" -no_init -exit "$root/scripts/read_lef.tcl" > "$folder/verdict.log" 2>&1
}

start_case views_lef_truncated
if [ ! -s "$input/views/ssbs.lef" ] || [ ! -s "$input/views/ssbs.v" ]; then
  miss views_lef_truncated "no ssbs.lef or ssbs.v in $input/views"
elif ! read_lef_view "$input/views"; then
  miss views_lef_truncated "the unedited ssbs.lef fails too, see $folder/check.log"
else
  mkdir -p "$folder/views"
  lines=$(wc -l < "$input/views/ssbs.lef")
  head -n $((lines / 2)) "$input/views/ssbs.lef" > "$folder/views/ssbs.lef"
  ln -s "$input/views/ssbs.v" "$folder/views/ssbs.v"
  echo "  edit: ssbs.lef cut to its first $((lines / 2)) of $lines lines"
  if read_lef_view "$folder/views"; then
    miss views_lef_truncated "the read-back passed"
  else
    catch views_lef_truncated "$(grep -Ei '^\[?error' "$folder/check.log" | head -1)"
  fi
fi
end_case views_lef_truncated

# timing model with one figure made optimistic
# The model is timed in its wrapper again, once as written and once with the edit, and
# compared with the block's arcs of the views. The catch is the edited arc alone.
model_case() {
  mkdir -p "$folder/$1"
  for file in ssbs.v ssbs_func_ss_min.lib ssbs_func_ss_model.sdc; do
    ln -sf "$input/views/$file" "$folder/$1/$file"
  done
  VIEW_DIR=$folder/$1 VIEW_TARGET=model VIEW_MODE=func VIEW_CORNER=SS VIEW_ARCS=$folder/$1/arcs.txt \
    VIEW_VERDICT="arcs written" sh "$root/scripts/run_view_read.sh" "$folder/$1/arcs.log" \
    "${STA:-sta}" -no_init -no_splash -exit "$root/scripts/model_arcs.tcl" > /dev/null 2>&1 &&
  "${PYTHON_EXE:-python3}" "$root/scripts/compare_model.py" "$input/logs/views_arcs_block_func_ss.txt" \
    "$folder/$1/arcs.txt" "$folder/$1/check.rpt" > "$folder/$1/check.log" 2>&1
}

# usage: model_edit_case NAME 'FAIL line up to its colon' break_model.py arguments after the files
model_edit_case() {
  name=$1
  arc=$2
  shift 2
  start_case "$name"
  if [ ! -s "$input/views/ssbs_func_ss.lib" ] || [ ! -s "$input/logs/views_arcs_block_func_ss.txt" ]; then
    miss "$name" "no ssbs_func_ss.lib or its block arcs under $input"
  elif ! cp "$input/views/ssbs_func_ss.lib" "$folder/ssbs_func_ss.lib" || ! mkdir -p "$folder/unedited" ||
      ! ln -sf "$folder/ssbs_func_ss.lib" "$folder/unedited/ssbs_func_ss.lib" || ! model_case unedited; then
    miss "$name" "the unedited model fails too, see $folder/unedited"
  elif ! mkdir -p "$folder/edited" || ! "${PYTHON_EXE:-python3}" "$here/break_model.py" "$input/views/ssbs_func_ss.lib" \
      "$folder/edited/ssbs_func_ss.lib" "$@" > "$folder/prepare.log" 2>&1; then
    miss "$name" "the edit failed, see $folder/prepare.log"
  else
    sed -n 's/^edited /  edit: /p' "$folder/prepare.log"
    if model_case edited; then
      miss "$name" "the comparison passed"
    elif [ ! -s "$folder/edited/check.log" ]; then
      miss "$name" "the model was not timed, see $folder/edited/arcs.log"
    elif [ "$(grep -c '^FAIL ' "$folder/edited/check.log")" -ne 1 ] || ! grep -qF "FAIL $arc:" "$folder/edited/check.log"; then
      miss "$name" "not the edited arc alone: $(grep '^FAIL ' "$folder/edited/check.log" | head -3 | tr '\n' ' ')"
    else
      catch "$name" "$(grep '^FAIL ' "$folder/edited/check.log")"
    fi
  fi
  end_case "$name"
}

# a setup arc 5 ps optimistic
model_edit_case views_model_optimistic 's_axis_re_tdata[0] setup clk rise' \
  's_axis_re_tdata[0]' setup_rising rise_constraint -5
# a clock-to-output delay 8 ps short at the table's point of 46.08 fF, within the
# output's load limit; the comparison's points between 23.04 and 46.08 fF see half of it
# The point is the sixth of the tool's 7 loads, or the eleventh of 13 with MODEL_MIDPOINTS.
point=$([ "${MODEL_MIDPOINTS:-0}" = 1 ] && echo 10 || echo 5)
model_edit_case views_model_table_point 'm_axis_llr_tdata[0] max_clock_to_output clk rise 46.08fF' \
  'm_axis_llr_tdata[0]' rising_edge cell_rise -8 $point
# an output allowed 10 fF more than its driver can take
model_edit_case views_model_load_limit 'irq max_capacitance - -' irq - max_capacitance 10

# recovered DEF with one cell moved by a site
# The unedited pair must pass the same comparison, so the catch is the move alone.
start_case recover_def_moved
if [ ! -s "$input/eco.def" ] || [ ! -s "$input/recover.def" ]; then
  miss recover_def_moved "no eco.def or recover.def in $input"
elif ! python3 "$root/scripts/def_master_diff.py" "$input/eco.def" "$input/recover.def" > "$folder/reference.log" 2>&1; then
  miss recover_def_moved "the unedited pair fails too, see $folder/reference.log"
else
  awk '!moved && /_ASAP7_75t_/ && !/FILLER|TAPCELL/ && match($0, /PLACED \( [0-9]+/) {
    x = substr($0, RSTART + 9, RLENGTH - 9)
    $0 = substr($0, 1, RSTART + 8) (x + 54) substr($0, RSTART + RLENGTH)
    moved = 1
  } { print }' "$input/recover.def" > "$folder/recover.def"
  if python3 "$root/scripts/def_master_diff.py" "$input/eco.def" "$folder/recover.def" > "$folder/check.log" 2>&1; then
    miss recover_def_moved "the comparison passed"
  elif ! grep -q "differs beyond the master" "$folder/check.log"; then
    miss recover_def_moved "$(head -1 "$folder/check.log")"
  else
    catch recover_def_moved "$(head -1 "$folder/check.log")"
  fi
fi
end_case recover_def_moved

# recovered database with one swap on the worst path
# The stage's own check of the unedited database must have passed in func mode.
start_case recover_guard_breach
if ! grep -q "under the 16.0 ps guard 0$" "$input/reports/recover_check_func.rpt" 2>/dev/null; then
  miss recover_guard_breach "no passing func check of the unedited database in $input/reports"
else
  cp "$input/recover_swaps.txt" "$folder/recover_swaps.txt"
  ln -s "$input/recover.spef" "$folder/recover.spef"
  ROOT=$root BREAK_INPUT=$input/recover.odb BREAK_SPEF=$input/recover.spef BREAK_OUTPUT=$folder/recover.odb \
    BREAK_SWAPS=$folder/recover_swaps.txt RUN_DIR=$folder \
    "$openroad" -threads "$threads" -no_init -exit "$here/guard_breach.tcl" > "$folder/prepare.log" 2>&1
  if [ $? -ne 0 ] || ! grep -q "^edited guard_breach: " "$folder/prepare.log"; then
    miss recover_guard_breach "the edit crashed, see $folder/prepare.log"
  else
    sed -n 's/^edited guard_breach: /  edit: /p' "$folder/prepare.log"
    victim=$(sed -n 's/^edited guard_breach: \([^ ]*\) .*/\1/p' "$folder/prepare.log")
    if RUN_DIR=$folder MODE=func "$openroad" -threads "$threads" -no_init -exit \
        "$root/flow/recover_check.tcl" > "$folder/check.log" 2>&1; then
      miss recover_guard_breach "the guard check passed"
    elif ! grep -qF "  $victim " "$folder/check.log"; then
      miss recover_guard_breach "the check failed, but not at $victim"
    else
      catch recover_guard_breach "$(grep -F "  $victim " "$folder/check.log" | head -1 | sed 's/^ *//')"
    fi
  fi
fi
end_case recover_guard_breach

# report scripts on cut inputs
report_case() {
  name=$1
  shift
  start_case "$name"
  status=0
  "$@" > "$folder/check.log" 2>&1 || status=$?
  input=$(echo "$@" | tr ' ' '\n' | grep tests/cases | head -1)
  if [ $status -eq 0 ]; then
    miss "$name" "the script exited 0 on $input"
  elif ! grep -qF "$(basename "$input")" "$folder/check.log"; then
    miss "$name" "exit $status without naming $input"
  else
    catch "$name" "$(grep -m1 -F "$(basename "$input")" "$folder/check.log")"
  fi
  end_case "$name"
}
libraries=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* \
  "$PLATFORM_DIR"/lib/NLDM/fakeram_256x*.lib)
report_case module_area_truncated python3 "$root/scripts/module_area.py" "$root/tests/cases/module_area_truncated.v" $libraries
report_case congestion_map_cut python3 "$root/scripts/congestion_map.py" "$root/tests/cases/congestion_gcells_cut.txt" \
  "$build/congestion_map_cut/map.png"

printf '\n%-30s %5s%s\n' case seconds "$times"
if [ $missed -ne 0 ]; then
  echo "$missed cases did not fail"
  exit 1
fi
echo "every case failed as expected"
