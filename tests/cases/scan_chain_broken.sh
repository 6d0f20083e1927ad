#!/usr/bin/env bash
# Scan check against a broken and an inverted chain
#
# Usage: tests/cases/scan_chain_broken.sh NETLIST CHAINS WORKDIR
#
# Chain 3 gets an inversion at its scan input buffer and chain 5 loses the scan
# input of the flop that drives its scan output. The check must fail on exactly
# those two chains and pass the rest.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS WORKDIR" >&2
  exit 2
fi
netlist=$1
chains=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

# Write the faulty netlist
echo "scan_chain_broken: inverting chain 3 and breaking chain 5"
python3 - "$netlist" "$work/faulty.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()

# Invert chain 3 at its scan input buffer, whose input is the port bit (escaped or a vector bit) or the net of
# a port buffer that the flow put in front of it
text, count = re.subn(r"(scan_in_buffer_3 \(\.A\()(\\\S+ |[\w$\[\]]+)\s*\)", r"\1~\2)", text)
if count != 1:
    sys.exit("scan_chain_broken: scan_in_buffer_3 not found")

# Tie the scan input of the flop that drives chain 5's output buffer, found back through any repair buffers
driver = re.search(r"scan_out_buffer_5 \(\.A\(([^)]+?)\s*\)", text)
if not driver:
    sys.exit("scan_chain_broken: scan_out_buffer_5 not found")
net = driver.group(1).strip()
for _ in range(20):
    flop = re.search(r"(SDFH\w+\s+\S+\s+\([^;]*?\.QN\(" + re.escape(net) + r"\s*\)[^;]*;)", text)
    if flop:
        break
    buffer = re.search(r"BUF\w+\s+\S+\s+\(\.A\(([^)]+?)\s*\),\s*\.Y\(" + re.escape(net) + r"\s*\)\);", text)
    if not buffer:
        sys.exit(f"scan_chain_broken: no scan flop or buffer drives {net}")
    net = buffer.group(1).strip()
else:
    sys.exit("scan_chain_broken: no scan flop found behind chain 5's output")
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(1))
if count != 1:
    sys.exit("scan_chain_broken: the last flop of chain 5 has no scan input")
text = text.replace(flop.group(1), broken)
open(sys.argv[2], "w").write(text)
PY

# Run the check, which must fail on chains 3 and 5 alone
if "$root/tests/check_scan_chains.sh" "$work/faulty.v" "$chains" "$work" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL scan_chain_broken: the check passed a broken and an inverted chain"
  exit 1
fi
cat "$work/check.log"
failing=$(sed -n 's/^FAIL chain \([0-9]*\) .*/\1/p' "$work/check.log" | tr '\n' ' ')
if [ "$failing" != "3 5 " ]; then
  echo "FAIL scan_chain_broken: the check failed chains '${failing}', expected '3 5'"
  exit 1
fi
echo "PASS scan_chain_broken: the check failed chains 3 and 5 and no other"
