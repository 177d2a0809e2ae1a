#!/bin/sh
# usage: sh tests/port_faults/run.sh OUTDIR, with OUTDIR taken from the project root
set -eu

if [ $# -ne 1 ] || [ -z "$1" ]; then
  echo "usage: sh tests/port_faults/run.sh OUTDIR" >&2
  exit 2
fi
cd "$(dirname "$0")/../.."
out=${1%/}
runs_file=tests/port_faults/runs.txt
patch_file=tests/port_faults/unrepaired.patch

# the sign-off run that holds every case, and the cases run one by one
combined=+test=port_faults
if [ ! -s "$runs_file" ] || ! grep -qx -- "$combined" "$runs_file"; then
  echo "$runs_file is missing, empty or without $combined" >&2
  exit 1
fi
if ! jq -e --arg run "$combined" '.bench.plusargs | index($run) != null' design.json > /dev/null; then
  echo "$combined is not a bench run of design.json" >&2
  exit 1
fi

# project and unrepaired copies
mkdir -p "$out"
out=$(cd "$out" && pwd)
for copy in project unrepaired; do
  rm -rf "${out:?}/$copy"
  mkdir -p "$out/$copy/tests"
  cp -R design.json rtl tb "$out/$copy/"
  cp -R tests/cases "$out/$copy/tests/"
done
if ! patch -p1 -d "$out/unrepaired" -F0 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
   || grep -q -e "offset" -e "fuzz" "$out/patch.log"; then
  cat "$out/patch.log" >&2
  echo "$patch_file does not apply cleanly" >&2
  exit 1
fi

# bench on both RTL sets, with the project's RAM and cell models
models="$(jq -r '.macros[] | "tb/models/\(.).v"' design.json) tests/four_state/ICGx1_ASAP7_75t_L.v"
period=$(jq -r '.clocks[0].period_ns' design.json)

build() {
  files=$(jq -r --arg dir "$out/$1" '.files[] | "\($dir)/\(.)"' "$out/$1/design.json")
  if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ssbs_tb \
       -Mdir "$out/$1/obj" $files $models "$out/$1/tb/ssbs_tb.sv" > "$out/$1/build.log" 2>&1; then
    grep -E '^%Error| error:' "$out/$1/build.log" | head -20 >&2
    echo "build on the $1 RTL failed, see $out/$1/build.log" >&2
    exit 1
  fi
}

build project
build unrepaired

# a run passes when its last line is BENCH PASS and nothing failed on the way
run() {
  log=$out/$1/$(echo "$2" | sed 's/^+//; s/ +/,/g').log
  status=0
  (cd "$out/$1" && timeout 120 ./obj/Vssbs_tb $2 +period_ns="$period" +verilator+quiet) > "$log.raw" 2>&1 || status=$?
  grep -v '^- [^ ]*: Verilog \$finish$' "$log.raw" > "$log" || true
  if [ $status -eq 0 ] && [ -s "$log" ] && [ "$(tail -1 "$log")" = "BENCH PASS" ] \
     && ! grep -Eq '^(BENCH FAIL|ERROR|%Error)' "$log"; then
    echo pass
  else
    echo fail
  fi
}

printf '%-28s %-16s %-14s %s\n' run "unrepaired RTL" "project RTL" verdict
misses=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  on_unrepaired=$(run unrepaired "$plusargs")
  on_project=$(run project "$plusargs")
  if [ "$on_unrepaired" = fail ] && [ "$on_project" = pass ]; then
    verdict="fails unrepaired only"
  else
    verdict=MISS
    misses=$((misses + 1))
  fi
  printf '%-28s %-16s %-14s %s\n' "$plusargs" "$on_unrepaired" "$on_project" "$verdict"
  log=$out/unrepaired/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g').log
  grep -m 1 '^ERROR' "$log" | sed 's/^/    unrepaired: /' || true
done < "$runs_file"

if [ $misses -ne 0 ]; then
  echo "PORT FAULTS FAIL: $misses run(s) do not fail on the unrepaired RTL and pass on the project's RTL"
  exit 1
fi
echo "PORT FAULTS PASS: every run fails on the unrepaired RTL and passes on the project's RTL"
