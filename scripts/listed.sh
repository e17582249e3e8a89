#!/usr/bin/env bash
# Runs one of the project's checks and lets a measured failure stand only where the pending list has its row.
# Usage: scripts/listed.sh KEY COMMAND [ARGUMENT ...]
set -uo pipefail
pending=${PENDING:-signoff/pending}
key=${1:?usage: listed.sh KEY COMMAND ...}
shift

result() {
  echo "LISTED $key $1 $2"
  [ "$1" = PASS ]
  exit
}

# RUN THE CHECK
log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^CHECK [^ ]+ (PASS|FAIL)' "$log" | tail -n 1)
rm -f "$log"

# PENDING ROW
[ -r "$pending" ] || result FAIL "cannot read $pending"
row=$(awk -v key="$key" '$1 == key' "$pending")

# VERDICT
# A check that could not run is never a pass, listed or not.
[ -n "$verdict" ] || result FAIL "the check printed no verdict (exit $status)"
case "$verdict" in
  *"could not run"* | *"no result"* | *"cannot read"* | *"bad arguments"*)
    result FAIL "the check could not run: $verdict" ;;
esac
if [ "$status" -eq 0 ] && [[ "$verdict" == *" PASS"* ]]; then
  [ -z "$row" ] || result FAIL "the check passes but $pending still has the row"
  result PASS "$verdict"
fi
if [ "$status" -ne 0 ] && [[ "$verdict" == *" FAIL"* ]]; then
  [ -n "$row" ] || result FAIL "not listed in $pending: $verdict"
  result PASS "listed as open: $verdict"
fi
result FAIL "exit $status disagrees with the verdict: $verdict"
