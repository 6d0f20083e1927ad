#!/usr/bin/env bash
# IR drop split against bad inputs
#
# Usage: tests/cases/ir_split_cases.sh DATABASE POWER_TSV SOURCES_TOML SIGNOFF_IR_FOLDER WORKDIR
#
# Each case spoils one input of flow/ir_split.tcl and must end in its own failure message.
# The power table, the sources and the sign-off ir folder must be those of the sign-off run on DATABASE.
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 DATABASE POWER_TSV SOURCES_TOML SIGNOFF_IR_FOLDER WORKDIR" >&2
  exit 2
fi
database=$1
power=$2
sources=$3
signoff=$4
work=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
mkdir -p "$work"
misses=0

# Run the split with the given settings and expect it to fail with the given message
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "ir_split_cases: $name"
  env IR_DB="$database" IR_POWER="$power" IR_SOURCES="$sources" IR_OUT="$work/$name" IR_NETS=VDD IR_MACRO_POWER=liberty IR_SPLIT=none \
    IR_THREADS=4 "$@" openroad -no_init -no_splash -threads 4 -exit "$root/flow/ir_split.tcl" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL ir_split.*$pattern" "$work/$name.log"; then
    echo "  failed as it must: $(grep -m1 '^FAIL ir_split' "$work/$name.log")"
  else
    echo "  MISS: exit status $status, no FAIL line matching \"$pattern\" in $work/$name.log"
    misses=$((misses + 1))
  fi
}

# Run the split with the given settings and expect it to pass
expect_pass() {
  local name=$1
  shift
  echo "ir_split_cases: $name"
  if env IR_DB="$database" IR_POWER="$power" IR_SOURCES="$sources" IR_OUT="$work/$name" IR_NETS=VDD IR_MACRO_POWER=liberty \
    IR_SPLIT=none IR_THREADS=4 "$@" openroad -no_init -no_splash -threads 4 -exit "$root/flow/ir_split.tcl" > "$work/$name.log" 2>&1; then
    echo "  passed: $(grep -m1 '^Baseline' "$work/$name.log")"
  else
    echo "  MISS: the unspoiled inputs failed, see $work/$name.log"
    misses=$((misses + 1))
  fi
}

# Write the spoiled power tables
head -1 "$power" | sed 's/total_w/sum_w/' > "$work/bad_header.tsv"
tail -n +2 "$power" >> "$work/bad_header.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { print; next } { for (i = 3; i <= 6; i++) $i = $i / 2; print }' "$power" > "$work/half_power.tsv"
cp "$power" "$work/stray_instance.tsv"
printf 'stray_buffer\tBUFx2_ASAP7_75t_R\t1e-06\t1e-06\t1e-09\t2.001e-06\n' >> "$work/stray_instance.tsv"

# Write the spoiled sources: the first VDD point moved onto a VSS strap, and VDD fed along one strap alone
python3 - "$sources" "$work" <<'PY'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]


def write(path, nets):
    with open(path, "w") as handle:
        for net, points in nets.items():
            handle.write(f"power.sources.{net} = [\n")
            handle.writelines(f'  ["{layer}", {x:.3f}, {y:.3f}],\n' for layer, x, y in points)
            handle.write("]\n")


first = sources["VDD"][0]
moved = [[first[0], sources["VSS"][0][1], first[2]]] + sources["VDD"][1:]
write(f"{sys.argv[2]}/source_off_strap.toml", {**sources, "VDD": moved})
write(f"{sys.argv[2]}/fewer_sources.toml", {**sources, "VDD": [point for point in sources["VDD"] if point[1] == first[1]]})
PY

expect_pass unspoiled IR_SIGNOFF="$signoff"
expect_fail bad_header "does not start with the columns" IR_POWER="$work/bad_header.tsv"
expect_fail stray_instance "instances are no loads of the database" IR_POWER="$work/stray_instance.tsv"
expect_fail source_off_strap "lies on no M9 wire of VDD" IR_SOURCES="$work/source_off_strap.toml"
expect_fail half_power "W here and .* W in" IR_POWER="$work/half_power.tsv" IR_SIGNOFF="$signoff"
expect_fail fewer_sources "is not sign-off's" IR_SOURCES="$work/fewer_sources.toml" IR_SIGNOFF="$signoff"
expect_fail uncovered_layers "outside the split" IR_LAYERS="M9 M8"
expect_fail no_m1_rails "changed the VDD rails" IR_PDN="$cases/ir_split_no_m1_rails.tcl"
expect_fail wide_straps "M9 strap of VDD .* wide, over 2.000 um" IR_PDN="$cases/ir_split_wide_straps.tcl"
expect_fail close_straps "apart, under the 1.000 um" IR_PDN="$cases/ir_split_close_straps.tcl"

if [ $misses -ne 0 ]; then
  echo "FAIL ir_split_cases: $misses cases did not fail as they must"
  exit 1
fi
echo "PASS ir_split_cases: every spoiled input was caught"
