#!/bin/bash
# Entry table unit tests
#
# Usage: tests/unit/entry_table/run.sh [lockstep|formal|cases|directed|all]
#   lockstep  simulate both tables on the same traffic and compare every output (default)
#   formal    bounded check of the same with SymbiYosys
#   cases     each wrong table in cases/ must fail the lock-step test and the bounded check
#   directed  the need registers cycle by cycle around an issue; every wrong table in cases/ must fail it
# REFERENCE names the revision of rtl/egq_entry_table.v to compare against, ENTRY_TABLE_OUT the build folder.
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

mode=${1:-lockstep}
case "$mode" in
  lockstep|formal|cases|directed|all) ;;
  *) echo "FAIL: unknown mode $mode"; exit 1 ;;
esac
here=tests/unit/entry_table
out=${ENTRY_TABLE_OUT:-build/unit_entry_table}
reference=${REFERENCE:-bab6e9a}
mkdir -p "$out"
status=0

# Take the reference table from git, renamed
if [ "$mode" != directed ]; then
  echo "reference: rtl/egq_entry_table.v at $reference, renamed egq_entry_table_reference"
  if ! git show "$reference:rtl/egq_entry_table.v" >"$out/reference_source.v" 2>"$out/reference.log"; then
    echo "FAIL: cannot read rtl/egq_entry_table.v at $reference, see $out/reference.log"
    exit 1
  fi
  sed 's/^module egq_entry_table /module egq_entry_table_reference /' "$out/reference_source.v" >"$out/egq_entry_table_reference.v"
  if ! grep -q '^module egq_entry_table_reference ' "$out/egq_entry_table_reference.v"; then
    echo "FAIL: the module line of the reference was not renamed"
    exit 1
  fi
  if cmp -s "$out/reference_source.v" rtl/egq_entry_table.v; then
    echo "FAIL: the reference is the same file as rtl/egq_entry_table.v, so the test compares nothing"
    exit 1
  fi
fi

# Build and run the lock-step testbench on one table source
# Arguments: label, table source, HEADER_ENTRIES, random cycles, seeds
lockstep() {
  local label=$1 table=$2 entries=$3 cycles=$4 seeds=$5 seed log result=0
  local dir="$out/$label"
  mkdir -p "$dir"
  echo "build: $label with HEADER_ENTRIES $entries"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module tb_entry_table \
      -GN="$entries" -GRANDOM_CYCLES="$cycles" -Mdir "$dir/obj_$entries" -j 4 --build-jobs 4 -CFLAGS -O1 \
      "$here/tb_entry_table.v" "$out/egq_entry_table_reference.v" "$table" >"$dir/build_$entries.log" 2>&1; then
    echo "  testbench does not build, see $dir/build_$entries.log"
    return 2
  fi
  for seed in $seeds; do
    log="$dir/run_${entries}_$seed.log"
    echo "run: $label, HEADER_ENTRIES $entries, seed $seed"
    local start=$SECONDS
    "$dir/obj_$entries/Vtb_entry_table" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 >"$log" 2>&1
    grep -E '^(ERROR|PASS|FAIL|cycles compared|pops)' "$log" | head -20 | sed 's/^/  /'
    echo "  $((SECONDS - start)) s"
    if ! grep -q '^PASS:' "$log"; then
      grep -q '^FAIL:' "$log" || echo "  no result line, see $log"
      result=1
    fi
  done
  return $result
}

# Run the bounded check on one table source
# Arguments: label, table source, HEADER_ENTRIES, depth
formal() {
  local label=$1 table=$2 entries=$3 depth=$4
  local dir="$out/formal_${label}_$entries"
  rm -rf "$dir" "$dir.sby"
  sed -e "s|@ENTRIES@|$entries|; s|@DEPTH@|$depth|" \
      -e "s|@MITER@|$PWD/$here/miter.sv|; s|@REFERENCE@|$PWD/$out/egq_entry_table_reference.v|; s|@TABLE@|$PWD/$table|" \
      "$here/miter.sby" >"$dir.sby"
  echo "formal: $label, HEADER_ENTRIES $entries, bounded to $depth cycles"
  local start=$SECONDS
  timeout -k 30 "${FORMAL_TIMEOUT:-1200}" sby -f -d "$dir" "$dir.sby" >"$dir.log" 2>&1
  local code=$?
  grep -E 'engine_0: +[0-9]+ [+:]|Assert failed|DONE' "$dir.log" | tail -3 | sed 's/^ *SBY [0-9:]* //; s/^/  /'
  echo "  $label, HEADER_ENTRIES $entries: $((SECONDS - start)) s"
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    echo "  timed out, see $dir.log"
    return 3
  fi
  if grep -q 'DONE (PASS' "$dir.log"; then
    return 0
  fi
  if grep -q 'DONE (FAIL' "$dir.log"; then
    return 1
  fi
  echo "  no result, see $dir.log"
  return 3
}

# Apply a wrong table's patch to the design table
# Arguments: patch; prints the patched source's path
variant() {
  local name
  name=$(basename "$1" .patch)
  mkdir -p "$out/case_$name"
  if ! patch -s -o - rtl/egq_entry_table.v "$1" >"$out/case_$name/egq_entry_table.v" 2>"$out/case_$name/patch.log"; then
    return 1
  fi
  echo "$out/case_$name/egq_entry_table.v"
}

# Build and run the directed cases on one table source
# Arguments: label, table source, 1 to show every checked cycle
directed() {
  local label=$1 table=$2 verbose=${3:-0} lines
  local dir="$out/directed_$label"
  mkdir -p "$dir"
  echo "build: directed cases on $label"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module tb_entry_table_directed \
      -GN=32 -Mdir "$dir/obj" -j 4 --build-jobs 4 -CFLAGS -O1 \
      "$here/tb_entry_table_directed.v" "$table" >"$dir/build.log" 2>&1; then
    echo "  testbench does not build, see $dir/build.log"
    return 2
  fi
  echo "run: directed cases on $label"
  timeout -k 10 120 "$dir/obj/Vtb_entry_table_directed" +verilator+seed+1 +verilator+rand+reset+2 >"$dir/run.log" 2>&1
  lines='^(case:|  .*: (pass|FAIL)|    .* wrong |PASS|FAIL)'
  [ "$verbose" -eq 1 ] && lines='^(case:|  |PASS|FAIL)'
  grep -E "$lines" "$dir/run.log" | sed 's/^/  /'
  if grep -q '^PASS:' "$dir/run.log"; then
    return 0
  fi
  if grep -q '^FAIL:' "$dir/run.log"; then
    return 1
  fi
  echo "  no result line, see $dir/run.log"
  return 3
}

if [ "$mode" = lockstep ] || [ "$mode" = all ]; then
  lockstep design rtl/egq_entry_table.v 32 200000 "1 2" || status=1
  lockstep design rtl/egq_entry_table.v 64 100000 "3" || status=1
fi

if [ "$mode" = formal ] || [ "$mode" = all ]; then
  formal design rtl/egq_entry_table.v 8 8 &
  small=$!
  formal design rtl/egq_entry_table.v 32 7
  full_code=$?
  wait "$small"
  small_code=$?
  [ "$small_code" -eq 0 ] && [ "$full_code" -eq 0 ] || status=1
fi

# The design table must pass the directed cases and every wrong table must fail them
if [ "$mode" = directed ] || [ "$mode" = all ]; then
  directed design rtl/egq_entry_table.v 1 || status=1
  for patch in "$here"/cases/*.patch; do
    name=$(basename "$patch" .patch)
    echo "case: $name"
    if ! source_file=$(variant "$patch"); then
      echo "FAIL: $name does not apply, see $out/case_$name/patch.log"
      status=1
      continue
    fi
    directed "case_$name" "$source_file"
    code=$?
    if [ "$code" -eq 1 ]; then
      echo "  directed cases failed, as they must"
    else
      echo "FAIL: the directed cases did not fail on $name"
      status=1
    fi
  done
fi

# Every wrong table must fail both checks
if [ "$mode" = cases ] || [ "$mode" = all ]; then
  for patch in "$here"/cases/*.patch; do
    name=$(basename "$patch" .patch)
    variant="$out/case_$name/egq_entry_table.v"
    mkdir -p "$(dirname "$variant")"
    echo "case: $name"
    if ! patch -s -o - rtl/egq_entry_table.v "$patch" >"$variant" 2>"$out/case_$name/patch.log"; then
      echo "FAIL: $name does not apply, see $out/case_$name/patch.log"
      status=1
      continue
    fi
    lockstep "case_$name" "$variant" 32 20000 "1"
    code=$?
    if [ "$code" -eq 1 ]; then
      echo "  lock-step test failed, as it must"
    else
      echo "FAIL: the lock-step test did not fail on $name"
      status=1
    fi
    formal "case_$name" "$variant" 8 8
    code=$?
    if [ "$code" -eq 1 ]; then
      echo "  bounded check failed, as it must"
    else
      echo "FAIL: the bounded check did not fail on $name"
      status=1
    fi
  done
fi

if [ "$status" -eq 0 ]; then
  echo "PASS: entry table $mode"
else
  echo "FAIL: entry table $mode"
fi
exit $status
