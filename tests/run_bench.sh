#!/usr/bin/env bash
# Hazelwood-EGQ testbench runs
#
# Usage: tests/run_bench.sh [--rtl DIR] [--tb DIR] [--entries N] [--out DIR] [RUN]   e.g. tests/run_bench.sh test=credits
#   --rtl DIR      take the design sources from DIR instead of rtl/, by file name
#   --tb DIR       take the testbench sources from DIR instead of tests/tb/
#   --entries N    build with HEADER_ENTRIES = N instead of the design's default
#   --out DIR      build and run in DIR instead of build/bench
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench
rtl_dir=""
tb_dir=tests/tb
entries=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=${2:?--rtl needs a folder}; shift 2 ;;
    --tb) tb_dir=${2:?--tb needs a folder}; shift 2 ;;
    --entries) entries=${2:?--entries needs a number}; shift 2 ;;
    --out) out=${2:?--out needs a folder}; shift 2 ;;
    *) break ;;
  esac
done
mkdir -p "$out"
for source_file in tb_hazelwood_egq.sv egq_row_census.sv; do
  if [ ! -f "$tb_dir/$source_file" ]; then
    echo "bench: $tb_dir/$source_file not found"
    exit 1
  fi
done
if [ "$tb_dir" != tests/tb ]; then
  echo "bench: testbench sources from $tb_dir"
fi

# Read the sources and runs from the design description
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
if [ -n "$rtl_dir" ]; then
  for i in "${!rtl[@]}"; do
    source_file="$rtl_dir/$(basename "${rtl[$i]}")"
    if [ ! -f "$source_file" ]; then
      echo "bench: $source_file not found"
      exit 1
    fi
    rtl[$i]=$source_file
  done
  echo "bench: design sources from $rtl_dir"
fi

# Change the table size in a copy of the top
# The bench gets the same size, and the row census holds the two equal.
size_option=()
if [ -n "$entries" ]; then
  if ! [[ "$entries" =~ ^[0-9]+$ ]] || [ "$entries" -lt 32 ] || [ "$entries" -gt 64 ]; then
    echo "bench: --entries $entries is outside 32 to 64"
    exit 1
  fi
  top_found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = hazelwood_egq.v ]; then
      top_found=1
      mkdir -p "$out/entries"
      sed -E "s/^(\s*parameter\s+HEADER_ENTRIES\s*=\s*)[0-9]+/\1$entries/" "${rtl[$i]}" > "$out/entries/hazelwood_egq.v"
      if ! grep -q -E "^\s*parameter\s+HEADER_ENTRIES\s*=\s*$entries\b" "$out/entries/hazelwood_egq.v"; then
        echo "bench: no HEADER_ENTRIES default found in ${rtl[$i]}"
        exit 1
      fi
      rtl[$i]=$out/entries/hazelwood_egq.v
    fi
  done
  if [ "$top_found" -eq 0 ]; then
    echo "bench: hazelwood_egq.v is not among the design sources"
    exit 1
  fi
  size_option=(-GHEADER_ENTRIES="$entries")
  echo "bench: HEADER_ENTRIES = $entries"
fi

mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
models=(models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$out/cells.v")

# Model the kit's clock gate from its function, as the sign-off tool does
# from the Liberty view
cat > "$out/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS

# Build the bench, with the row census bound into the design
# The C++ is compiled unoptimized, because the test tasks become one function
# that takes minutes to optimize, while the runs still take seconds.
echo "bench: building with Verilator in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module tb_hazelwood_egq -I"$tb_dir" "${size_option[@]}" \
  --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${rtl[@]}" "${models[@]}" "$tb_dir/tb_hazelwood_egq.sv" "$tb_dir/egq_row_census.sv" > "$out/build.log" 2>&1 || {
  grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  exit 1
}

# Run each entry, or the one named
failed=0
ran=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ] && [ "$name" != "$1" ] && [ "$name" != "test=$1" ]; then
    continue
  fi
  log="$out/run.${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $plusargs +row_census +period_ns=1.25 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  ran=$((ran + 1))
  printf '%-24s %s  %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E '^ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
done

if [ "$ran" -eq 0 ]; then
  echo "bench: no run named $1"
  exit 1
fi
echo "$((ran - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
