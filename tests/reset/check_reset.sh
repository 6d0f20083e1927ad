#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: tests/reset/check_reset.sh NETLIST WORKDIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST WORKDIR" >&2
  exit 2
fi
netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ ! -s "$netlist" ]; then
  echo "FAIL four_state_reset: $netlist is missing or empty"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL four_state_reset: FLOW_HOME is not set"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/reset_dut.vh" "$work/cells_vt.v" "$work/models.txt" "$work/reset.vvp" "$work/sim.log"

# Connect the ports and model the cells
echo "four_state_reset: netlist $netlist"
python3 "$here/prepare.py" --netlist "$netlist" --work "$work" || {
  echo "FAIL four_state_reset: could not prepare the testbench"
  exit 1
}
mapfile -t models < "$work/models.txt"

# Compile with the platform's cell models
# Icarus reports each edge-sensitive ifnone path of the sequential models as unsupported. Those are
# timing arcs only, so the messages are filtered from the log shown.
echo "four_state_reset: compiling"
start=$(date +%s)
if ! iverilog -g2005 -o "$work/reset.vvp" -s reset_tb -I "$work" \
    "$here/reset_tb.v" "$netlist" "$work/cells_vt.v" "${models[@]}" \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" \
    "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v" > "$work/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | tail -20
  echo "FAIL four_state_reset: compile failed, see $work/compile.log"
  exit 1
fi

# Run, with a bound well above the usual run time
echo "four_state_reset: simulating"
status=0
timeout 900 vvp -n "$work/reset.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
echo "four_state_reset: compile and run took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  echo "FAIL four_state_reset: simulation exited with status $status"
  exit 1
fi
if ! grep -q "^FIGURE four_state_unknown_outputs [0-9]*$" "$work/sim.log"; then
  echo "FAIL four_state_reset: no result in the simulation log"
  exit 1
fi
if ! grep -q "^PASS four_state_reset$" "$work/sim.log" || grep -q "^FAIL" "$work/sim.log"; then
  exit 1
fi
