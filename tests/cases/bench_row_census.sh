#!/usr/bin/env bash
# Row census of the deep-queue credit case, at both ends of the table size
#
# Usage: tests/cases/bench_row_census.sh [SCRATCH]   (default build/bench/row_census)
#
# The bench as it is must report every row at 64 entries, and the bench whose
# filling pass stops one row short must fail on the last row at 32 and 64.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=${1:-build/bench/row_census}
patch_file=tests/cases/bench_row_census_short.patch
failed=0

# Check the last line and one message of a run log
run_ends() {
  local log=$1 verdict=$2 message=$3 last
  if [ ! -f "$log" ]; then
    echo "no run log $log"
    return 1
  fi
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  if [[ "$last" != "BENCH $verdict"* ]]; then
    echo "the run ended in '$last', not BENCH $verdict"
    return 1
  fi
  if ! grep -q -F "$message" "$log"; then
    grep -E '^ERROR|^row census' "$log" | head -5
    echo "no line with: $message"
    return 1
  fi
  grep -F "$message" "$log"
  echo "$last"
}

# Run the bench as it is at 64 entries
work=$scratch/full
rm -rf "$work"
mkdir -p "$work"
echo "bench_row_census: bench as it is, HEADER_ENTRIES 64, test=credits"
tests/run_bench.sh --entries 64 --out "$work/bench64" test=credits || true
if run_ends "$work/bench64/run.test=credits.log" PASS "row census: 64 of 64 rows allocated, issued and freed"; then
  echo "PASS full, 64 entries: every row allocated, issued and freed"
else
  echo "FAIL full, 64 entries: the census did not pass"
  failed=$((failed + 1))
fi

# Copy the bench and stop the filling pass one row short
work=$scratch/short
rm -rf "$work"
mkdir -p "$work/tests"
cp -r tests/tb "$work/tests/tb"
echo "bench_row_census: applying $patch_file"
if ! patch --batch --silent -p1 -d "$work" < "$patch_file"; then
  echo "FAIL bench_row_census: $patch_file does not apply to tests/tb/"
  exit 1
fi
if diff -rq tests/tb "$work/tests/tb" > /dev/null; then
  echo "FAIL bench_row_census: $patch_file changed nothing"
  exit 1
fi

# Run the short bench at both sizes, which must fail on the last row
for entries in 32 64; do
  echo "bench_row_census: short bench, HEADER_ENTRIES $entries, test=credits"
  if tests/run_bench.sh --tb "$work/tests/tb" --entries "$entries" --out "$work/bench$entries" test=credits; then
    echo "FAIL short, $entries entries: test=credits passed with the last row never reached"
    failed=$((failed + 1))
  elif run_ends "$work/bench$entries/run.test=credits.log" FAIL "row census: rows never allocated: $((entries - 1))"; then
    echo "PASS short, $entries entries: the census fails on row $((entries - 1))"
  else
    echo "FAIL short, $entries entries: the run did not fail on the census of row $((entries - 1))"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL bench_row_census: $failed of 3 runs not as expected"
  exit 1
fi
echo "PASS bench_row_census: 3 of 3 runs as expected"
