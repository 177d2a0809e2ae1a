#!/bin/sh
# usage: sh eco/source.sh OUTDIR, with OUTDIR taken from the project root
set -eu

if [ $# -ne 1 ] || [ -z "$1" ]; then
  echo "usage: sh eco/source.sh OUTDIR" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
out=${1%/}
src=$out/src
patch_file=eco/crc_fail_irq.patch

# release 1.3 sources
rm -rf "$src"
mkdir -p "$src/tests"
cp design.json "$src/"
cp -R rtl tb model "$src/"
cp -R tests/cases "$src/tests/"

# the patch must apply exactly, without fuzz or offsets
if ! patch -p1 -d "$src" -F0 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
   || grep -q -e "offset" -e "fuzz" "$out/patch.log"; then
  cat "$out/patch.log" >&2
  echo "$patch_file does not apply cleanly to the sources in $src" >&2
  exit 1
fi

# vectors from the patched model, written into src/tests/cases
python3 "$src/model/make_cases.py" > "$out/make_cases.log"

# paths of the copied folders move under src, the bench reads its own vectors
jq --arg src "$src" '
  def moved: if test("^(rtl|tb|model|tests/cases)(/|$)") then "\($src)/\(.)" else . end;
  walk(if type == "string" then moved else . end)
  | .bench.plusargs |= map(. + " +cases=\($src)/tests/cases")
' "$src/design.json" > "$out/design.json"

missing=$(jq -r --arg src "$src" '.. | strings | select(startswith($src + "/"))' "$out/design.json" |
  while read -r path; do
    [ -e "$path" ] || echo "$path"
  done)
if [ -n "$missing" ]; then
  echo "$out/design.json names files that do not exist:" >&2
  echo "$missing" >&2
  exit 1
fi
echo "$out/design.json: sources in $src, patched with $patch_file"
