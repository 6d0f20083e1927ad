#!/usr/bin/env bash
# Always-on reload case against settle counts a cycle short and long
#
# Usage: tests/cases/bench_aon_reload.sh [SCRATCH]   (default build/bench/aon_reload)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=${1:-build/bench/aon_reload}

# Expected message of each deliberate fault
declare -A expected=(
  [early]="threshold 2 after an always-on reset: pm_idle rose at aon_clk edge 7, expected at edge 8"
  [late]="threshold 2 after an always-on reset: pm_idle rose at aon_clk edge 9, expected at edge 8"
)

shopt -s nullglob
patches=(tests/cases/bench_aon_reload_*.patch)
if [ ${#patches[@]} -ne ${#expected[@]} ]; then
  echo "FAIL bench_aon_reload: ${#patches[@]} patches found, ${#expected[@]} expected"
  exit 1
fi

failed=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  name=${name#bench_aon_reload_}
  work=$scratch/$name
  if [ -z "${expected[$name]:-}" ]; then
    echo "FAIL $name: no expected message for $patch_file"
    failed=$((failed + 1))
    continue
  fi

  # Copy the design and apply the fault
  echo "bench_aon_reload: $name: applying $patch_file"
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

  # Build and run test=reset_aon, which must fail
  echo "bench_aon_reload: $name: building and running test=reset_aon"
  if tests/run_bench.sh --rtl "$work/rtl" --out "$work/bench" test=reset_aon > "$work/bench.log" 2>&1; then
    cat "$work/bench.log"
    echo "FAIL $name: test=reset_aon passed on the faulty always-on side"
    failed=$((failed + 1))
    continue
  fi
  cat "$work/bench.log"
  log=$work/bench/run.test=reset_aon.log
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
  echo "PASS $name: test=reset_aon fails on the fault with the expected message"
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL bench_aon_reload: $failed of ${#patches[@]} faults not caught as expected"
  exit 1
fi
echo "PASS bench_aon_reload: ${#patches[@]} of ${#patches[@]} faults caught"
