#!/bin/bash
# Issue side unit test: lint and simulate, or with "synth" a trial synthesis and placement
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=build/unit_issue
mkdir -p "$out"
rtl="rtl/egq_entry_table.v rtl/egq_sched.v rtl/egq_credit.v"
seeds="${SEEDS:-1 2 3}"
status=0

echo "lint: verilator -Wall on each issue-side unit"
for top in egq_entry_table egq_sched egq_credit; do
  if verilator --lint-only -Wall --top-module "$top" $rtl >"$out/lint_$top.log" 2>&1; then
    echo "  $top clean"
  else
    echo "  $top: warnings, see $out/lint_$top.log"
    status=1
  fi
done

# The testbench uses simulation-only constructs, so only its lint warnings are waived
for entries in 48 32 64; do
  echo "build: tb_issue with HEADER_ENTRIES $entries"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_issue -GN="$entries" -Mdir "$out/tb_$entries" --build-jobs 4 -O2 \
      tests/unit/issue/tb_issue.v tests/unit/issue/issue_side.v $rtl >"$out/build_$entries.log" 2>&1; then
    echo "FAIL: testbench does not build, see $out/build_$entries.log"
    exit 1
  fi
  run_seeds=$seeds
  if [ "$entries" != 48 ]; then
    run_seeds=${seeds%% *}
  fi
  for seed in $run_seeds; do
    echo "run: tb_issue, HEADER_ENTRIES $entries, seed $seed"
    log="$out/tb_issue_${entries}_$seed.log"
    "$out/tb_$entries/Vtb_issue" +seed="$seed" >"$log" 2>&1
    grep -E "^(ERROR|PASS|FAIL)|picks" "$log" | sed 's/^/  /'
    grep -q "^PASS$" "$log" || status=1
  done
done

if [ "${1:-}" = synth ]; then
  synth="$out/synth"
  mkdir -p "$synth"
  echo "synth: each unit and the issue side together, at SS with LVT and SLVT cells"
  pids=""
  for top in egq_entry_table egq_sched egq_credit issue_side; do
    UNIT_TOP=$top UNIT_OUT=$synth yosys -q -c tests/unit/issue/synth.tcl >"$synth/$top.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid" || status=1
  done
  for top in egq_entry_table egq_sched egq_credit issue_side; do
    stat="$synth/${top}_stat.txt"
    if [ -s "$stat" ]; then
      printf "  %-16s %s\n" "$top" "$(grep -E 'cells$' "$stat" | awk '{print $1" cells"}'), \
$(grep -E 'DFFHQN' "$stat" | awk '{print $1" flops"}'), $(grep 'Chip area' "$stat" | awk '{print $NF" um2"}')"
    else
      echo "  $top: no statistics, see $synth/$top.log"
      status=1
    fi
  done

  echo "place: issue side alone, repair_design then repair_timing"
  if UNIT_OUT=$synth openroad -no_init -exit -threads 4 tests/unit/issue/place.tcl >"$synth/place.log" 2>&1; then
    for tag in design timing; do
      for group in loop_matrix loop_fifo loop_pointer loop_credit scan_credit scan_ready; do
        report="$synth/${tag}_$group.txt"
        printf "  %-7s %-12s %3s stages, slack %s ps\n" "$tag" "$group" \
          "$(grep -cE '^ +[0-9]+ +[0-9]+ +[0-9]+ [v^] ' "$report")" \
          "$(grep slack "$report" | awk '{print $1}')"
      done
    done
    grep cells "$synth/place_summary.txt" | sed 's/^/  /'
  else
    echo "  placement failed, see $synth/place.log"
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "PASS: issue side unit test"
else
  echo "FAIL: issue side unit test"
fi
exit $status
