#!/bin/bash
# Threshold hand-off unit test
#
# Usage: tests/unit/threshold/run.sh [--rtl DIR] [sweep|cases|all]   (default sweep)
#   sweep  IDLE_THRESHOLD writes swept across the always-on side's capture edges, on rtl/ or on DIR
#   cases  tests/cases/threshold_no_settle.patch applied to a copy of rtl/ must fail the sweep
# THRESHOLD_OUT names the build folder, LAST_OFFSET the last write offset in core cycles, RUN_LIMIT the seconds per run.
set -uo pipefail

rtl_dir=""
mode=sweep
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ -d "${2:-}" ] || { echo "FAIL: --rtl needs a folder"; exit 1; }
      rtl_dir=$(cd "$2" && pwd)
      shift 2 ;;
    sweep|cases|all) mode=$1; shift ;;
    *) echo "FAIL: unknown argument $1 (--rtl DIR, sweep, cases or all)"; exit 1 ;;
  esac
done

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
here=tests/unit/threshold
out=${THRESHOLD_OUT:-build/unit_threshold}
last_offset=${LAST_OFFSET:-140}
run_limit=${RUN_LIMIT:-600}
rtl_dir=${rtl_dir:-$PWD/rtl}
status=0

for tool in verilator python3 patch timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Build the testbench on one source folder; prints the binary's path
# Arguments: label, source folder
build() {
  local label=$1 source=$2 dir="$out/$1" files models start=$SECONDS
  mkdir -p "$dir"
  if ! files=$(python3 -c 'import json,os,sys; print(" ".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in json.load(open("design.json"))["files"]))' "$source"); then
    echo "  cannot read the file list from design.json" >&2
    return 1
  fi
  models=$(python3 -c 'import json; print(" ".join("models/%s.v" % m for m in json.load(open("design.json"))["macros"]))')
  echo "build: $label, design sources from $source" >&2
  # shellcheck disable=SC2086
  if ! nice -n 10 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --top-module tb_threshold -Mdir "$dir/obj" -o tb_threshold -j 4 \
      -CFLAGS -O1 $files $models "$here/tb_threshold.sv" >"$dir/build.log" 2>&1; then
    grep -m 20 '%Error' "$dir/build.log" >&2 || tail -20 "$dir/build.log" >&2
    echo "  testbench does not build, see $dir/build.log" >&2
    return 1
  fi
  echo "  built in $((SECONDS - start)) s" >&2
  echo "$dir/obj/tb_threshold"
}

# Run the sweep; 0 on BENCH PASS, 1 on BENCH FAIL, 2 with no verdict
# Arguments: binary, log, lines to show
sweep() {
  local binary=$1 log=$2 lines=$3 start=$SECONDS code
  echo "run: offsets 0 to $last_offset, without and with a held TLP, log $log"
  timeout -k 10 "$run_limit" nice -n 10 "$binary" +verilator+seed+1 +verilator+rand+reset+2 +last_offset="$last_offset" 2>&1 \
    | tee "$log" | grep --line-buffered -E "$lines" | cut -c1-400 | sed -u 's/^/  /'
  code=${PIPESTATUS[0]}
  echo "  $((SECONDS - start)) s, exit code $code"
  if [ "$code" -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|%Error|%Fatal' "$log"; then
    return 0
  fi
  if grep -q '^BENCH FAIL' "$log"; then
    return 1
  fi
  echo "  no verdict, see $log"
  return 2
}

if [ "$mode" = sweep ] || [ "$mode" = all ]; then
  if binary=$(build design "$rtl_dir"); then
    sweep "$binary" "$out/design/sweep.log" '^(sweep|no TLP|held TLP|summary|ERROR|BENCH)'
    code=$?
    if [ "$code" -ne 0 ]; then
      echo "FAIL: the sweep does not pass on $rtl_dir"
      status=1
    fi
  else
    status=1
  fi
fi

# The design without the settle reload must fail on a capture edge
if [ "$mode" = cases ] || [ "$mode" = all ]; then
  patch_file=tests/cases/threshold_no_settle.patch
  work="$out/threshold_no_settle"
  echo "case: threshold_no_settle"
  rm -rf "$work/rtl"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if ! patch --batch --silent -p1 -d "$work" <"$patch_file"; then
    echo "FAIL: $patch_file does not apply to rtl/"
    status=1
  elif diff -rq rtl "$work/rtl" >/dev/null; then
    echo "FAIL: $patch_file changes nothing"
    status=1
  elif ! binary=$(build threshold_no_settle "$work/rtl"); then
    status=1
  else
    diff -ru rtl "$work/rtl" | grep -E '^[-+] ' | sed 's/^/  /'
    sweep "$binary" "$work/sweep.log" '^(sweep|summary|ERROR|BENCH)|FAILED'
    code=$?
    if [ "$code" -eq 1 ] && grep -q '^ERROR: .*captured idle_threshold' "$work/sweep.log"; then
      echo "  the sweep failed on a capture edge, as it must"
    else
      echo "FAIL: the sweep did not fail on a capture edge with threshold_no_settle"
      status=1
    fi
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "PASS: threshold hand-off $mode"
else
  echo "FAIL: threshold hand-off $mode"
fi
exit $status
