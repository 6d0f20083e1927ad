#!/bin/bash
# Write side unit test
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit_write
mkdir -p "$out"

rtl="rtl/egq_sync.v rtl/egq_secded_enc.v rtl/egq_secded_dec.v rtl/egq_ram_128x64.v rtl/egq_ram_64x64.v
     rtl/egq_ingress.v rtl/egq_line_alloc.v rtl/egq_config.v rtl/egq_write.v"
models="models/fakeregfile_128x64.v models/fakeregfile_64x64.v"

echo "lint: verilator -Wall on the write side"
lint_ok=1
for top in egq_ingress egq_write egq_line_alloc egq_config egq_secded_dec egq_ram_128x64 egq_ram_64x64; do
  if ! verilator --lint-only -Wall --top-module "$top" $rtl $models >"$out/lint_$top.log" 2>&1; then
    echo "  $top: warnings, see $out/lint_$top.log"
    lint_ok=0
  fi
done

echo "compile: iverilog"
if ! iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_write.vvp" -s tb_write $rtl $models tests/unit/write/tb_write.v >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "FAIL: testbench does not compile"
  exit 1
fi

echo "simulate: tb_write with 48 header entries"
vvp -n "$out/tb_write.vvp" | tee "$out/sim.log"

# Repeat at the ends of the legal range of HEADER_ENTRIES
for entries in 32 64; do
  echo "simulate: tb_write with $entries header entries"
  if ! iverilog -g2005 -Wall -Wno-timescale -P tb_write.ENTRIES=$entries -o "$out/tb_write_$entries.vvp" -s tb_write $rtl $models tests/unit/write/tb_write.v >>"$out/compile.log" 2>&1; then
    echo "FAIL: testbench does not compile with $entries entries"
    exit 1
  fi
  vvp -n "$out/tb_write_$entries.vvp" >"$out/sim_$entries.log"
  grep -E '^(PASS|FAIL)|most entries|pool-limited' "$out/sim_$entries.log" | sed 's/^/  /'
done

if [ "$lint_ok" -ne 1 ]; then
  echo "FAIL: lint"
  exit 1
fi
for log in "$out/sim.log" "$out/sim_32.log" "$out/sim_64.log"; do
  if ! grep -E '^(PASS|FAIL)' "$log" | tail -n 1 | grep -q '^PASS'; then
    echo "FAIL: simulation, see $log"
    exit 1
  fi
done
echo "PASS: write side unit test"
