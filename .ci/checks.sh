#!/bin/bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=${TMPDIR:-/tmp}

# Packages
declare -A package_of=([make]=make [python3]=python3 [sha256sum]=coreutils [realpath]=coreutils)
missing=()
for command in "${!package_of[@]}"; do
  command -v "$command" > /dev/null || missing+=("${package_of[$command]}")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update && apt-get install -y "${missing[@]}" || exit 1
fi

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# Sources, testbench and lock
step slice-lock-design-bench signoff run signoff/lqp_slice.toml --only lock,design,bench --out build/signoff_ci/slice
step top-lock-design-bench signoff run signoff/lqp_top.toml --only lock,design,bench --out build/signoff_ci/top

# Slice through global placement
step slice-synthesis make synth-slice
step slice-equivalence make eq-slice
step slice-placement make placed-slice
step slice-supply make check-supply-slice
step slice-placed-equivalence make eq-place-slice
step slice-floorplan-check make check-floorplan-slice

# Constraints of each level before routing
step slice-early make early-placed-slice
step top-synthesis make synth-top
step top-early make early-top

echo "${failures[*]:+failed: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
