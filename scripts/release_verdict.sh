#!/bin/bash
# The release run's reading of one sign-off run: its log and the command's
# exit status. Prints "pass" only when the run exited 0 and its last verdict
# line is SIGNOFF PASS; anything else (another verdict, no verdict line, a
# non-zero exit, a missing log) prints FAIL with the verdict line found.
# Usage: scripts/release_verdict.sh LOG STATUS
log=$1
status=$2
if [ ! -r "$log" ]; then
  echo "FAIL  no log $log (exit $status)"
  exit 1
fi
verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
case "$verdict" in
  "SIGNOFF PASS"|"SIGNOFF PASS "*)
    if [ "$status" = 0 ]; then
      echo "pass  $verdict"
      exit 0
    fi
    ;;
esac
echo "FAIL  ${verdict:-no verdict} (exit $status), $log"
exit 1
