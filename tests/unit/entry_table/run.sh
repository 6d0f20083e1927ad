#!/bin/bash
# Entry table lock-step test against the table of the RTL freeze
#
# Usage: tests/unit/entry_table/run.sh [lockstep|formal|cases|all]
#   lockstep  simulate both tables on the same traffic and compare every output (default)
#   formal    bounded check of the same with SymbiYosys
#   cases     each wrong table in cases/ must fail the lock-step test and the bounded check
# REFERENCE names the revision of rtl/egq_entry_table.v to compare against.
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

mode=${1:-lockstep}
here=tests/unit/entry_table
out=build/unit_entry_table
reference=${REFERENCE:-bab6e9a}
mkdir -p "$out"
status=0

# Take the reference table from git, renamed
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
