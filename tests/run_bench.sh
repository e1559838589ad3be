#!/bin/sh
# Builds the testbench in Verilator and runs every bench run
# Usage: tests/run_bench.sh [plusargs of one run]
set -eu
cd "$(dirname "$0")/.."
. tests/bench_files.sh

period_ns=1.111
build=build/bench/verilator
defines=""
if [ -n "${OPEN_WARPS:-}" ]; then
  defines="+define+LQP_OPEN_WARPS=$OPEN_WARPS"
  build=build/bench/verilator_open_warps_$OPEN_WARPS
fi
mkdir -p "$build"

# SKIP_BUILD=1 reruns the last build
if [ -z "${SKIP_BUILD:-}" ]; then
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module lqp_tb -Mdir "$build" -o lqp_tb $defines $(bench_files) \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "build failed"; exit 1; }
fi

if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(cat tests/bench_runs.txt)
fi

failures=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g; s/,verilator[^,]*//g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  timeout 120 "$build/lqp_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-40s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep -e '^FIGURE' "$log" | sed 's/^/    /' || true
done <<RUNS
$runs
RUNS
total_end=$(date +%s.%N)
echo "all runs: $(echo "$total_end - $total_start" | bc) s, $failures failed"
[ $failures -eq 0 ]
