#!/bin/bash
# Proves a slice netlist equal to the RTL reference of its synthesis run:
# equiv.sh NETLIST SYNTH_DIR WORK_DIR [SCAN]
set -euo pipefail
netlist=$1
synth_dir=$2
scan=${4:-0}

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$synth_dir/reference.v.boxes" "$work/in/"
cp -r "$synth_dir/hints" "$work/in/hints"

# Netlist with stitched chains
# The scan outputs are taken off both sides, and scan_en is held low.
if [ "$scan" = 1 ]; then
  python3 tools/drop_port.py scan_out < "$netlist" > "$work/in/netlist.v"
  python3 tools/drop_port.py scan_out < "$synth_dir/reference.v" > "$work/in/reference.v"
  job=tools/eqcheck/lqp_slice_scan.yaml
else
  cp "$netlist" "$work/in/netlist.v"
  cp "$synth_dir/reference.v" "$work/in/reference.v"
  job=tools/eqcheck/lqp_slice.yaml
fi

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs="$libs, '$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)'"
  done
  libs="$libs, '$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib'"
done
libs="${libs#, }, '$lib_dir/fakeregfile_128x64.lib', '$lib_dir/fakeram7_64x256.lib'"
sed -e "s|@LIBERTY@|$libs|" "$job" > "$work/job.yaml"

cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > equiv.log 2>&1 || status=$?
grep -h "Verdict" equiv.log || tail -5 equiv.log
exit $status
