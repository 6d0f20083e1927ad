#!/usr/bin/env bash
# Scan chain shift check
#
# Usage: tests/check_scan_chains.sh NETLIST CHAINS WORKDIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS WORKDIR" >&2
  exit 2
fi
netlist=$1
chains=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "check_scan_chains: $file is missing or empty" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Build cell models from the typical Liberty functions of every flavor
echo "check_scan_chains: cell models from Liberty"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
    zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/$group.lib"
    reads+="read_liberty -ignore_miss_func $work/$group.lib; "
  done
  reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
done
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v"

# Write the testbench and the clock gate models
python3 "$root/tests/check_scan_chains.py" --netlist "$netlist" --chains "$chains" --bench "$work/bench.v"

# Shift a random pattern through every chain with scan enable and test mode high
echo "check_scan_chains: compiling"
iverilog -g2005 -o "$work/bench.vvp" -s check_scan_chains_tb "$work/bench.v" "$work/cells.v" \
  "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v" "$netlist" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "check_scan_chains: compile failed, see $work/compile.log"
  exit 1
}
echo "check_scan_chains: shifting"
vvp -n "$work/bench.vvp" > "$work/shift.log" 2>&1 || {
  tail -20 "$work/shift.log"
  echo "check_scan_chains: simulation failed"
  exit 1
}

# Every chain must show its pattern after exactly its length, with its own polarity
python3 "$root/tests/check_scan_chains.py" --netlist "$netlist" --chains "$chains" --log "$work/shift.log"
