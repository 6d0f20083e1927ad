#!/bin/bash
# Read unit testbench, top-level smoke test and lint
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit_read
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
seeds="${SEEDS:-1 2 3}"

echo "lint: hazelwood_egq with every unit"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module hazelwood_egq \
  tests/unit/read/lint.vlt $design $models -v "$cells"
echo "  clean"

echo "build: tb_egq_read"
iverilog -g2005 -o "$out/tb_egq_read.vvp" \
  tests/unit/read/tb_egq_read.v rtl/egq_read.v rtl/egq_secded_dec.v rtl/egq_secded_enc.v \
  rtl/egq_ram_128x64.v rtl/egq_ram_64x64.v $models

status=0
for seed in $seeds; do
  echo "run: tb_egq_read, seed $seed"
  vvp -n "$out/tb_egq_read.vvp" +seed="$seed" | tee "$out/tb_egq_read_$seed.log"
  grep -q "^PASS tb_egq_read" "$out/tb_egq_read_$seed.log" || status=1
done

# The PDK cell models use specify constructs that Icarus only warns about
echo "build: tb_top_smoke"
rm -f "$out/tb_top_smoke.vvp"
iverilog -g2005 -o "$out/tb_top_smoke.vvp" tests/unit/read/tb_top_smoke.v $design $models -l "$cells" \
  2>&1 | grep -v "sorry: ifnone" || true
test -s "$out/tb_top_smoke.vvp"

echo "run: tb_top_smoke"
vvp -n "$out/tb_top_smoke.vvp" | tee "$out/tb_top_smoke.log"
grep -q "^PASS tb_top_smoke" "$out/tb_top_smoke.log" || status=1

exit $status
