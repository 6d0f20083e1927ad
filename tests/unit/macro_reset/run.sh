#!/bin/bash
# Register-file enables through a core reset, four-state RTL simulation
#
# Usage: tests/unit/macro_reset/run.sh [design|cases|all]   (default all)
#   design  rtl/ as written must pass
#   cases   each tests/cases/macro_reset_*.patch applied to a copy of rtl/ must fail
# MACRO_RESET_OUT names the build folder.
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

mode=${1:-all}
case "$mode" in
  design|cases|all) ;;
  *) echo "FAIL: unknown mode $mode (design, cases or all)"; exit 1 ;;
esac
here=tests/unit/macro_reset
out=${MACRO_RESET_OUT:-build/unit_macro_reset}
passed=0
failed=0

for tool in iverilog vvp python3 patch timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Build and run the test on one copy of the design sources
# Arguments: label, source folder. Returns 0 on PASS, 1 on FAIL, 2 with no verdict or no build.
run() {
  local label=$1 source=$2 dir="$out/$1" files models code
  mkdir -p "$dir"
  files=$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$source")
  models=$(python3 -c 'import json; print(" ".join("models/%s.v" % m for m in json.load(open("design.json"))["macros"]))')
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -o "$dir/tb.vvp" -s tb_macro_reset $files $models tests/unit/gating/icg_cell.sv "$here/tb_macro_reset.sv" \
      >"$dir/build.log" 2>&1; then
    head -20 "$dir/build.log" | sed 's/^/    /'
    echo "    $label: no build"
    return 2
  fi
  timeout -k 10 600 vvp -n "$dir/tb.vvp" >"$dir/sim.log" 2>&1
  code=$?
  grep -E '^(ERROR|checked|PASS|FAIL)' "$dir/sim.log" | head -6 | cut -c1-200 | sed 's/^/    /'
  if [ "$code" -eq 0 ] && grep -q '^PASS:' "$dir/sim.log" && ! grep -q '^FAIL' "$dir/sim.log"; then
    return 0
  fi
  grep -q '^FAIL' "$dir/sim.log" && return 1
  echo "    no verdict (exit $code), log $dir/sim.log"
  return 2
}

source_rtl="$out/rtl"
rm -rf "$source_rtl"
cp -r rtl "$source_rtl"

echo "design: rtl/"
run design "$source_rtl"
design=$?
if [ "$mode" != cases ]; then
  if [ "$design" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "  design: FAIL"; fi
fi

if [ "$mode" != design ]; then
  shopt -s nullglob
  patches=(tests/cases/macro_reset_*.patch)
  if [ ${#patches[@]} -eq 0 ]; then
    echo "FAIL: no tests/cases/macro_reset_*.patch found"
    exit 1
  fi
  for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    work="$out/$name"
    echo "case: $name"
    rm -rf "$work/rtl"
    mkdir -p "$work"
    cp -r "$source_rtl" "$work/rtl"
    if ! patch --batch --silent -p1 -d "$work" <"$patch_file" || diff -rq "$source_rtl" "$work/rtl" >/dev/null; then
      echo "  $name: FAIL, $patch_file does not apply to rtl/ or changes nothing"
      failed=$((failed + 1))
      continue
    fi
    run "$name" "$work/rtl"
    code=$?
    if [ "$code" -eq 1 ] && [ "$design" -eq 0 ]; then
      echo "  $name: caught"
      passed=$((passed + 1))
    else
      echo "  $name: FAIL, not caught (the design as written must pass and the case must fail)"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "PASS: register-file reset test, $mode"
  exit 0
fi
echo "FAIL: register-file reset test, $mode"
exit 1
