#!/usr/bin/env bash
# Pupuke-DBF checks that CI runs
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export NUM_CORES=${NUM_CORES:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

mkdir -p build/ci

# Run the bench beside the flow, because neither reads the other's results and together they fill the machine.
echo "ci: bench started in the background"
bench_start=$SECONDS
signoff run signoff/pupuke_dbf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench \
  > build/ci/bench.log 2>&1 &
bench_process=$!

# synthesis to global placement, then constraints, macros and supplies on the placed database
step flow make ci-flow NUM_CORES=$NUM_CORES

# lock, design, bench, coverage and mutants
if wait "$bench_process"; then
  passed=$((passed + 1))
  echo "ci: bench passed in $((SECONDS - bench_start)) s"
else
  failed=$((failed + 1))
  echo "ci: bench FAILED in $((SECONDS - bench_start)) s, last lines of build/ci/bench.log:"
  tail -n 30 build/ci/bench.log
fi

# constraints and taps in every mode and corner
step early signoff run signoff/pupuke_dbf.toml --early build/flow/results/asap7/pupuke_dbf/base/3_3_place_gp.odb \
  --out build/signoff/ci-early

# floorplan and scan targets
step floorplan make check NUM_CORES=$NUM_CORES

echo "ci: finished in $SECONDS s"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
