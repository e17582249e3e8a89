#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
name=ring_drive
work=""
driver=""
time_limit=600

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
    --driver) driver=$2 ;;
    --work) work=$2 ;;
    --time-limit) time_limit=$2 ;;
    --name) name=$2 ;;
    *) give_up "unknown argument $1" ;;
  esac
  shift 2
done
[ -n "$work" ] && [ -n "$driver" ] || give_up "needs --driver and --work"
[ -r "$driver" ] || give_up "cannot read $driver"
command -v verilator > /dev/null || give_up "verilator is not on PATH"
rm -rf "$work"
mkdir -p "$work"

# BUILD
# The sign-off's own simulator and options, since the hazard lies in its scheduling.
files=("$root/rtl/fbc_pkg.sv" "$root/tb/fbc_ref_pkg.sv" "$root/tb/fbc_tb_pkg.sv" "$(readlink -f "$driver")"
  "$root/tests/ring_drive/ring_drive_tb.sv")
timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --Mdir "$work/obj" -o bench --top-module ring_drive_tb "${files[@]}" \
  > "$work/build.log" 2>&1 || give_up "the build failed, log in $work/build.log"

# RUN
timeout "$time_limit" "$work/obj/bench" +verilator+rand+reset+2 > "$work/simulation.log" 2>&1
status=$?
grep -E '^(FAIL|RING DRIVE PASS)' "$work/simulation.log"
summary=$(grep -m1 '^RING DRIVE PASS' "$work/simulation.log" | cut -d' ' -f4-)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "FAIL simulation ended with status $status (124: over $time_limit s), log in $work/simulation.log"
  wrong=$(grep -c '^FAIL .* expected' "$work/simulation.log")
  [ "$wrong" -gt 0 ] || verdict FAIL "simulation did not finish"
  verdict FAIL "$wrong transfers wrong"
fi
verdict PASS "$summary"
