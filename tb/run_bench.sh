#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the runs named (default: every run in
# tests/cases/bench_runs.txt), from the project's root. Usage: tb/run_bench.sh [TEST ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/verilator}
period_ns=${PERIOD_NS:-0.833}
rtl=$(ls rtl/*.sv | grep -v -e '/fbc_pkg.sv$' -e '/fbc_tsense.sv$')

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module fbc_tb -Mdir "$build" -j 4 \
  rtl/fbc_pkg.sv $rtl views/sram/*.v ${CELL_MODELS:-} -f tb/fbc_tb.f tb/fbc_tb_rows.sv > "$build/build.log" 2>&1 \
  || { grep -E '%Error' "$build/build.log" | head -20; exit 1; }

failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')"; then
    continue
  fi
  start=$(date +%s.%N)
  "$build/Vfbc_tb" $plusargs +period_ns=$period_ns > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -qx "BENCH PASS" "$build/$name.log" && ! grep -q -e "BENCH FAIL" -e "Assertion failed" "$build/$name.log"; then
    printf '%-60s pass %6.2f s\n' "$name" "$seconds"
  else
    printf '%-60s FAIL %6.2f s\n' "$name" "$seconds"
    grep -m 5 "BENCH FAIL" "$build/$name.log" || tail -n 3 "$build/$name.log"
    failed=1
  fi
done < tests/cases/bench_runs.txt
exit $failed
