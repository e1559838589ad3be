#!/bin/sh
# Warp rate at 1x1 for each open-warp count the packer can be built with
set -eu
cd "$(dirname "$0")/.."
for count in 1 2 3; do
  echo "OPEN_WARPS $count"
  OPEN_WARPS=$count tests/run_bench.sh +test=workload
done
