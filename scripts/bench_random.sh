#!/usr/bin/env bash
# Pupuke-DBF bench from a random start
set -uo pipefail

output_dir=${1:?usage: bench_random.sh OUTPUT_DIR}
runs=${BENCH_RANDOM_RUNS:-core_reset ring_reset both_resets reset_first_cycle tag_error settings_order}
seeds=${BENCH_RANDOM_SEEDS:-1 2 3 4}

# An empty BENCH_RANDOM_HOLD leaves the design's assertions on from time 0, and the runs then stop at the first edge
hold=${BENCH_RANDOM_HOLD-+random_start}

mkdir -p "$output_dir"
output_dir=$(cd "$output_dir" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the bench's sources from the design description, as the sign-off bench check does
mapfile -t sources < <(jq -r '.files[], .bench.files[]' design.json)
top=$(jq -r '.bench.top' design.json)
if [[ ${#sources[@]} -eq 0 || -z $top ]]; then
  echo "bench_random: cannot read the bench sources from design.json"
  exit 1
fi

# Build with unique initial values, so that +verilator+rand+reset+2 fills every flop, memory and bench variable at random
echo "bench_random: building $top"
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --top-module "$top" -o bench -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$output_dir/obj" "${sources[@]}" > "$output_dir/build.log" 2>&1; then
  tail -n 20 "$output_dir/build.log"
  echo "bench_random: build failed"
  exit 1
fi
echo "bench_random: built in $((SECONDS - start)) s"

# Run one case from one random start, and print its verdict
run_one() {
  local test=$1 seed=$2 log=$output_dir/$1.seed$2.log started=$SECONDS verdict
  timeout 300 "$output_dir/obj/bench" +test="$test" $hold +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns=0.889 > "$log" 2>&1
  local status=$?
  if [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict="FAIL (exit $status)"
  fi
  printf 'bench_random: %-18s seed %-3s %-16s %4d s  %s\n' "$test" "$seed" "$verdict" $((SECONDS - started)) \
    "$(grep -m1 "ERROR\|%Error" "$log" | cut -c1-150)"
}
export -f run_one
export output_dir hold

# Run two at a time
start=$SECONDS
for test in $runs; do for seed in $seeds; do echo "$test $seed"; done; done \
  | xargs -P 2 -n 2 bash -c 'run_one "$0" "$1"' | tee "$output_dir/verdicts.txt"
total=$(wc -l < "$output_dir/verdicts.txt")
failed=$(grep -c " FAIL " "$output_dir/verdicts.txt")
expected=$(($(wc -w <<< "$runs") * $(wc -w <<< "$seeds")))
echo "bench_random: $((total - failed)) of $expected runs passed, $failed failed, in $((SECONDS - start)) s"
if [[ $total -ne $expected || $failed -ne 0 ]]; then
  echo "bench_random: FAIL"
  exit 1
fi
echo "bench_random: PASS"
