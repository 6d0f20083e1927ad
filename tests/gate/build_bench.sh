#!/usr/bin/env bash
# Testbench build for the power runs, on the netlist or on the RTL
#
# Usage: tests/gate/build_bench.sh NETLIST|rtl WORKDIR [EXTRA_SOURCE...]
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST|rtl WORKDIR [EXTRA_SOURCE...]" >&2
  exit 2
fi
netlist=$1
work=$2
shift 2
extra=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
if [ "$netlist" = rtl ]; then
  mapfile -t design < <(cd "$root" && python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  design=("${design[@]/#/$root/}")
  models=("$root/rtl/egq_icg.v")
  trace=()
else
  if [ ! -s "$netlist" ]; then
    echo "bench: FAIL, $netlist is missing or empty"
    exit 1
  fi
  design=("$work/netlist.v" "$work/wrapper.v")
  models=("$netlist")
  # Underscore names are traced too, since the synthesized nets use them
  trace=(--trace-vcd --trace-underscore)
fi

# Models of the cells in the netlist, from the typical Liberty functions of every flavor
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
python3 "$root/tests/gate/cell_models.py" --netlist "${models[0]}" --output "$work/cells.v" "${libs[@]}"

# Rename the netlist's top and wrap it in the RTL's ports
if [ "$netlist" != rtl ]; then
  python3 "$root/tests/gate/wrap_netlist.py" --netlist "$netlist" --renamed "$work/netlist.v" --wrapper "$work/wrapper.v"
fi

# Skip the build when nothing changed
stamp=$( { verilator --version; sha256sum "$0" "$work/cells.v" "${design[@]}" "$root"/models/fakeregfile_*.v \
  "$root"/tests/tb/* "$root/tests/gate/power_probes.sv" "${extra[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/bench" ] && [ "$(cat "$work/bench.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "bench: up to date in $work"
  exit 0
fi
rm -f "$work/bench.stamp"

# Build, with activity tracing for the netlist
# The C++ is compiled unoptimized, because the testbench's test tasks become one function that takes
# minutes to optimize, while the unoptimized runs still take seconds.
echo "bench: building with Verilator, see $work/build.log"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module tb_hazelwood_egq -I"$root/tests/tb" \
  "${trace[@]}" --Mdir "$work/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${design[@]}" "$work/cells.v" "$root/models/fakeregfile_128x64.v" \
  "$root/models/fakeregfile_64x64.v" "$root/tests/tb/tb_hazelwood_egq.sv" "$root/tests/gate/power_probes.sv" \
  "${extra[@]}" > "$work/build.log" 2>&1 || {
  grep -m 20 '%Error' "$work/build.log" || tail -20 "$work/build.log"
  echo "bench: FAIL, build failed, see $work/build.log"
  exit 1
}
echo "$stamp" > "$work/bench.stamp"
echo "bench: built in $(( $(date +%s) - start )) s"
