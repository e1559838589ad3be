#!/bin/sh
# Shows that the set-up checks of four testbench parts fail on a bad input.
#
# Each part checks, besides its main rule, that its stimulus built the state the
# rule is about. This script builds a copy of the testbench with one edit to the
# stimulus of each part, so that the state is not built, runs the four parts
# alone and passes only if every part fails with its own set-up message. The RTL
# is not changed. The edits:
#   stray_credit     the stray credit pulse comes 2 cycles late
#   draw_busy_queue  the core does not hold its credit
#   flush_queue      two partial entries of draw 1 a slice instead of three
#   draw_busy_idle   the empty slots do not carry draw 7
# Usage: tests/run_setup_bad.sh
set -eu
cd "$(dirname "$0")/.."
. tests/bench_files.sh

build=build/bench/setup_bad
mkdir -p "$build"
bad_tb="$build/lqp_tb.sv"

# Applies one sed edit inside one task and fails unless exactly one line changed
edit() {
  task=$1
  from=$2
  to=$3
  before=$(cat "$bad_tb")
  sed -i "/task automatic $task()/,/endtask/ s/$from/$to/" "$bad_tb"
  changed=$(printf '%s\n' "$before" | diff - "$bad_tb" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "edit in $task changed $changed lines, expected 1"
    exit 1
  fi
}

cp tb/lqp_tb.sv "$bad_tb"
edit test_stray_credit 'stray_credit_cycle = stray_at;' 'stray_credit_cycle = stray_at + 2;'
edit test_draw_busy_queue 'hold_credits = 1;' 'hold_credits = 0;'
edit test_flush_queue 'for (int i = 0; i < 3; i++)' 'for (int i = 0; i < 2; i++)'
edit test_draw_busy_idle 'idle_slot_draw = unused_draw;' 'idle_slot_draw = -1;'

files=$(bench_files | sed "s|^tb/lqp_tb.sv\$|$bad_tb|")
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --top-module lqp_tb -Mdir "$build" -o lqp_tb $files \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "build failed"; exit 1; }

failures=0
while read -r part message; do
  log="$build/$part.log"
  timeout 120 "$build/lqp_tb" +test="$part" +period_ns=1.111 > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL' "$log" && grep 'ERROR' "$log" | grep -q -e "$message"; then
    echo "$part: set-up check failed as expected"
    grep 'ERROR' "$log" | grep -e "$message" | head -1 | sed 's/^/    /'
  else
    echo "FAIL $part: no set-up error matching '$message' (see $log)"
    failures=$((failures + 1))
  fi
done <<PARTS
stray_credit stray pulse not seen alone at edge N-1
draw_busy_queue draw 1's coarse quad left before the read
flush_queue partial entries before FLUSH, expected 3
draw_busy_idle 0 empty slots of draw 7 taken
PARTS
echo "$failures of 4 parts without their set-up error"
[ $failures -eq 0 ]
