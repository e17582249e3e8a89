#!/bin/bash
set -uo pipefail

top=""
list=""
seed=1
work=""
simulate=""
time_limit=600

verdict() {
  echo "CHECK unit_${top%_tb} $1 $2"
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
    --list) list=$2 ;;
    --seed) seed=$2 ;;
    --work) work=$2 ;;
    --simulate) simulate=$2 ;;
    --time-limit) time_limit=$2 ;;
    *) give_up "unknown argument $1" ;;
  esac
  shift 2
done
[ -n "$top" ] && [ -n "$list" ] && [ -n "$work" ] && [ -n "$simulate" ] \
  || give_up "needs --top, --list, --work and --simulate"
[ -r "$list" ] || give_up "cannot read $list"
[[ "$seed" =~ ^[0-9]+$ ]] || give_up "seed $seed is not a number"
rm -rf "$work"
mkdir -p "$work"

# SIMULATION
# The seed goes to the simulator and to the benches that draw their stimulus from +seed.
{
  echo "+seed=$seed"
  echo "-f $(readlink -f "$list")"
} > "$work/files.f"
start=$(date +%s)
timeout "$time_limit" $simulate "$top" "$work/files.f" "$seed" > "$work/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# PASS LINE
# A bench ends with BENCH PASS or with a count of passed and failed parts. An error or a failed
# assertion sets the exit status, whatever the bench printed last.
grep -E '^(ERROR|FAIL|BENCH FAIL)' "$work/simulation.log" | head -5
summary=$(grep -E '^(BENCH PASS|([a-z_]+: )?[0-9]+ passed, [0-9]+ failed)' "$work/simulation.log" | tail -n 1)
if [ $status -ne 0 ]; then
  tail -5 "$work/simulation.log" | grep -v -E '^(ERROR|FAIL|BENCH FAIL)'
  echo "FAIL simulation ended with status $status (124: over $time_limit s), log in $work/simulation.log"
  [ $status -ne 124 ] || verdict FAIL "no end within $time_limit s"
  [ -n "$summary" ] || verdict FAIL "simulation stopped with status $status"
  verdict FAIL "$summary, exit $status"
fi
[ -n "$summary" ] || verdict FAIL "no pass line in $work/simulation.log"
[[ "$summary" =~ ^(BENCH PASS|([a-z_]+: )?[1-9][0-9]* passed, 0 failed)$ ]] || verdict FAIL "$summary"
verdict PASS "$summary, seed $seed, $seconds s"
