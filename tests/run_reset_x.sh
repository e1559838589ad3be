#!/bin/sh
# Four-state reset check of the slice or the top, on the RTL or on netlists
# Usage: tests/run_reset_x.sh NAME slice|top [NETLIST [SLICE_NETLIST]] [+PLUSARG ...]
# Exits 0 when every output is known, 1 when one is not, and 2 when the run
# could not be made or did not finish.
set -eu
cd "$(dirname "$0")/.."
. tests/bench_files.sh

if [ $# -lt 2 ]; then
  echo "usage: $0 NAME slice|top [NETLIST [SLICE_NETLIST]] [+PLUSARG ...]"
  exit 2
fi
name=$1
level=$2
shift 2

netlists=""
while [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; do
  netlists="$netlists $1"
  shift
done
plusargs="$*"

case "$level" in
  slice) top=lqp_reset_x_slice_tb; count=1 ;;
  top) top=lqp_reset_x_top_tb; count=2 ;;
  *) echo "$name: unknown level $level"; exit 2 ;;
esac
if [ -n "$netlists" ] && [ $(echo $netlists | wc -w) -ne $count ]; then
  echo "$name: the $level takes $count netlist(s), got:$netlists"
  exit 2
fi
for netlist in $netlists; do
  if [ ! -s "$netlist" ]; then
    echo "$name: FAIL, netlist $netlist is missing"
    exit 2
  fi
done
if [ -z "${RESET_X_SIM:-}" ]; then
  echo "$name: FAIL, RESET_X_SIM names no simulator command"
  exit 2
fi

build=${RESET_X_BUILD:-build/reset_x}/$name
mkdir -p "$build"
list=$build/files.f
log=$build/sim.log
rm -f "$log"

# Kit cells of the netlists
# Only the RVT models are in the kit, and the LVT and SLVT cells have the same
# function, so each of them is a renamed copy of its RVT model.
write_netlist_cells() {
  cells=$build/kit_cells.v
  models=$(ls "$kit_verilog"/asap7sc7p5t_*.v "$kit_verilog"/empty.v)
  awk '$1 == "primitive" { copy = !seen[$2]++ } copy { print } /^endprimitive/ { copy = 0 }' $models > "$cells"
  for cell in $(awk '$1 ~ /_ASAP7_75t_(R|L|SL)$/ { print $1 }' "$@" | sort -u); do
    model=$(echo "$cell" | sed 's/_ASAP7_75t_[A-Z]*$/_ASAP7_75t_R/')
    awk -v model="$model" -v cell="$cell" '
      $1 == "module" && ($2 == model || index($2, model "(") == 1 || index($2, model ";") == 1) {
        copy = 1; found = 1; sub(model, cell)
      }
      copy { print }
      copy && /^endmodule/ { exit }
      END { if (!found) exit 1 }' $models >> "$cells" || { echo "$name: FAIL, no kit model for $cell" >&2; exit 2; }
  done
  echo "$cells"
}

{
  if [ -z "$netlists" ]; then
    kit_cells=$build/kit_cells.sv
    write_kit_cells
    echo "$kit_cells"
    echo rtl/lqp_pkg.sv
    ls rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv
    if [ "$level" = top ]; then
      ls rtl/top/*.sv
    fi
  else
    write_netlist_cells $netlists
    echo rtl/lqp_pkg.sv
    ls rtl/models/*.sv
    echo $netlists | tr ' ' '\n'
  fi
  echo tb/reset_x/lqp_reset_x_monitor.sv
  echo tb/reset_x/lqp_reset_x_drive.sv
  echo tb/reset_x/${top}.sv
} > "$list"

start=$(date +%s.%N)
status=0
eval "$RESET_X_SIM" '"$list" "$top" $plusargs' > "$log" 2>&1 || status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)

grep '^reset-x ' "$log" | sed 's/^reset-x /  /' || true
outputs=$(sed -n 's/^reset-x lqp_[a-z]*: \([0-9]*\) outputs.*/\1/p' "$log")
lines=$(grep -c '^reset-x [a-z0-9_]* *\(handshake\|status\) ' "$log" || true)
passes=$(grep -c -x 'RESET X PASS' "$log" || true)
complete=0
if [ -n "$outputs" ] && [ "$lines" -eq "$outputs" ]; then
  complete=1
fi
if [ $status -eq 0 ] && [ "$passes" -eq 1 ] && [ $complete -eq 1 ] && ! grep -q 'RESET X FAIL' "$log"; then
  verdict=PASS
  code=0
elif [ $complete -eq 1 ] && [ "$passes" -eq 0 ] && grep -q 'RESET X FAIL' "$log"; then
  verdict=FAIL
  code=1
else
  verdict="FAIL (did not finish)"
  code=2
  grep -i -m 5 -e error -e fatal "$log" | sed 's/^/  /' || true
fi
printf '%-24s %s %7.1f s  (%s)\n' "$name" "$verdict" "$seconds" "$log"
exit $code
