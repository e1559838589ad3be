#!/bin/bash
# Hand-off SDC check: check_sdc.sh SDC LEVEL HANDOFF_DIR WORK_DIR, with the timer in $OPENROAD
set -u
sdc=$1
level=$2
handoff=$3
work=$4
name=$(basename "$sdc" .sdc)
status=0
mkdir -p "$work"

if [ ! -s "$sdc" ]; then
  echo "FAIL  $name: $sdc is missing or empty"
  exit 1
fi

# Files of this installation
if grep -n '/opt/' "$sdc" | head -5 | grep .; then
  echo "FAIL  $name names a path under /opt"
  status=1
fi
if grep -nE '^[[:space:]]*source([[:space:]]|$)' "$sdc" | head -5 | grep .; then
  echo "FAIL  $name sources another file"
  status=1
fi

# Constraints as a set of whole commands, without comments and library names
normalize() {
  grep -v '^#' "$1" | sed -e ':join' -e '/\\$/{N;s/\\\n//;b join' -e '}' \
    | sed -E 's/ -library [^ ]+ / /' | sort -u
}

# Read back on the final netlist, each corner alone
for corner in slow typical fast; do
  log=$work/${name}_$corner.log
  rewritten=$work/${name}_$corner.sdc
  if ! LQP_LEVEL=$level LQP_CORNER=$corner LQP_HANDOFF=$handoff LQP_SDC=$sdc LQP_OUT=$rewritten \
    $OPENROAD -exit flow/handoff/read_sdc.tcl > "$log" 2>&1 || ! grep -qx 'constraints read' "$log"; then
    echo "FAIL  $name at $corner: the session stopped ($log)"
    tail -5 "$log"
    status=1
    continue
  fi
  messages=$(sed -n '/^reading /,/^constraints read$/p' "$log" | grep -E '\[(WARNING|ERROR)')
  if [ -n "$messages" ]; then
    echo "FAIL  $name at $corner: $(echo "$messages" | wc -l) warnings or errors while reading"
    echo "$messages" | head -5
    status=1
    continue
  fi
  differences=$(diff <(normalize "$sdc") <(normalize "$rewritten") | grep -c '^[<>]')
  if [ "$differences" -ne 0 ]; then
    echo "FAIL  $name at $corner: $differences commands differ when written again"
    diff <(normalize "$sdc") <(normalize "$rewritten") | head -6
    status=1
    continue
  fi
  echo "PASS  $name at $corner: $(normalize "$sdc" | wc -l) commands read without a message and written again unchanged"
done
exit $status
