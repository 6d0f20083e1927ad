#!/usr/bin/env bash
# Ordering case against schedulers that lose an issue cycle
#
# Usage: tests/cases/bench_lost_issue_cycle.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=build/bench/lost_issue_cycle

# Expected message of each deliberate fault
declare -A expected=(
  [head_only]="read and completion freed by one write left 2 and 3 cycles after it, expected 1 and 2"
  [third_cycle]="read and completion freed by one write left 1 and 3 cycles after it, expected 1 and 2"
)

shopt -s nullglob
patches=(tests/cases/bench_lost_issue_cycle_*.patch)
if [ ${#patches[@]} -ne ${#expected[@]} ]; then
  echo "FAIL bench_lost_issue_cycle: ${#patches[@]} patches found, ${#expected[@]} expected"
  exit 1
fi

failed=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  name=${name#bench_lost_issue_cycle_}
  work=$scratch/$name
  if [ -z "${expected[$name]:-}" ]; then
    echo "FAIL $name: no expected message for $patch_file"
    failed=$((failed + 1))
    continue
  fi

  # Copy the design and apply the fault
  echo "bench_lost_issue_cycle: $name: applying $patch_file"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if ! patch --batch --silent -p1 -d "$work" < "$patch_file"; then
    echo "FAIL $name: $patch_file does not apply to rtl/"
    failed=$((failed + 1))
    continue
  fi
  if diff -rq rtl "$work/rtl" > /dev/null; then
    echo "FAIL $name: $patch_file changed nothing"
    failed=$((failed + 1))
    continue
  fi

  # Build and run test=ordering, which must fail
  echo "bench_lost_issue_cycle: $name: building and running test=ordering"
  if tests/run_bench.sh --rtl "$work/rtl" --out "$work/bench" test=ordering > "$work/bench.log" 2>&1; then
    cat "$work/bench.log"
    echo "FAIL $name: test=ordering passed on the faulty scheduler"
    failed=$((failed + 1))
    continue
  fi
  cat "$work/bench.log"
  log=$work/bench/run.test=ordering.log
  if [ ! -f "$log" ]; then
    echo "FAIL $name: no run log, see $work/bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  if [[ "$last" != "BENCH FAIL"* ]]; then
    echo "FAIL $name: the run ended in '$last', not BENCH FAIL"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -q -F "${expected[$name]}" "$log"; then
    grep '^ERROR' "$log" | head -5
    echo "FAIL $name: BENCH FAIL without the expected message: ${expected[$name]}"
    failed=$((failed + 1))
    continue
  fi
  grep -F "${expected[$name]}" "$log"
  echo "$last"
  echo "PASS $name: test=ordering fails on the fault with the expected message"
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL bench_lost_issue_cycle: $failed of ${#patches[@]} faults not caught as expected"
  exit 1
fi
echo "PASS bench_lost_issue_cycle: ${#patches[@]} of ${#patches[@]} faults caught"
