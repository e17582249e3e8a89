#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
name=x_after_reset
work=""
simulate=""
time_limit=3600
cells=""
files=()

verdict() {
  echo "CHECK $name $1 $2"
  [ "$1" = PASS ]
  exit
}
give_up() {
  echo "FAIL $1"
  verdict FAIL "could not run"
}

# ARGUMENTS
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || give_up "argument $1 has no value"
  case $1 in
    --file) files+=("$2") ;;
    --cells) cells=$2 ;;
    --work) work=$2 ;;
    --simulate) simulate=$2 ;;
    --time-limit) time_limit=$2 ;;
    --name) name=$2 ;;
    *) give_up "unknown argument $1" ;;
  esac
  shift 2
done
[ -n "$work" ] && [ -n "$simulate" ] && [ ${#files[@]} -gt 0 ] || give_up "needs --file, --work and --simulate"
for file in "${files[@]}"; do
  [ -r "$file" ] || give_up "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# The RTL needs them too, for its clock gate cell.
if [ -n "$cells" ]; then
  source "$here/cell_models.sh"
  cell_models "$cells" "$work/cells" || give_up "no cell models in $cells"
fi

# SIMULATION
{
  for model in "$work"/cells/*.v; do
    [ -e "$model" ] && echo "$model"
  done
  for file in "${files[@]}"; do
    readlink -f "$file"
  done
  echo "$root/tests/xprop/x_after_reset_tb.sv"
} > "$work/files.f"
timeout "$time_limit" $simulate x_after_reset_tb "$work/files.f" > "$work/simulation.log" 2>&1
status=$?
grep -E '^(FAIL|XPROP PASS)' "$work/simulation.log"
summary=$(grep -m1 '^XPROP PASS' "$work/simulation.log" | cut -d' ' -f3-)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  tail -20 "$work/simulation.log" | grep -v -E '^(FAIL|XPROP PASS)'
  echo "FAIL simulation ended with status $status (124: over $time_limit s), log in $work/simulation.log"
  unknown=$(grep -c '^FAIL .* is .* at ' "$work/simulation.log")
  [ "$unknown" -gt 0 ] || verdict FAIL "simulation did not finish"
  verdict FAIL "$unknown control outputs unknown"
fi
verdict PASS "$summary"
