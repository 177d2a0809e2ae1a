#!/bin/sh
# usage: sh eco/tests_on_base.sh OUTDIR [BASE_DESIGN], with paths taken from the project root
# BASE_DESIGN names the RTL that the new bench runs must fail on (default design.json, release 1.3)
set -eu

if [ $# -lt 1 ] || [ -z "$1" ]; then
  echo "usage: sh eco/tests_on_base.sh OUTDIR [BASE_DESIGN]" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
out=${1%/}
base_design=${2:-design.json}
patched=$out/patched
patch_file=eco/crc_fail_irq.patch

# patched sources
rm -rf "$patched"
mkdir -p "$patched"
cp -R design.json rtl tb model "$patched/"
if ! patch -p1 -d "$patched" -F0 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
   || grep -q -e "offset" -e "fuzz" "$out/patch.log"; then
  cat "$out/patch.log" >&2
  echo "$patch_file does not apply cleanly" >&2
  exit 1
fi

# the same patched bench on both RTL sets, with the project's RAM and gate cell models
models="$(jq -r '.macros[] | "tb/models/\(.).v"' design.json) tests/four_state/ICGx1_ASAP7_75t_L.v"
period=$(jq -r '.clocks[0].period_ns' design.json)
base_files=$(jq -r '.files[]' "$base_design")
patched_files=$(jq -r --arg dir "$patched" '.files[] | "\($dir)/\(.)"' "$patched/design.json")

build() {
  mkdir -p "$out/$1"
  if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ssbs_tb \
       -Mdir "$out/$1/obj" $2 $models "$patched/tb/ssbs_tb.sv" > "$out/$1/build.log" 2>&1; then
    grep -E '^%Error| error:' "$out/$1/build.log" | head -20 >&2
    echo "build on the $1 RTL failed, see $out/$1/build.log" >&2
    exit 1
  fi
}

build base "$base_files"
build patched "$patched_files"

# a run passes when its last line is BENCH PASS and nothing failed on the way
run() {
  log=$out/$1/$(echo "$2" | sed 's/^+//; s/ +/,/g').log
  status=0
  timeout 120 "$out/$1/obj/Vssbs_tb" $2 +period_ns="$period" +verilator+quiet > "$log.raw" 2>&1 || status=$?
  grep -v '^- [^ ]*: Verilog \$finish$' "$log.raw" > "$log" || true
  if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ] \
     && ! grep -Eq '^(BENCH FAIL|ERROR|%Error)' "$log"; then
    echo pass
  else
    echo fail
  fi
}

new_runs=$(jq -r --slurpfile old design.json '.bench.plusargs - $old[0].bench.plusargs | .[]' "$patched/design.json")
if [ -z "$new_runs" ]; then
  echo "the patch adds no bench run" >&2
  exit 1
fi

printf '%-24s %-12s %-12s %s\n' run "base RTL" "patched RTL" verdict
misses=0
echo "$new_runs" > "$out/new_runs.txt"
while read -r plusargs; do
  on_base=$(run base "$plusargs")
  on_patched=$(run patched "$plusargs")
  if [ "$on_base" = fail ] && [ "$on_patched" = pass ]; then
    verdict="fails on base only"
  else
    verdict=MISS
    misses=$((misses + 1))
  fi
  printf '%-24s %-12s %-12s %s\n' "$plusargs" "$on_base" "$on_patched" "$verdict"
  log=$out/base/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g').log
  grep -m 3 '^ERROR' "$log" | sed 's/^/    base: /' || true
done < "$out/new_runs.txt"

if [ $misses -ne 0 ]; then
  echo "TESTS ON BASE FAIL: $misses new run(s) do not fail on $base_design and pass on the patched RTL"
  exit 1
fi
echo "TESTS ON BASE PASS: every new run fails on $base_design and passes on the patched RTL"
