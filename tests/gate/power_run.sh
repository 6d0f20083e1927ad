#!/usr/bin/env bash
# One gate-level run of the testbench, with its activity and power when asked
#
# Usage: tests/gate/power_run.sh [--power NETLIST] BENCHES RUNDIR TEST [PLUSARG...]
#   BENCHES holds rtl/obj/bench and gate/obj/bench from tests/gate/build_bench.sh
set -euo pipefail

netlist=""
if [ "${1:-}" = --power ]; then
  netlist=$2
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--power NETLIST] BENCHES RUNDIR TEST [PLUSARG...]" >&2
  exit 2
fi
benches=$1
run=$2
test=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$(basename "$run")
mkdir -p "$run"
rm -f "$run"/*.log "$run"/*.vcd "$run/power.json"

case $test in
  idle) prefix=idle ;;
  full_load) prefix=load ;;
  partial) prefix=partial ;;
  *) echo "$name: FAIL, test=$test has no power window"; exit 1 ;;
esac

# Take the window from the same run on the RTL, which is cycle for cycle the same
"$benches/rtl/obj/bench" +verilator+seed+1 +test="$test" +period_ns=1.25 > "$run/rtl.log" 2>&1 || true
start_ns=$(awk -v key="${prefix}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$run/rtl.log")
end_ns=$(awk -v key="${prefix}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$run/rtl.log")
if ! grep -q '^BENCH PASS' "$run/rtl.log" || [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
  echo "$name: FAIL, the RTL run of test=$test gave no window, see $run/rtl.log"
  exit 1
fi
echo "$name: test=$test window $start_ns to $end_ns ns"

# Run the netlist, dumping activity from the window start
dump=()
if [ -n "$netlist" ]; then
  dump=(+activity_vcd="$run/dump.vcd")
fi
begin=$(date +%s)
"$benches/gate/obj/bench" +verilator+seed+1 +test="$test" +period_ns=1.25 +window_start_ns="$start_ns" \
  +window_end_ns="$end_ns" "${dump[@]}" "$@" > "$run/bench.log" 2>&1 || true
seconds=$(( $(date +%s) - begin ))
verdict=$(grep -m 1 '^BENCH ' "$run/bench.log" || echo "no verdict")
echo "$name: gate-level run took $seconds s: $verdict"
if [ -z "$netlist" ]; then
  exit 0
fi

# Keep the window's activity
if [ ! -s "$run/dump.vcd" ]; then
  echo "$name: FAIL, no activity dump"
  exit 1
fi
echo "$name: activity dump of $(du -h "$run/dump.vcd" | cut -f1)"
python3 "$root/tests/gate/trim_vcd.py" "$run/dump.vcd" "$run/activity.vcd" --start-ns "$start_ns" --end-ns "$end_ns"
rm -f "$run/dump.vcd"

# Measure power from the window's activity
begin=$(date +%s)
POWER_NETLIST=$netlist POWER_VCD=$run/activity.vcd POWER_SCOPE=${POWER_SCOPE:-tb_hazelwood_egq/dut/gates} \
  POWER_JSON=$run/power.json TMPDIR=/tmp \
  openroad -no_init -no_splash -exit "$root/tests/gate/power.tcl" > "$run/power.log" 2>&1 || {
  tail -20 "$run/power.log"
  echo "$name: FAIL, power run failed, see $run/power.log"
  exit 1
}
grep -E '^power:|^Total|^Macro|^vcd|^unannotated' "$run/power.log" | sed "s/^/$name: /"
echo "$name: power took $(( $(date +%s) - begin )) s"
