#!/bin/bash
# Root clock gating lock-step test
#
# Usage: tests/unit/gating/run.sh [random|directed|cases|all]   (default all)
#   random    constrained random traffic, two runs per seed in SEEDS: every stimulus, and no always-on resets
#   directed  every scenario of the testbench's table
#   cases     each tests/cases/gating_*.patch applied to a copy of rtl/ must fail a run that passes on rtl/
# CYCLES, CASE_SEEDS, CASE_CYCLES and RUN_LIMIT (seconds per run) can be set, GATING_OUT names the build folder,
# and CASES (a pattern, default gating_*) picks the cases.
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

mode=${1:-all}
case "$mode" in
  random|directed|cases|all) ;;
  *) echo "FAIL: unknown mode $mode (random, directed, cases or all)"; exit 1 ;;
esac
here=tests/unit/gating
out=${GATING_OUT:-build/unit_gating}
seeds=${SEEDS:-1 2 3 4 5 6}
cycles=${CYCLES:-400000}
case_seeds=${CASE_SEEDS:-1 2}
case_cycles=${CASE_CYCLES:-200000}
run_limit=${RUN_LIMIT:-900}
brief=0
passed=0
failed=0

for tool in verilator python3 patch timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Take one copy of the design sources, so that every build of this run sees the same design
source_rtl="$out/rtl"
rm -rf "$source_rtl"
cp -r rtl "$source_rtl"
revision=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- rtl 2>/dev/null || revision="$revision with local changes in rtl/"
echo "design: rtl/ at $revision, copied to $source_rtl"

# Build both copies from one source folder into one simulation
# Arguments: label, source folder; prints the binary's path
build() {
  local label=$1 source=$2 dir="$out/$1" files models
  mkdir -p "$dir"
  files=$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$source")
  models=$(python3 -c 'import json; print(" ".join("models/%s.v" % m for m in json.load(open("design.json"))["macros"]))')
  echo "build: $label, design copy from $source/, reference copy generated in $dir/reference" >&2
  if ! python3 "$here/make_reference.py" --rtl "$source" --out "$dir/reference" >"$dir/reference.log" 2>&1; then
    sed 's/^/  /' "$dir/reference.log" >&2
    echo "  reference copy not generated" >&2
    return 1
  fi
  sed 's/^/  /' "$dir/reference.log" >&2
  local start=$SECONDS
  # shellcheck disable=SC2046,SC2086
  if ! nice -n 10 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --x-initial 0 --x-assign 0 --top-module tb_gating -Mdir "$dir/obj" -o tb_gating -j 4 \
      -CFLAGS -O1 $files $models "$here/icg_cell.sv" $(cat "$dir/reference/reference.f") "$here/tb_gating.sv" \
      >"$dir/build.log" 2>&1; then
    grep -m 20 '%Error' "$dir/build.log" >&2 || tail -20 "$dir/build.log" >&2
    echo "  testbench does not build, see $dir/build.log" >&2
    return 1
  fi
  echo "  built in $((SECONDS - start)) s" >&2
  echo "$dir/obj/tb_gating"
}

# Run one simulation; 0 on a PASS line, 1 on a FAIL line, 2 with no verdict
# Arguments: binary, log, plusargs
simulate() {
  local binary=$1 log=$2
  shift 2
  local start=$SECONDS code
  timeout -k 10 "$run_limit" nice -n 10 "$binary" "$@" >"$log" 2>&1
  code=$?
  if [ "$brief" -eq 1 ]; then
    { grep -m 4 -E '^MISMATCH .*first on this port' "$log"; grep -m 3 '^ERROR' "$log"; grep -E '^(PASS|FAIL):' "$log"; } \
      | cut -c1-240 | sed 's/^/    /'
  else
    grep -E '^(MISMATCH .*first on this port|ERROR|mismatching cycles on|gate |traffic:|events:|PASS:|FAIL:)' "$log" \
      | head -30 | cut -c1-240 | sed 's/^/    /'
  fi
  echo "    $((SECONDS - start)) s, log $log"
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    echo "    timed out after $run_limit s"
    return 2
  fi
  if grep -q '^PASS:' "$log" && [ "$code" -eq 0 ] && ! grep -q -E '^(FAIL:|%Error)' "$log"; then
    return 0
  fi
  if grep -q '^FAIL:' "$log"; then
    return 1
  fi
  echo "    no verdict (exit $code)"
  tail -5 "$log" | sed 's/^/    /'
  return 2
}

# Run specifications, one a line: name and plusargs
random_specs() {
  local seed
  for seed in $1; do
    [ "$3" = both ] && echo "random_$seed +scenario=random +seed=$seed +cycles=$2"
    echo "random_${seed}_no_aon_reset +scenario=random +seed=$seed +cycles=$2 +aon_resets=0"
  done
}

directed_specs() {
  local names name
  names=$("$1" +scenario=list 2>/dev/null | sed -n 's/^scenarios: *//p')
  if [ -z "$names" ]; then
    echo "FAIL: the testbench did not list its scenarios" >&2
    echo "scenario_list"
    return
  fi
  for name in $names; do
    echo "$name +scenario=$name +seed=1"
  done
}

# Run every specification on one binary; prints a name and result code per run
# Arguments: binary, log folder; specifications on standard input
run_specs() {
  local binary=$1 logs=$2 name args code
  mkdir -p "$logs"
  while read -r name args; do
    if [ -z "$args" ]; then
      echo "$name 2"
      continue
    fi
    echo "run: $name" >&2
    # shellcheck disable=SC2086
    simulate "$binary" "$logs/$name.log" $args >&2
    code=$?
    echo "$name $code"
  done
}

# The design as written
declare -A baseline
if [ "$mode" != cases ]; then
  binary=$(build design "$source_rtl") || { echo "FAIL: gating lock-step test, the design does not build"; exit 1; }
  specs=""
  [ "$mode" != directed ] && specs+=$(random_specs "$seeds" "$cycles" both)$'\n'
  [ "$mode" != random ] && specs+=$(directed_specs "$binary")$'\n'
  while read -r name code; do
    if [ "$code" -eq 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "  $name: FAIL"
    fi
  done < <(grep -v '^$' <<<"$specs" | run_specs "$binary" "$out/design/logs")
fi

# Each broken enable must fail a run that passes on the design as written
if [ "$mode" = cases ] || [ "$mode" = all ]; then
  shopt -s nullglob
  patches=(tests/cases/${CASES:-gating_*}.patch)
  if [ ${#patches[@]} -eq 0 ]; then
    echo "FAIL: no tests/cases/${CASES:-gating_*}.patch found"
    exit 1
  fi
  binary=$out/design/obj/tb_gating
  if [ "$mode" = cases ]; then
    binary=$(build design "$source_rtl") || { echo "FAIL: gating lock-step test, the design does not build"; exit 1; }
  fi
  case_specs=$(random_specs "$case_seeds" "$case_cycles" no_aon; directed_specs "$binary")
  brief=1
  echo "case baseline: the case runs on the design as written"
  while read -r name code; do
    baseline[$name]=$code
  done < <(run_specs "$binary" "$out/design/case_logs" <<<"$case_specs")
  usable=""
  for name in "${!baseline[@]}"; do
    [ "${baseline[$name]}" -eq 0 ] && usable="$usable $name"
  done
  echo "  runs that pass on the design and so can show a fault:${usable:- none}"

  for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    work="$out/$name"
    echo "case: $name"
    rm -rf "$work/rtl"
    mkdir -p "$work"
    cp -r "$source_rtl" "$work/rtl"
    if ! patch --batch --silent -p1 -d "$work" <"$patch_file"; then
      echo "  $name: FAIL, $patch_file does not apply to rtl/"
      failed=$((failed + 1))
      continue
    fi
    if diff -rq "$source_rtl" "$work/rtl" >/dev/null; then
      echo "  $name: FAIL, $patch_file changes nothing"
      failed=$((failed + 1))
      continue
    fi
    diff -ru "$source_rtl" "$work/rtl" | grep -E '^[-+] ' | sed 's/^/  /'
    case_binary=$(build "$name" "$work/rtl") || { echo "  $name: FAIL, no build"; failed=$((failed + 1)); continue; }
    caught=""
    while read -r run code; do
      if [ "$code" -eq 1 ] && [ "${baseline[$run]:-1}" -eq 0 ]; then
        caught="$caught $run"
      fi
    done < <(run_specs "$case_binary" "$work/logs" <<<"$case_specs")
    if [ -n "$caught" ]; then
      echo "  $name: caught, the test fails in:$caught"
      passed=$((passed + 1))
    else
      echo "  $name: FAIL, no run that passes on the design fails on the fault"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "PASS: gating lock-step test, $mode"
  exit 0
fi
echo "FAIL: gating lock-step test, $mode"
exit 1
