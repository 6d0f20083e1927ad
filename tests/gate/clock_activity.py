#!/usr/bin/env python3
# Root clock gate activity, clock branch power and enable terms

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TESTS = ("idle", "full_load", "partial")
WINDOWS = {"idle": "idle", "full_load": "load", "partial": "partial"}
ROOTS = ("write", "sched", "read", "mem")
ROOT_INSTANCE = "clock_ctrl.{}_gate.gate"
# Gate-level edges and RTL open cycles may differ by one cycle at each end of the window
EDGE_TOLERANCE = 2
SCOPE = ("tb_hazelwood_egq", "dut", "gates")

CATEGORIES = {
    "write": "write pipeline",
    "cut_through": "cut-through wait",
    "queue": "queue usage counters",
    "scan": "scheduler scan",
    "credit": "credit unit",
    "config": "configuration path",
    "read": "read pipeline",
    "reset": "reset and opening",
}

# Enable terms of each root, by RTL revision: (name, category, expression under dut, cycles of delay).
# A delayed term is the expression one cycle before, so that a registered enable term can be split into
# the unit signals it was registered from. The terms of a root must OR to the gate's enable in every cycle.
READ_SLOT_WAIT = "dut.read.r_busy & dut.read.needs_read & ~dut.read.line_ok"
RELEASE_1_0_WRITE_PARTS = [
    ("line_valid", "write", "dut.ingress.line_valid", 1),
    ("tlp_open", "cut_through", "dut.ingress.open | dut.ingress.discard", 1),
    ("queue_held", "queue", "|dut.write.queue_held", 1),
    ("payload_wen", "write", "dut.write.payload_wen", 1),
    ("header_wen", "write", "dut.write.header_wen", 1),
    ("stop", "write", "dut.write.stop_valid | dut.write.stop_pending", 1),
    ("malformed", "write", "dut.write.err_malformed | (dut.write.malformed_pending != 2'd0)", 1),
    ("config_busy", "config", "dut.write.config_busy", 1),
]
RELEASE_1_0_SCHED_PARTS = [
    ("table_busy", "scan", "dut.entry_table.table_busy", 1),
    ("fifo_valid", "scan", "dut.sched.fifo_valid[0]", 1),
    ("fc_pending", "credit", "dut.sched.fc_pending", 1),
]
RELEASE_1_0_READ_PARTS = [
    ("slot_wait", "cut_through", READ_SLOT_WAIT, 1),
    ("slot_fetch", "read", f"dut.read.r_busy & ~(dut.read.needs_read & ~dut.read.line_ok)", 1),
    ("read_stages", "read", "dut.read.d_valid | dut.read.a_valid | dut.read.o_valid | dut.read.s_valid", 1),
    ("read_returns", "read", "dut.read.rel_entry_valid | dut.read.release_valid | dut.read.done_valid | "
     "dut.read.refund_valid | dut.read.err_ecc_corrected | dut.read.err_ecc_uncorrectable", 1),
]
FORCE_ON = ("force_on", "reset", "dut.clock_ctrl.force_on", 0)

REVISIONS = {
    "current": {
        "write": [FORCE_ON,
                  ("valid_seen", "write", "dut.clock_ctrl.valid_seen", 0),
                  ("write_work", "write", "dut.clock_ctrl.write_work", 0),
                  ("read_returns", "read", "dut.clock_ctrl.read_returns", 0),
                  ("config_busy", "config", "dut.clock_ctrl.config_busy", 0)],
        "sched": [FORCE_ON,
                  ("header_seen", "write", "dut.clock_ctrl.header_seen", 0),
                  ("fc_pending", "credit", "dut.clock_ctrl.fc_pending", 0),
                  ("read_take", "read", "dut.clock_ctrl.read_take", 0),
                  ("sched_issued", "scan", "dut.clock_ctrl.sched_issued", 0),
                  ("sched_settle_1", "scan", "dut.clock_ctrl.sched_settle_1", 0),
                  ("sched_settle_2", "scan", "dut.clock_ctrl.sched_settle_2", 0)],
        "read": [FORCE_ON,
                 ("read_fetch", "read", "dut.clock_ctrl.read_fetch", 0),
                 ("read_take", "read", "dut.clock_ctrl.read_take", 0),
                 ("read_wake", "cut_through", "dut.clock_ctrl.read_wake", 0),
                 ("read_stages", "read", "dut.clock_ctrl.read_stages", 0),
                 ("read_returns", "read", "dut.clock_ctrl.read_returns", 0)],
        "mem": [FORCE_ON,
                ("payload_wen", "write", "dut.clock_ctrl.payload_wen", 0),
                ("header_wen", "write", "dut.clock_ctrl.header_wen", 0),
                ("read_fetch", "read", "dut.clock_ctrl.read_fetch", 0),
                ("read_take", "read", "dut.clock_ctrl.read_take", 0),
                ("read_wake", "cut_through", "dut.clock_ctrl.read_wake", 0)],
    },
    # Release 1.0: write_next, sched_next and read_next are split into the busy terms they were registered from
    "release-1.0": {
        "write": [FORCE_ON, ("valid_seen", "write", "dut.clock_ctrl.valid_seen", 0)]
                 + RELEASE_1_0_WRITE_PARTS + RELEASE_1_0_READ_PARTS,
        "sched": [FORCE_ON, ("valid_seen", "write", "dut.clock_ctrl.valid_seen", 0),
                  ("fc_pending", "credit", "dut.clock_ctrl.fc_pending", 0)]
                 + RELEASE_1_0_WRITE_PARTS + RELEASE_1_0_SCHED_PARTS + RELEASE_1_0_READ_PARTS,
        "read": [FORCE_ON] + RELEASE_1_0_SCHED_PARTS + RELEASE_1_0_READ_PARTS,
        "mem": [FORCE_ON] + RELEASE_1_0_WRITE_PARTS + RELEASE_1_0_SCHED_PARTS + RELEASE_1_0_READ_PARTS,
    },
}


class Failures:
    def __init__(self):
        self.lines = []

    def fail(self, text):
        self.lines.append(text)
        print(f"FAIL {text}", flush=True)


def term_name(term):
    name, _, _, delay = term
    return f"{name}@t-{delay}" if delay else name


def categories_of(terms):
    return [category for category in CATEGORIES if any(term[1] == category for term in terms)]


# Probe generation

def probe(options):
    table = REVISIONS[options.revision]
    hier = "tb_hazelwood_egq.dut."
    lines = [f"// Generated by tests/gate/clock_activity.py probe --revision {options.revision}; do not edit", "",
             "// Sample the root enables and their terms in every core cycle of the window",
             "module egq_clock_terms;",
             "  real window_start_ns = -1.0;",
             "  real window_end_ns = -1.0;",
             "  longint cycles = 0;", ""]
    for root in ROOTS:
        terms = table[root]
        count = len(terms)
        groups = categories_of(terms)
        lines += [f"  // {root} root",
                  f"  logic [{count - 1}:0] {root}_raw;",
                  f"  logic [{count - 1}:0] {root}_last = '0;",
                  f"  logic [{count - 1}:0] {root}_terms = '0;",
                  f"  logic {root}_enable = 1'b0;",
                  f"  logic {root}_scan = 1'b0;",
                  f"  longint {root}_open = 0;",
                  f"  longint {root}_scan_cycles = 0;",
                  f"  longint {root}_mismatch = 0;",
                  f"  longint {root}_edges = 0;",
                  f"  longint {root}_high [{count}];",
                  f"  longint {root}_only [{count}];",
                  f"  longint {root}_group_high [{len(groups)}];",
                  f"  longint {root}_group_only [{len(groups)}];",
                  ""]
    lines += ["  initial begin",
              "    void'($value$plusargs(\"window_start_ns=%f\", window_start_ns));",
              "    void'($value$plusargs(\"window_end_ns=%f\", window_end_ns));"]
    for root in ROOTS:
        lines += [f"    foreach ({root}_high[k]) begin {root}_high[k] = 0; {root}_only[k] = 0; end",
                  f"    foreach ({root}_group_high[k]) begin {root}_group_high[k] = 0; {root}_group_only[k] = 0; end"]
    lines += ["  end", ""]

    # The gate latches its enable while the clock is low, so the terms are taken at the falling edge
    lines += ["  // Take the terms at the falling edge, where the gates latch their enables",
              "  always @(negedge tb_hazelwood_egq.clk) begin"]
    for root in ROOTS:
        for index, (_, _, expression, _) in enumerate(table[root]):
            text = re.sub(r"\bdut\.", hier, expression)
            lines.append(f"    {root}_raw[{index}] = {text};")
        for index, (_, _, _, delay) in enumerate(table[root]):
            source = f"{root}_last[{index}]" if delay else f"{root}_raw[{index}]"
            lines.append(f"    {root}_terms[{index}] = {source};")
        lines += [f"    {root}_last = {root}_raw;",
                  f"    {root}_enable = {hier}clock_ctrl.{root}_gate.enable;",
                  f"    {root}_scan = {hier}clock_ctrl.{root}_gate.test_enable;"]
    lines += ["  end", ""]

    lines += ["  function automatic bit in_window();",
              "    return $realtime >= window_start_ns && $realtime < window_end_ns;",
              "  endfunction", "",
              "  // Count each window cycle at the edge that the sampled enables gate",
              "  always @(posedge tb_hazelwood_egq.clk)",
              "    if (in_window()) begin",
              "      cycles++;"]
    for root in ROOTS:
        terms = table[root]
        groups = categories_of(terms)
        lines += [f"      if (({root}_terms != '0) != {root}_enable) {root}_mismatch++;",
                  f"      if ({root}_scan) {root}_scan_cycles++;",
                  f"      if ({root}_enable || {root}_scan) begin",
                  f"        {root}_open++;"]
        for index in range(len(terms)):
            lines += [f"        if ({root}_terms[{index}]) {root}_high[{index}]++;",
                      f"        if ({root}_terms == {len(terms)}'d1 << {index}) {root}_only[{index}]++;"]
        for slot, category in enumerate(groups):
            mask = sum(1 << index for index, term in enumerate(terms) if term[1] == category)
            lines += [f"        if (({root}_terms & {len(terms)}'d{mask}) != '0) begin",
                      f"          {root}_group_high[{slot}]++;",
                      f"          if (({root}_terms & ~{len(terms)}'d{mask}) == '0) {root}_group_only[{slot}]++;",
                      "        end"]
        lines.append("      end")
    lines += ["    end", ""]

    lines.append("  // Count the gated clock edges of the RTL gates")
    for root in ROOTS:
        lines += [f"  always @(posedge {hier}clock_ctrl.{root}_gate.gated_clk)",
                  f"    if (in_window()) {root}_edges++;"]
    lines.append("")

    lines += ["  final begin",
              "    $display(\"CLOCK_WINDOW start_ns %0.3f end_ns %0.3f cycles %0d\", window_start_ns, window_end_ns, "
              "cycles);"]
    for root in ROOTS:
        terms = table[root]
        lines.append(f"    $display(\"CLOCK_ROOT {root} open %0d scan %0d edges %0d mismatch %0d terms {len(terms)}\", "
                     f"{root}_open, {root}_scan_cycles, {root}_edges, {root}_mismatch);")
        for index, term in enumerate(terms):
            lines.append(f"    $display(\"CLOCK_TERM {root} {index} {term_name(term)} {term[1]} high %0d only %0d\", "
                         f"{root}_high[{index}], {root}_only[{index}]);")
        for slot, category in enumerate(categories_of(terms)):
            lines.append(f"    $display(\"CLOCK_GROUP {root} {category} high %0d only %0d\", "
                         f"{root}_group_high[{slot}], {root}_group_only[{slot}]);")
    lines += ["  end", "endmodule", "", "bind tb_hazelwood_egq egq_clock_terms clock_terms ();", ""]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"clock activity: probe for revision {options.revision} in {options.output}")
    return 0


# RTL runs with the probe

def figures(path):
    values = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            parts = line.split()
            if len(parts) >= 3 and parts[0] == "FIGURE":
                values[parts[1]] = parts[2]
    return values


def bench_passed(path):
    with open(path, errors="replace") as handle:
        return any(line.rstrip("\n") == "BENCH PASS" for line in handle)


def rtl(options):
    failures = Failures()
    if not os.access(options.bench, os.X_OK):
        print(f"clock activity: FAIL, no RTL bench at {options.bench}")
        return 1
    os.makedirs(options.output, exist_ok=True)
    for test in options.tests:
        prefix = WINDOWS[test]
        arguments = [options.bench, "+verilator+seed+1", f"+test={test}", "+period_ns=1.25"]

        # Find the window in a first run, then count inside it
        first = os.path.join(options.output, f"{test}_window.log")
        with open(first, "w") as handle:
            subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, check=False)
        values = figures(first)
        start = values.get(f"{prefix}_start_ns")
        end = values.get(f"{prefix}_end_ns")
        if not bench_passed(first) or start is None or end is None:
            failures.fail(f"the RTL run of test={test} gave no window, see {first}")
            continue
        log = os.path.join(options.output, f"{test}_terms.log")
        with open(log, "w") as handle:
            subprocess.run(arguments + [f"+window_start_ns={start}", f"+window_end_ns={end}"], stdout=handle,
                           stderr=subprocess.STDOUT, check=False)
        if not bench_passed(log):
            failures.fail(f"the RTL run of test={test} with the window did not pass, see {log}")
            continue
        print(f"clock activity: test={test} window {start} to {end} ns, terms in {log}", flush=True)
    if failures.lines:
        print(f"clock activity: FAIL, {len(failures.lines)} failures")
        return 1
    return 0


def read_terms(path, revision, failures):
    if not os.path.isfile(path):
        failures.fail(f"{path} is missing")
        return None
    table = REVISIONS[revision]
    run = {"window": None, "roots": {}, "verdict": False}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            try:
                if parts[0] == "CLOCK_WINDOW":
                    run["window"] = {"start_ns": float(parts[2]), "end_ns": float(parts[4]), "cycles": int(parts[6])}
                elif parts[0] == "CLOCK_ROOT":
                    run["roots"][parts[1]] = {"open": int(parts[3]), "scan": int(parts[5]), "edges": int(parts[7]),
                                              "mismatch": int(parts[9]), "count": int(parts[11]), "terms": {},
                                              "groups": {}}
                elif parts[0] == "CLOCK_TERM":
                    run["roots"][parts[1]]["terms"][int(parts[2])] = {"name": parts[3], "category": parts[4],
                                                                      "high": int(parts[6]), "only": int(parts[8])}
                elif parts[0] == "CLOCK_GROUP":
                    run["roots"][parts[1]]["groups"][parts[2]] = {"high": int(parts[4]), "only": int(parts[6])}
                elif line.rstrip("\n") == "BENCH PASS":
                    run["verdict"] = True
            except (IndexError, ValueError, KeyError):
                failures.fail(f"{path} line {number}: cannot read '{line.strip()}'")
                return None
    if not run["verdict"]:
        failures.fail(f"{path}: the RTL run did not pass")
    if run["window"] is None:
        failures.fail(f"{path}: no CLOCK_WINDOW line, so the probe was not in the bench")
        return None
    if run["window"]["cycles"] <= 0:
        failures.fail(f"{path}: the window has no core cycles")
        return None
    for root in ROOTS:
        entry = run["roots"].get(root)
        names = [term_name(term) for term in table[root]]
        if entry is None or [entry["terms"].get(index, {}).get("name") for index in range(len(names))] != names:
            failures.fail(f"{path}: the {root} root's terms are not those of revision {revision}")
            return None
        if entry["mismatch"]:
            failures.fail(f"{path}: the OR of the {root} root's terms differs from its enable in {entry['mismatch']} "
                          f"cycles, so the table of revision {revision} does not describe this RTL")
        if abs(entry["edges"] - entry["open"]) > EDGE_TOLERANCE:
            failures.fail(f"{path}: the {root} root passes {entry['edges']} RTL clock edges but is open in "
                          f"{entry['open']} sampled cycles")
    return run


def percent(count, total):
    return 100.0 * count / total if total else 0.0


def terms_table(test, run, revision):
    cycles = run["window"]["cycles"]
    table = REVISIONS[revision]
    print(f"\nEnable terms, test={test}, RTL revision {revision}, {cycles} window cycles "
          f"({run['window']['start_ns']:.1f} to {run['window']['end_ns']:.1f} ns)")
    print("A term is counted in a cycle when it is high while its root is open; 'alone' when it is the only term high.")
    for root in ROOTS:
        entry = run["roots"][root]
        open_cycles = entry["open"]
        print(f"\n{root} root: open {open_cycles} of {cycles} cycles ({percent(open_cycles, cycles):.1f}%), "
              f"scan enable in {entry['scan']}")
        print(f"  {'term':24} {'category':22} {'high':>7} {'% open':>7} {'alone':>7} {'% open':>7}")
        for index in range(len(table[root])):
            term = entry["terms"][index]
            print(f"  {term['name']:24} {CATEGORIES[term['category']]:22} {term['high']:7d} "
                  f"{percent(term['high'], open_cycles):7.1f} {term['only']:7d} {percent(term['only'], open_cycles):7.1f}")
        print(f"  {'category':47} {'high':>7} {'% open':>7} {'alone':>7} {'% open':>7}")
        for category, group in entry["groups"].items():
            print(f"  {CATEGORIES[category]:47} {group['high']:7d} {percent(group['high'], open_cycles):7.1f} "
                  f"{group['only']:7d} {percent(group['only'], open_cycles):7.1f}")


def terms(options):
    failures = Failures()
    runs = {}
    for test in options.tests:
        run = read_terms(os.path.join(options.rtl, f"{test}_terms.log"), options.revision, failures)
        if run is not None:
            runs[test] = run
            terms_table(test, run, options.revision)
    if failures.lines:
        print(f"\nclock terms: FAIL, {len(failures.lines)} failures")
        return 1
    print(f"\nclock terms: PASS, the terms of revision {options.revision} give each root's enable in every window cycle")
    return 0


# Netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=])",
                   re.S)
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN", "rdata_out"}


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            found.append(("name", match.group(1)[1:]))
        elif match.group(2):
            found.append(("name", match.group(2)))
        elif match.group(3):
            found.append(("number", match.group(3)))
        elif match.group(4):
            found.append(("mark", match.group(4)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ValueError(f"{path} line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return found


def read_netlist(path, top="hazelwood_egq"):
    with open(path) as handle:
        text = handle.read()
    items = tokens(text, path)
    position = 0
    instances = {}

    def expect(kind, value=None):
        nonlocal position
        item = items[position] if position < len(items) else ("end", "")
        if item[0] != kind or (value is not None and item[1] != value):
            raise ValueError(f"{path}: expected {value or kind} at token {position}, found '{item[1]}'")
        position += 1
        return item[1]

    def skip_statement():
        nonlocal position
        while items[position] != ("mark", ";"):
            position += 1
        position += 1

    # Return one connection: a net, a bit of a vector net, a constant or a concatenation
    def connection():
        nonlocal position
        kind, value = items[position]
        if (kind, value) == ("mark", "{"):
            position += 1
            nets = []
            while items[position] != ("mark", "}"):
                nets += connection()
                if items[position] == ("mark", ","):
                    position += 1
            position += 1
            return nets
        if (kind, value) == ("mark", ")"):
            return []
        position += 1
        if kind == "number":
            return [None]
        if kind != "name":
            raise ValueError(f"{path}: unexpected '{value}' in a connection")
        if items[position] == ("mark", "["):
            index = "".join(item[1] for item in items[position:position + 3])
            position += 3
            return [value + index]
        return [value]

    while position < len(items):
        if items[position] == ("name", "module") and items[position + 1] == ("name", top):
            break
        position += 1
    else:
        raise ValueError(f"{path}: no module {top}")
    skip_statement()
    while True:
        keyword = expect("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            skip_statement()
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not expected in the final netlist")
        name = expect("name")
        expect("mark", "(")
        pins = {}
        while items[position] != ("mark", ")"):
            expect("mark", ".")
            pin = expect("name")
            expect("mark", "(")
            pins[pin] = connection()
            expect("mark", ")")
            if items[position] == ("mark", ","):
                position += 1
        expect("mark", ")")
        expect("mark", ";")
        instances[name] = {"cell": keyword, "pins": pins}
    return instances


def settings_value(name):
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 3 and parts[0] == "set" and parts[1] == name:
                return parts[2]
    raise ValueError(f"flow/settings.tcl has no {name}")


def is_buffer(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def tree_category(name, cell):
    if cell.startswith("ICG"):
        return "leaf gates"
    if re.fullmatch(r"balance_\d+", name):
        return "delay buffers"
    if re.search(r"_leaf\d+$", name):
        return "leaf buffers"
    if name.endswith("_clock_buffer"):
        return "register-file buffers"
    if name.startswith("clkbuf_") or name == "clock_direct_buffer":
        return "tree buffers"
    if name.startswith("clkload"):
        return "dummy loads"
    return "other"


TREE_CATEGORIES = ("root gate", "leaf gates", "tree buffers", "delay buffers", "leaf buffers", "register-file buffers",
                   "dummy loads", "other")
TREE_TITLES = ("root gate", "leaf gates", "tree buf", "delay buf", "leaf buf", "regfile buf", "dummy load", "other")


# Walk the clk tree from the port, giving every tree cell and sink the branch of the nearest root gate above it
def clock_tree(instances, failures):
    pattern = settings_value("root_gate_pattern")
    matched = sorted(name for name in instances if fnmatch.fnmatchcase(name, pattern))
    expected = sorted(ROOT_INSTANCE.format(root) for root in ROOTS)
    for name in expected:
        if name not in instances:
            failures.fail(f"root gate {name} not found in the netlist")
        elif not instances[name]["cell"].startswith("ICG"):
            failures.fail(f"root gate {name} is a {instances[name]['cell']}, not a clock gate")
    if matched != expected:
        failures.fail(f"root_gate_pattern {pattern} matches {matched}, expected {expected}")
    if failures.lines:
        return None

    loads = {}
    drivers = {}
    for name, instance in instances.items():
        for pin, nets in instance["pins"].items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))

    def output_net(name, pin):
        nets = instances[name]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    branches = {branch: {"cells": {}, "leaf_gates": [], "sinks": 0, "macro_pins": 0, "other_sinks": []}
                for branch in ("trunk",) + ROOTS}
    gate_nets = {}
    gate_sinks = {}
    stack = [("clk", "trunk", None)]
    seen = set()
    while stack:
        net, branch, gate = stack.pop()
        if net in seen:
            failures.fail(f"clock net {net} is reached twice")
            continue
        seen.add(net)
        if len(drivers.get(net, [])) > (0 if net == "clk" else 1):
            failures.fail(f"clock net {net} has drivers {drivers[net]}")
        for name, pin in loads.get(net, []):
            cell = instances[name]["cell"]
            root = re.fullmatch(ROOT_INSTANCE.format(r"(\w+)"), name)
            if root and name in expected and pin == "CLK":
                below = root.group(1)
                if branch != "trunk":
                    failures.fail(f"root gate {name} sits below the {branch} root")
                branches[below]["cells"][name] = "root gate"
                gate_nets[name] = output_net(name, "GCLK")
                stack.append((gate_nets[name], below, None))
            elif cell.startswith("ICG") and pin == "CLK":
                branches[branch]["cells"][name] = "leaf gates"
                branches[branch]["leaf_gates"].append(name)
                gate_nets[name] = output_net(name, "GCLK")
                gate_sinks[name] = 0
                stack.append((gate_nets[name], branch, name))
            elif is_buffer(cell) and pin == "A":
                # The tree builder's dummy loads drive nothing
                branches[branch]["cells"][name] = tree_category(name, cell)
                if output_net(name, "Y") is not None:
                    stack.append((output_net(name, "Y"), branch, gate))
            elif pin in ("CLK", "wclk", "rclk"):
                if pin == "CLK":
                    branches[branch]["sinks"] += 1
                    if gate is not None:
                        gate_sinks[gate] += 1
                else:
                    branches[branch]["macro_pins"] += 1
            else:
                branches[branch]["other_sinks"].append(f"{name}/{pin} ({cell})")
    for name, net in gate_nets.items():
        if net is None:
            failures.fail(f"clock gate {name} has no single GCLK net")
    for root in ROOTS:
        if ROOT_INSTANCE.format(root) not in gate_nets:
            failures.fail(f"root gate {ROOT_INSTANCE.format(root)} is not on the clk tree")
    return {"branches": branches, "gate_nets": gate_nets, "gate_sinks": gate_sinks}


def vcd_net(name, instances, nets):
    # The testbench wrapper renames a net that shares its name with an instance
    return f"{name}_net" if name in instances and name in nets else name


# Gate-level activity

def count_edges(path, names, start_ns, end_ns, failures):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.fail(f"{path} is missing or empty")
        return None
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    codes = {}
    scope = []
    unit_ns = None
    with open(path, "rb") as handle:
        # Header: the time unit and the codes of the wanted nets in the netlist's scope
        block = None
        for number, raw in enumerate(handle, 1):
            line = raw.decode(errors="replace").strip()
            if block is not None:
                if line.endswith("$end"):
                    block = None
                continue
            if line.split()[:1] in (["$version"], ["$date"], ["$comment"]):
                if not line.endswith("$end"):
                    block = line
                continue
            if not line:
                continue
            if not line.startswith(("$timescale", "$scope", "$upscope", "$var", "$enddefinitions")):
                failures.fail(f"{path} line {number}: cannot read '{line}'")
                return None
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += " " + handle.readline().decode(errors="replace").strip()
                match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", text)
                if not match:
                    failures.fail(f"{path}: cannot read the time scale")
                    return None
                unit_ns = int(match.group(1)) * scale[match.group(2)]
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                if tuple(scope) == SCOPE and len(parts) >= 6 and parts[2] == "1" and parts[4] in names:
                    codes.setdefault(parts[3], []).append(parts[4])
            elif line.startswith("$enddefinitions"):
                break
        else:
            failures.fail(f"{path}: no $enddefinitions")
            return None
        if unit_ns is None:
            failures.fail(f"{path}: no $timescale")
            return None
        found = {name for listed in codes.values() for name in listed}
        missing = sorted(set(names) - found)
        if missing:
            failures.fail(f"{path}: {len(missing)} clock nets are not in the dump, such as {missing[:3]}")
            return None

        # Changes: count rising edges of the wanted codes inside the window
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)
        value = {code: None for code in codes}
        rises = {code: 0 for code in codes}
        time = None
        first = None
        for number, raw in enumerate(handle, number + 1):
            head = raw[:1]
            if head in b"01xzXZ" and len(raw) > 1:
                code = raw[1:].rstrip(b"\r\n").decode()
                if code in value:
                    level = head.decode()
                    if level == "1" and value[code] == "0" and time is not None and start <= time < end:
                        rises[code] += 1
                    value[code] = level
            elif head == b"#":
                text = raw[1:].strip()
                if not text.isdigit():
                    failures.fail(f"{path} line {number}: cannot read '{raw.decode(errors='replace').strip()}'")
                    return None
                time = int(text)
                if first is None:
                    first = time
            elif head in b"bBrR":
                if len(raw.split()) != 2:
                    failures.fail(f"{path} line {number}: cannot read '{raw.decode(errors='replace').strip()}'")
                    return None
            elif head == b"$":
                if raw.split()[0] not in (b"$dumpvars", b"$end", b"$dumpall", b"$dumpon", b"$dumpoff", b"$comment"):
                    failures.fail(f"{path} line {number}: cannot read '{raw.decode(errors='replace').strip()}'")
                    return None
            elif raw.strip():
                failures.fail(f"{path} line {number}: cannot read '{raw.decode(errors='replace').strip()}'")
                return None
    if first is None or abs(first - start) > 1 or time is None or time < end:
        failures.fail(f"{path}: the dump spans {first} to {time} ticks, not the window {start} to {end}")
        return None
    counts = {}
    for code, listed in codes.items():
        for name in listed:
            counts[name] = rises[code]
    return counts


def read_window(folder, test, failures):
    log = os.path.join(folder, "bench.log")
    if not os.path.isfile(log):
        failures.fail(f"{log} is missing")
        return None
    window = None
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("WINDOW start_ns"):
                parts = line.split()
                window = {key: float(value) for key, value in zip(parts[1::2], parts[2::2])}
    if not bench_passed(log):
        failures.fail(f"{log}: the gate-level run did not pass")
    if window is None:
        failures.fail(f"{log}: no WINDOW line")
        return None
    values = figures(log)
    prefix = WINDOWS[test]
    if f"{prefix}_start_ns" not in values:
        failures.fail(f"{log}: not a test={test} run")
        return None
    if abs(float(values[f"{prefix}_start_ns"]) - window["start_ns"]) > 0.05 or \
            abs(float(values[f"{prefix}_end_ns"]) - window["end_ns"]) > 0.05:
        failures.fail(f"{log}: the dumped window differs from the test={test} window")
    if window["cycles"] <= 0:
        failures.fail(f"{log}: the window has no core cycles")
        return None
    return window


# Branch power

def branch_power(options, test, tree, folder, failures):
    cells = [name for branch in tree["branches"].values() for name in branch["cells"]]
    listing = os.path.join(options.output, "clock_cells.txt")
    with open(listing, "w") as handle:
        handle.write("\n".join(cells) + "\n")
    result = os.path.join(options.output, f"{test}_clock_power.json")
    log = os.path.join(options.output, f"{test}_clock_power.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CLOCK_NETLIST=options.netlist, CLOCK_VCD=os.path.join(folder, "activity.vcd"),
                       CLOCK_SCOPE="/".join(SCOPE), CLOCK_CELLS=listing, CLOCK_POWER=result,
                       CLOCK_SPEF=options.spef or "", CLOCK_MACRO_LIBS=options.macro_libs)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                 os.path.join(ROOT, "tests", "gate", "clock_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, check=False).returncode
    if status != 0 or not os.path.isfile(result):
        failures.fail(f"the power run of test={test} failed, see {log}")
        return None
    try:
        with open(result) as handle:
            data = json.load(handle)
        power = {item["name"].replace("\\", ""): item for item in data["instances"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.fail(f"{result}: cannot read the instance power ({error})")
        return None
    missing = [name for name in cells if name not in power]
    if missing:
        failures.fail(f"{result}: no power for {len(missing)} clock cells, such as {missing[:3]}")
        return None
    annotated = data.get("annotated_pct", 0.0)
    if annotated < 95.0:
        failures.fail(f"{result}: activity on {annotated:.1f}% of pins, under 95%")
    return {"cells": power, "parasitics": data.get("parasitics"), "clock_group": data.get("clock_group_mw"),
            "annotated_pct": annotated}


# Check

def check(options):
    failures = Failures()
    print(f"clock activity: netlist {options.netlist}, runs in {options.runs}, RTL revision {options.revision}")
    try:
        instances = read_netlist(options.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"clock activity: FAIL, cannot read the netlist: {error}")
        return 1
    tree = clock_tree(instances, failures)
    if tree is None:
        print("clock activity: FAIL, no clock tree to measure")
        return 1
    nets = {net for instance in instances.values() for listed in instance["pins"].values() for net in listed if net}
    os.makedirs(options.output, exist_ok=True)

    # Note whether the register files' views give their own power
    for master in ("fakeregfile_128x64", "fakeregfile_64x64"):
        path = os.path.join(options.macro_libs, f"{master}.lib")
        if not os.path.isfile(path):
            failures.fail(f"{path} is missing")
            continue
        with open(path, errors="replace") as handle:
            groups = len(re.findall(r"\b(?:internal_power|leakage_power)\s*\(", handle.read()))
        print(f"clock activity: {path} has {groups} internal or leakage power groups" +
              (", so the register files' own clock-pin power is not in the figures" if groups == 0 else ""))

    print("\nClock tree below clk, cells and sinks by branch (aon_clk and its tree are not included)")
    print(f"{'branch':8} " + " ".join(f"{title:>11}" for title in TREE_TITLES) + f" {'registers':>11} {'macro pins':>11}")
    for branch, entry in tree["branches"].items():
        counts = [sum(1 for value in entry["cells"].values() if value == category) for category in TREE_CATEGORIES]
        print(f"{branch:8} " + " ".join(f"{count:11d}" for count in counts) +
              f" {entry['sinks']:11d} {entry['macro_pins']:11d}")
        if entry["other_sinks"]:
            print(f"  {branch}: the clock also reaches {len(entry['other_sinks'])} other pins, such as "
                  f"{entry['other_sinks'][:3]}")
        others = sorted(name for name, value in entry["cells"].items() if value == "other")
        if others:
            print(f"  {branch}: other tree cells {others[:5]}{' ...' if len(others) > 5 else ''}")

    results = {}
    for test in options.tests:
        folder = os.path.join(options.runs, test)
        print(f"\n== test={test}, run in {folder}", flush=True)
        window = read_window(folder, test, failures)
        reference = read_terms(os.path.join(options.rtl, f"{test}_terms.log"), options.revision, failures)
        if window is None or reference is None:
            continue
        cycles = int(window["cycles"])
        if reference["window"]["cycles"] != cycles or abs(reference["window"]["start_ns"] - window["start_ns"]) > 0.05:
            failures.fail(f"test={test}: the RTL window ({reference['window']['cycles']} cycles from "
                          f"{reference['window']['start_ns']} ns) is not the gate-level one ({cycles} cycles from "
                          f"{window['start_ns']} ns)")
            continue
        # Take the wires as the power run of the window took them
        try:
            with open(os.path.join(folder, "power.json")) as handle:
                taken = json.load(handle)["parasitics"]
        except (OSError, ValueError, KeyError) as error:
            failures.fail(f"{folder}/power.json: cannot tell the power run's parasitics ({error})")
            continue
        if (taken == "spef") != bool(options.spef):
            failures.fail(f"test={test}: the power run took parasitics '{taken}', but this check was given "
                          f"{'a SPEF' if options.spef else 'none'}")
        names = {"clk"} | {vcd_net(net, instances, nets) for net in tree["gate_nets"].values()}
        edges = count_edges(os.path.join(folder, "activity.vcd"), names, window["start_ns"], window["end_ns"], failures)
        if edges is None:
            continue
        if abs(edges["clk"] - cycles) > EDGE_TOLERANCE:
            failures.fail(f"test={test}: {edges['clk']} clk edges in the dump against {cycles} window cycles")
        gate_edges = {name: edges[vcd_net(net, instances, nets)] for name, net in tree["gate_nets"].items()}
        power = branch_power(options, test, tree, folder, failures)
        results[test] = {"cycles": cycles, "window": window, "reference": reference, "gate_edges": gate_edges,
                         "power": power}
        report(test, results[test], tree, options.revision)
        terms_table(test, reference, options.revision)

    # Every root must pass exactly the edges that its RTL enable asks for
    print("\nRoot gate edges against the RTL enable")
    print(f"{'test':10} {'root':6} {'gate edges':>10} {'RTL open':>9} {'difference':>10} {'verdict':>8}")
    wrong = []
    for test, result in results.items():
        for root in ROOTS:
            gate = result["gate_edges"][ROOT_INSTANCE.format(root)]
            rtl_open = result["reference"]["roots"][root]["open"]
            verdict = "PASS" if abs(gate - rtl_open) <= EDGE_TOLERANCE else "FAIL"
            print(f"{test:10} {root:6} {gate:10d} {rtl_open:9d} {gate - rtl_open:10d} {verdict:>8}")
            if verdict == "FAIL":
                wrong.append(f"test={test}: the {root} root passes {gate} clock edges at gate level, but its RTL "
                             f"enable is high in {rtl_open} cycles (tolerance {EDGE_TOLERANCE})")
    print()
    for text in wrong:
        failures.fail(text)
    missing = [test for test in options.tests if test not in results]
    if missing:
        failures.fail(f"no result for test={', '.join(missing)}")
    if failures.lines:
        print(f"clock activity: FAIL, {len(failures.lines)} failures")
        return 1
    print(f"clock activity: PASS, every root gate passes the edges its RTL enable asks for in "
          f"{', '.join(options.tests)}")
    return 0


def report(test, result, tree, revision):
    cycles = result["cycles"]
    edges = result["gate_edges"]
    window = result["window"]
    print(f"\nGate activity, test={test}, {cycles} window cycles ({window['start_ns']:.1f} to {window['end_ns']:.1f} ns)")
    print("Leaf open % is the mean over the branch's leaf gates, and by registers the mean weighted by the registers "
          "below each gate.")
    print(f"{'branch':8} {'root open %':>11} {'leaf gates':>10} {'leaf open %':>11} {'by regs %':>9} {'min %':>6} "
          f"{'max %':>6} {'never':>6}")
    for branch, entry in tree["branches"].items():
        root = "" if branch == "trunk" else f"{percent(edges[ROOT_INSTANCE.format(branch)], cycles):11.1f}"
        fractions = [percent(edges[name], cycles) for name in entry["leaf_gates"]]
        if fractions:
            average = sum(fractions) / len(fractions)
            registers = sum(tree["gate_sinks"][name] for name in entry["leaf_gates"])
            weighted = percent(sum(edges[name] * tree["gate_sinks"][name] for name in entry["leaf_gates"]),
                               cycles * registers)
            never = sum(1 for name in entry["leaf_gates"] if edges[name] == 0)
            print(f"{branch:8} {root:>11} {len(fractions):10d} {average:11.1f} {weighted:9.1f} {min(fractions):6.1f} "
                  f"{max(fractions):6.1f} {never:6d}")
        else:
            print(f"{branch:8} {root:>11} {0:10d}")

    power = result["power"]
    if power is None:
        return
    print(f"\nClock-tree power at TT, test={test}, in mW (parasitics {power['parasitics']}, activity on "
          f"{power['annotated_pct']:.1f}% of pins)")
    print(f"{'branch':8} " + " ".join(f"{title:>11}" for title in TREE_TITLES + ("total", "cells")))
    overall = 0.0
    for branch, entry in tree["branches"].items():
        sums = {category: 0.0 for category in TREE_CATEGORIES}
        for name, category in entry["cells"].items():
            sums[category] += power["cells"][name]["total"] * 1e3
        total = sum(sums.values())
        overall += total
        print(f"{branch:8} " + " ".join(f"{sums[category]:11.4f}" for category in TREE_CATEGORIES) +
              f" {total:11.4f} {len(entry['cells']):11d}")
    print(f"{'all':8} {'':>11} " + " ".join(f"{'':>11}" for _ in TREE_CATEGORIES[1:]) + f" {overall:11.4f}")
    if power["clock_group"] is not None:
        print(f"For reference, the Clock group of report_power over the whole design is {power['clock_group']:.4f} mW; "
              "it also holds the aon_clk tree.")


def main():
    parser = argparse.ArgumentParser(description="root clock gate activity, clock branch power and enable terms")
    commands = parser.add_subparsers(dest="command", required=True)

    probe_parser = commands.add_parser("probe", help="write the RTL probe of one revision's enable terms")
    probe_parser.add_argument("--revision", choices=sorted(REVISIONS), required=True)
    probe_parser.add_argument("--output", required=True)

    rtl_parser = commands.add_parser("rtl", help="run the RTL bench with the probe over each test's window")
    rtl_parser.add_argument("--bench", required=True)
    rtl_parser.add_argument("--output", required=True)
    rtl_parser.add_argument("--tests", nargs="+", choices=TESTS, default=list(TESTS))

    terms_parser = commands.add_parser("terms", help="report the enable terms of the RTL runs")
    terms_parser.add_argument("--revision", choices=sorted(REVISIONS), required=True)
    terms_parser.add_argument("--rtl", required=True, help="folder of the RTL probe runs")
    terms_parser.add_argument("--tests", nargs="+", choices=TESTS, default=list(TESTS))

    check_parser = commands.add_parser("check", help="measure the gate-level runs and check them against the RTL")
    check_parser.add_argument("--revision", choices=sorted(REVISIONS), required=True)
    check_parser.add_argument("--netlist", required=True)
    check_parser.add_argument("--spef", default="")
    check_parser.add_argument("--macro-libs", required=True, help="folder with the register files' Liberty")
    check_parser.add_argument("--runs", required=True, help="folder of the gate-level power runs")
    check_parser.add_argument("--rtl", required=True, help="folder of the RTL probe runs")
    check_parser.add_argument("--output", required=True)
    check_parser.add_argument("--tests", nargs="+", choices=TESTS, default=list(TESTS))
    options = parser.parse_args()
    return {"probe": probe, "rtl": rtl, "terms": terms, "check": check}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
