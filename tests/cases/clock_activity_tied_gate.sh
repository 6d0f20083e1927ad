#!/usr/bin/env bash
# Root clock gate tied open in a copy of the netlist
#
# Usage: tests/cases/clock_activity_tied_gate.sh NETLIST CLOCK_OUT REVISION MACRO_LIBS [ROOT] [TEST]
#   CLOCK_OUT holds the RTL probe bench and runs of make clock_terms
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 NETLIST CLOCK_OUT REVISION MACRO_LIBS [ROOT] [TEST]" >&2
  exit 2
fi
netlist=$1
clock_out=$2
revision=$3
macro_libs=$4
gate=${5:-read}
test=${6:-partial}
root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$(mkdir -p "$clock_out/tied_gate" && cd "$clock_out/tied_gate" && pwd)
report=$case_dir/check.txt
instance="clock_ctrl.${gate}_gate.gate"

# Tie the root gate's ENA to logic 1 in a copy of the netlist
python3 - "$netlist" "$case_dir/tied.v" "$instance" <<'EOF'
import re
import sys

source, target, instance = sys.argv[1:]
text = open(source).read()
statement = re.compile(r"(\\" + re.escape(instance) + r"\s+\([^;]*?\.ENA\()(\\\S+\s|[^()\s]+)(\s*\))")
tied, count = statement.subn(r"\g<1>1'b1\g<3>", text)
if count != 1:
    sys.exit(f"tied gate: FAIL, found {count} ENA connections of {instance}")
open(target, "w").write(tied)
print(f"tied gate: ENA of {instance} tied to 1'b1 in {target}")
EOF

# Build the netlist bench and rerun the window, which the RTL probe bench gives
mkdir -p "$case_dir/benches"
ln -sfn "$(cd "$clock_out/rtl" && pwd)" "$case_dir/benches/rtl"
"$root/tests/gate/build_bench.sh" "$case_dir/tied.v" "$case_dir/benches/gate"
env -u POWER_SPEF "$root/tests/gate/power_run.sh" --power "$case_dir/tied.v" "$case_dir/benches" "$case_dir/$test" "$test"

echo "clock_activity_tied_gate: the check must fail on the $gate root"
if "$root/tests/gate/clock_activity.py" check --revision "$revision" --netlist "$case_dir/tied.v" \
    --macro-libs "$macro_libs" --runs "$case_dir" --rtl "$clock_out" --output "$case_dir/check" --tests "$test" \
    > "$report"; then
  cat "$report"
  echo "clock_activity_tied_gate: FAIL, the check passed a root gate tied open"
  exit 1
fi
sed -n '/^Root gate edges/,/^$/p' "$report"
grep '^FAIL' "$report"
if ! grep -q "^FAIL test=$test: the $gate root passes" "$report"; then
  echo "clock_activity_tied_gate: FAIL, the check failed without rejecting the $gate root's edges"
  exit 1
fi
echo "clock_activity_tied_gate: PASS, the check rejects the tied $gate root"
