#!/usr/bin/env python3
# Idle SRAM access and power ratio checks

import argparse
import json
import os
import re
import sys

IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 40.0
MIN_ANNOTATED_PCT = 95.0
MACROS = {"128x64": 9, "64x64": 3}
# Full-load power of one macro, the specification's estimate in mW
SRAM_FULL_LOAD_MW = {"128x64": 1.5, "64x64": 1.0}
WINDOWS = {"idle": "idle", "full_load": "load", "partial": "partial"}
ROLES = {"idle": "idle", "full": "full_load", "partial": "partial"}
COUNTS = ("writes", "reads", "enabled_cycles", "enable_rises")


class Failures:
    def __init__(self):
        self.lines = []

    def fail(self, text):
        self.lines.append(text)
        print(f"FAIL {text}")


def read_log(path, failures):
    if not os.path.isfile(path):
        failures.fail(f"{path} is missing")
        return None
    run = {"path": path, "figures": {}, "macros": [], "window": None, "verdict": None, "errors": []}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FIGURE "):
                parts = line.split()
                if len(parts) >= 3:
                    run["figures"][parts[1]] = parts[2]
            elif line.startswith("ACCESS "):
                parts = line.split()
                fields = dict(zip(parts[2::2], parts[3::2]))
                fields["instance"] = parts[1]
                run["macros"].append(fields)
            elif line.startswith("WINDOW start_ns"):
                parts = line.split()
                run["window"] = {key: float(value) for key, value in zip(parts[1::2], parts[2::2])}
            elif line.startswith("BENCH "):
                run["verdict"] = line
            elif line.startswith("%Error") or line.startswith("ERROR"):
                run["errors"].append(line)
    if run["verdict"] != "BENCH PASS" or run["errors"]:
        failures.fail(f"{path}: the bench did not pass ({run['verdict']}; {len(run['errors'])} error lines)")
    if run["window"] is None:
        failures.fail(f"{path}: no WINDOW line from the power probes")
    return run


def macro_name(instance):
    return re.sub(r"^tb_hazelwood_egq\.dut\.(gates\.)?", "", instance).replace("\\", "").replace(" ", "")[:-len(".access")]


def check_macro_count(run, failures):
    kinds = {kind: sum(1 for macro in run["macros"] if macro.get("kind") == kind) for kind in MACROS}
    if kinds != MACROS:
        failures.fail(f"{run['path']}: found {kinds} register-file macros, expected {MACROS}")
        return False
    return True


def idle_sram(options):
    failures = Failures()
    run = read_log(options.log, failures)
    if run is None:
        return 1
    print(f"idle SRAM: {options.log}")
    check_macro_count(run, failures)
    window = run["window"] or {}
    start = run["figures"].get("idle_start_ns")
    end = run["figures"].get("idle_end_ns")
    if start is None or end is None:
        failures.fail(f"{options.log}: no idle_start_ns and idle_end_ns figures, so this is not a test=idle run")
    elif window:
        if not window["release_ns"] <= float(start) < float(end) <= window["end_of_run_ns"]:
            failures.fail("the counted span does not contain the idle window")
    if window:
        print(f"idle SRAM: counted from core reset release at {window['release_ns']:.1f} ns to the end of the run at "
              f"{window['end_of_run_ns']:.1f} ns, which contains the idle window {start} to {end} ns")

    print(f"{'macro':28} {'kind':7} {'writes':>7} {'reads':>7} {'enabled':>8} {'rises':>6}")
    accessed = 0
    for macro in sorted(run["macros"], key=lambda item: item["instance"]):
        counts = [int(macro[key]) for key in COUNTS]
        print(f"{macro_name(macro['instance']):28} {macro['kind']:7} {counts[0]:7d} {counts[1]:7d} {counts[2]:8d} "
              f"{counts[3]:6d}")
        if any(counts):
            accessed += 1
    if accessed:
        failures.fail(f"SRAM accesses in the idle run: {accessed} of {len(run['macros'])} macros had wen_in or ren_in high")
    if failures.lines:
        print(f"idle SRAM: FAIL, {len(failures.lines)} failures")
        return 1
    print(f"idle SRAM: PASS, no access on any of the {len(run['macros'])} macros")
    return 0


def read_power(path, failures):
    if not os.path.isfile(path):
        failures.fail(f"{path} is missing")
        return None
    try:
        with open(path) as handle:
            data = json.load(handle)
        groups = data["power"]
        cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.fail(f"{path}: cannot read the power groups ({error})")
        return None
    counts = {}
    for line in data.get("annotation", "").splitlines():
        match = re.fullmatch(r"\s*([A-Za-z_ ]+?)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    annotated = counts.get("vcd", 0)
    if total == 0:
        failures.fail(f"{path}: no activity annotation counts")
        return None
    share = 100.0 * annotated / total
    if share < MIN_ANNOTATED_PCT:
        failures.fail(f"{path}: activity on {annotated} of {total} pins ({share:.1f}%), under {MIN_ANNOTATED_PCT:.0f}%")
    if cells <= 0.0:
        failures.fail(f"{path}: standard-cell power {cells} W is not positive")
    if data.get("parasitics") == "spef":
        drivers = data.get("drivers", 0)
        bare = data.get("drivers_without_parasitics", drivers)
        covered = 100.0 * (drivers - bare) / drivers if drivers else 0.0
        if covered < MIN_ANNOTATED_PCT:
            failures.fail(f"{path}: the SPEF covers {drivers - bare} of {drivers} drivers ({covered:.1f}%), "
                          f"under {MIN_ANNOTATED_PCT:.0f}%")
    parasitics = data.get("parasitics", "unknown")
    if parasitics == "spef":
        parasitics = f"from SPEF on {covered:.1f}% of drivers"
    elif parasitics == "none":
        parasitics = "none (pin capacitance only)"
    try:
        hold_mw = data["hold_buffers"]["total"] * 1e3
        split = {"tree": groups["Clock"]["total"] * 1e3, "registers": groups["Sequential"]["total"] * 1e3,
                 "logic": groups["Combinational"]["total"] * 1e3 - hold_mw, "hold buffers": hold_mw}
    except (KeyError, TypeError) as error:
        failures.fail(f"{path}: cannot read the hold buffers' power ({error})")
        return None
    return {"cells_mw": cells * 1e3, "macro_mw": groups["Macro"]["total"] * 1e3, "annotated_pct": share,
            "parasitics": parasitics, "kind": data.get("parasitics"), "groups": groups, "split": split}


def window_run(folder, failures):
    run = read_log(os.path.join(folder, "bench.log"), failures)
    if run is None:
        return None
    names = [test for test, prefix in WINDOWS.items() if f"{prefix}_start_ns" in run["figures"]]
    if len(names) != 1:
        failures.fail(f"{folder}: cannot tell the run's window from its figures")
        return None
    run["test"] = names[0]
    prefix = WINDOWS[run["test"]]
    start = float(run["figures"][f"{prefix}_start_ns"])
    end = float(run["figures"][f"{prefix}_end_ns"])
    window = run["window"]
    if window is None:
        return None
    if abs(window["start_ns"] - start) > 0.05 or abs(window["end_ns"] - end) > 0.05:
        failures.fail(f"{folder}: activity window {window['start_ns']} to {window['end_ns']} ns differs from the run's "
                      f"{prefix} window {start} to {end} ns")
    if window["cycles"] <= 0:
        failures.fail(f"{folder}: no core cycles in the window")
        return None
    # The window was taken from the RTL run, so the two runs must access the macros alike
    reference = read_log(os.path.join(folder, "rtl.log"), failures)
    if reference is not None:
        def counts(log):
            return {macro_name(macro["instance"]): tuple(macro[key] for key in COUNTS) for macro in log["macros"]}
        if counts(reference) != counts(run):
            failures.fail(f"{folder}: the netlist and RTL runs differ in their register-file accesses")
    run["power"] = read_power(os.path.join(folder, "power.json"), failures)
    if run["power"] is None:
        return None
    check_macro_count(run, failures)
    run["rates"] = {macro_name(macro["instance"]): (int(macro["window_writes"]) + int(macro["window_reads"])) /
                    window["cycles"] for macro in run["macros"]}
    run["kinds"] = {macro_name(macro["instance"]): macro["kind"] for macro in run["macros"]}
    return run


def sram_power(run, full):
    total = 0.0
    for name, rate in run["rates"].items():
        full_rate = full["rates"].get(name, 0.0)
        if full_rate > 0.0:
            total += SRAM_FULL_LOAD_MW[run["kinds"][name]] * rate / full_rate
    return total


def ratios(options):
    failures = Failures()
    runs = {}
    for role in ("idle", "full", "partial"):
        folder = getattr(options, role)
        run = window_run(folder, failures)
        if run is None:
            print(f"power: FAIL, the {role} run in {folder} cannot be measured")
            return 1
        runs[role] = run
        if run["test"] != ROLES[role]:
            failures.fail(f"the {role} run is test={run['test']}, expected test={ROLES[role]}")
        power = run["power"]
        print(f"power: {role:8} run test={run['test']:10} window {run['window']['start_ns']:.1f} to "
              f"{run['window']['end_ns']:.1f} ns, {run['window']['cycles']:.0f} cycles, activity on "
              f"{power['annotated_pct']:.1f}% of pins, parasitics {power['parasitics']}")
    kinds = {run["power"]["kind"] for run in runs.values()}
    if len(kinds) != 1:
        failures.fail(f"the runs differ in parasitics: {sorted(kinds)}")

    idle = runs["idle"]["power"]["cells_mw"]
    full = runs["full"]["power"]["cells_mw"]
    partial = runs["partial"]["power"]["cells_mw"]
    if full <= 0.0:
        print("power: FAIL, no full-load power to compare against")
        return 1
    for name, rate in sorted(runs["full"]["rates"].items()):
        if rate <= 0.0:
            failures.fail(f"{name} has no access in the full-load window, so its power cannot be scaled")
    sram_full = sram_power(runs["full"], runs["full"])
    sram_idle = sram_power(runs["idle"], runs["full"])
    sram_partial = sram_power(runs["partial"], runs["full"])
    print(f"FIGURE idle_power_mw {idle:.3f}")
    print(f"FIGURE full_load_power_mw {full:.3f}")
    print(f"FIGURE macro_liberty_full_load_power_mw {runs['full']['power']['macro_mw']:.3f} (left out)")
    print(f"FIGURE partial_power_mw {partial:.3f}")
    print(f"FIGURE sram_full_load_power_mw {sram_full:.3f} (estimate)")
    print(f"FIGURE sram_idle_power_mw {sram_idle:.3f} (estimate)")
    print(f"FIGURE sram_partial_power_mw {sram_partial:.3f} (estimate)")
    print(f"{'standard cells, mW':20}" + "".join(f"{role:>10}" for role in ("idle", "full", "partial")))
    for part in ("tree", "registers", "logic", "hold buffers"):
        print(f"{part:20}" + "".join(f"{runs[role]['power']['split'][part]:10.3f}" for role in ("idle", "full", "partial")))
    idle_pct = 100.0 * idle / full
    partial_pct = 100.0 * partial / full
    with_sram_pct = 100.0 * (partial + sram_partial) / (full + sram_full)
    print(f"FIGURE idle_power_pct {idle_pct:.2f}")
    print(f"FIGURE partial_power_pct {partial_pct:.2f}")
    print(f"FIGURE partial_power_with_sram_pct {with_sram_pct:.2f} (estimate)")

    for name, value, limit in (("idle_power_pct", idle_pct, IDLE_LIMIT_PCT),
                               ("partial_power_pct", partial_pct, PARTIAL_LIMIT_PCT),
                               ("partial_power_with_sram_pct", with_sram_pct, PARTIAL_LIMIT_PCT)):
        if value <= limit:
            print(f"PASS {name} {value:.2f} <= {limit:.0f}")
        else:
            failures.fail(f"{name} {value:.2f} > {limit:.0f}")
    if failures.lines:
        print(f"power: FAIL, {len(failures.lines)} failures")
        return 1
    print("power: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="check the gate-level power runs")
    commands = parser.add_subparsers(dest="command", required=True)
    idle_parser = commands.add_parser("idle-sram", help="no register-file access in a test=idle run")
    idle_parser.add_argument("log")
    ratio_parser = commands.add_parser("ratios", help="idle and partial-load power against full load")
    for role in ("idle", "full", "partial"):
        ratio_parser.add_argument(f"--{role}", required=True, help=f"folder of the {role} run")
    options = parser.parse_args()
    return idle_sram(options) if options.command == "idle-sram" else ratios(options)


if __name__ == "__main__":
    sys.exit(main())
