#!/usr/bin/env python3
"""Inputs of the IR drop split, written as Tcl for flow/ir_split.tcl."""
import argparse
import csv
import gzip
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    sys.exit(f"FAIL ir_split inputs: {text}")


def tcl_word(text):
    return re.sub(r'([\[\]{}$\\";\s])', r"\\\1", text)


def read_power(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    power = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
        try:
            numbers = [float(field) for field in row[2:]]
        except ValueError:
            fail(f"{path} line {number} has a field that is no number")
        if row[0] in power:
            fail(f"{path} line {number} repeats the instance {row[0]}")
        power[row[0]] = {"cell": row[1], "liberty": numbers[-1]}
    if not power:
        fail(f"{path} has no instances")
    return power


def supply_volts(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        match = re.search(r'\bnom_voltage\s*:\s*"?([\d.]+)', handle.read())
    if not match:
        fail(f"{path} states no nom_voltage")
    return float(match[1])


def signoff_watts(path):
    with open(path) as handle:
        match = re.search(r"^set ::so::watts \[list (.*)\]$", handle.read(), re.M)
    if not match:
        fail(f"{path} sets no ::so::watts list")
    words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', match[1])]
    if len(words) % 2:
        fail(f"{path} has an odd ::so::watts list")
    return {name: float(value) for name, value in zip(words[::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instance power table, as sign-off's power/instances.tsv")
    parser.add_argument("--limits", required=True, help="sign-off limits, with [power] macro_mw and [limits] ir_drop_pct")
    parser.add_argument("--sources", required=True, help="power.sources of each net")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the corner, for its nom_voltage")
    parser.add_argument("--macro-power", required=True, choices=["liberty", "estimate"],
                        help="Liberty power plus the estimate, as sign-off adds them, or the estimate alone")
    parser.add_argument("--signoff", action="append", default=[], help="a sign-off NET.tcl whose watts must be these")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    power_path, limits_path, sources_path = arguments.power, arguments.limits, arguments.sources
    macro_power, out = arguments.macro_power, arguments.out

    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    estimates = limits.get("power", {}).get("macro_mw", {})
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if not estimates:
        fail(f"{limits_path} has no [power] macro_mw")
    if limit_pct is None:
        fail(f"{limits_path} has no [limits] ir_drop_pct")
    if not sources:
        fail(f"{sources_path} has no power.sources")
    for net, points in sources.items():
        if not points or not all(len(point) == 3 and isinstance(point[0], str) for point in points):
            fail(f"power.sources.{net} is not a list of [layer, x, y]")

    # Take sign-off's per-instance watts: the table's total, plus the macro's estimate
    power = read_power(power_path)
    watts = {}
    macros = {}
    for name, entry in power.items():
        estimate = estimates.get(entry["cell"])
        if estimate is None:
            total = entry["liberty"]
        else:
            macros[name] = (entry["cell"], entry["liberty"], estimate * 1e-3)
            total = estimate * 1e-3 + (entry["liberty"] if macro_power == "liberty" else 0.0)
        if total < 0:
            fail(f"{name} has a negative power {total}")
        if total > 0:
            watts[name] = total
    if not macros:
        fail(f"no instance of {', '.join(estimates)} in {power_path}")

    # Compare with the watts that sign-off gave the solver
    for path in arguments.signoff:
        theirs = signoff_watts(path)
        if theirs.keys() != watts.keys():
            extra, lost = sorted(watts.keys() - theirs.keys()), sorted(theirs.keys() - watts.keys())
            fail(f"{len(extra)} instances with power here and {len(lost)} in {path} differ, such as {(extra + lost)[0]}")
        off = max(watts, key=lambda name: abs(watts[name] - theirs[name]) / max(theirs[name], 1e-30))
        if abs(watts[off] - theirs[off]) > 1e-9 * theirs[off]:
            fail(f"{off} has {watts[off]!r} W here and {theirs[off]!r} W in {path}")
        print(f"ir_split inputs: the {len(watts)} powers are sign-off's in {path}")

    with open(out, "w") as handle:
        handle.write(f"# Written by flow/ir_split.py from {power_path}, {limits_path} and {sources_path}\n")
        handle.write(f"set ir_volts {supply_volts(arguments.liberty)!r}\n")
        handle.write(f"set ir_limit_pct {float(limit_pct)!r}\n")
        handle.write(f"set ir_macro_power {macro_power}\n")
        handle.write("set ir_macros [dict create")
        for name, (cell, liberty, estimate) in sorted(macros.items()):
            handle.write(f" \\\n    {tcl_word(name)} [list {cell} {liberty!r} {estimate!r}]")
        handle.write("]\n")
        handle.write("set ir_sources [dict create")
        for net, points in sources.items():
            words = " ".join(f"{{{layer} {float(x)!r} {float(y)!r}}}" for layer, x, y in points)
            handle.write(f" \\\n    {tcl_word(net)} {{{words}}}")
        handle.write("]\n")
        handle.write("set ir_watts [dict create")
        for name, total in watts.items():
            handle.write(f" \\\n    {tcl_word(name)} {total!r}")
        handle.write("]\n")
    total = sum(watts.values())
    print(f"ir_split inputs: {len(watts)} instances with power, {len(macros)} macros, {total * 1e3:.3f} mW in all, "
          f"macro power {macro_power}, wrote {out}")


if __name__ == "__main__":
    main()
