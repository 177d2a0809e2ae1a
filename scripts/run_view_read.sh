#!/bin/sh
# usage: scripts/run_view_read.sh log command [arguments]
# Fails on a non-zero exit, a time-out, any warning or error line, or a missing verdict.

log=$1
shift
verdict=${VIEW_VERDICT:-read back passed}
status=0
timeout 1800 "$@" > "$log" 2>&1 || status=$?
problems=$(grep -Ei '^\[?(warning|error)' "$log" | head -5)
if [ $status -ne 0 ] || [ -n "$problems" ] || ! grep -qxF "$verdict" "$log"; then
  echo "view read-back failed, exit $status, see $log"
  [ -n "$problems" ] && echo "$problems"
  tail -5 "$log"
  exit 1
fi
grep -Fvx "$verdict" "$log" | grep -Ev '^(OpenROAD|Features|This program|Components|\[INFO)'
exit 0
