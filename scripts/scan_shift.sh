#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
top=""
work=""
simulate=""
time_limit=3600
cells=""
netlists=()
models=()
chains=()

verdict() {
  echo "CHECK scan_shift $1 $2"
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
    --top) top=$2 ;;
    --netlist) netlists+=("$2") ;;
    --model) models+=("$2") ;;
    --cells) cells=$2 ;;
    --chains) chains+=("$2") ;;
    --work) work=$2 ;;
    --simulate) simulate=$2 ;;
    --time-limit) time_limit=$2 ;;
    *) give_up "unknown argument $1" ;;
  esac
  shift 2
done
[ -n "$top" ] && [ -n "$work" ] && [ -n "$simulate" ] && [ -n "$cells" ] \
  && [ ${#netlists[@]} -gt 0 ] && [ ${#chains[@]} -gt 0 ] \
  || give_up "needs --top, --netlist, --cells, --chains, --work and --simulate"
for file in "${netlists[@]}" "${models[@]}"; do
  [ -r "$file" ] || give_up "cannot read $file"
done

# CHAIN LENGTHS AND WRAPPER
rm -rf "$work"
mkdir -p "$work"
chain_arguments=()
for list in "${chains[@]}"; do
  chain_arguments+=(--chains "$list")
done
netlist_arguments=()
for file in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$file")
done
python3 "$here/scan_chains.py" --top "$top" "${netlist_arguments[@]}" "${chain_arguments[@]}" --out "$work" \
  || verdict FAIL "chain list does not match the netlist"

# CELL MODELS
source "$here/cell_models.sh"
cell_models "$cells" "$work/cells" || give_up "no cell models in $cells"

# SIMULATION
{
  echo "+incdir+$work"
  printf '%s\n' "$work"/cells/*.v
  for file in "${models[@]}" "${netlists[@]}"; do
    readlink -f "$file"
  done
  echo "$work/scan_dut.sv"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$work/files.f"
timeout "$time_limit" $simulate scan_shift_tb "$work/files.f" > "$work/simulation.log" 2>&1
status=$?
grep -E '^(FAIL|SCAN PASS)' "$work/simulation.log"
summary=$(grep -m1 '^SCAN PASS' "$work/simulation.log" | cut -d' ' -f3-)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  tail -20 "$work/simulation.log" | grep -v -E '^(FAIL|SCAN PASS)'
  echo "FAIL simulation ended with status $status (124: over $time_limit s), log in $work/simulation.log"
  wrong=$(grep -c '^FAIL chain' "$work/simulation.log")
  [ "$wrong" -gt 0 ] || verdict FAIL "simulation did not finish"
  verdict FAIL "$wrong chains wrong"
fi
verdict PASS "$summary"
