#!/bin/sh
# Runs every bench run in poppy
# Usage: tools/run_bench_poppy.sh [plusargs of one run]
set -eu
cd "$(dirname "$0")/.."
. tests/bench_files.sh

period_ns=1.111
build=build/bench/poppy
mkdir -p "$build"
{ echo "--timescale 1ns/1ps"; bench_files; } > "$build/files.f"

if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(cat tests/bench_runs.txt)
fi

failures=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g; s/,verilator[^,]*//g')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  poppy sim -f "$build/files.f" --top lqp_tb --seed "${seed:-1}" --threads 4 \
    $(echo "$plusargs" | sed 's/+verilator[^ ]*//g') +period_ns=$period_ns > "$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-40s %s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
done <<RUNS
$runs
RUNS
echo "$failures failed"
[ $failures -eq 0 ]
