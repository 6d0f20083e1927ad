#!/usr/bin/env python3
"""Timing model finish"""
import os
import re
import sys

TABLES = {"cell_rise": ("rise", "delay"), "cell_fall": ("fall", "delay"),
          "rise_transition": ("rise", "slew"), "fall_transition": ("fall", "slew")}
SIDES = ("max", "min")


def read_facts(path):
    facts = {"clocks": {}, "arrivals": [], "outputs": {}, "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 2:
                facts["corner"] = fields[1]
            elif fields[0] == "clock" and len(fields) == 3:
                facts["clocks"][fields[2]] = fields[1]
            elif fields[0] == "die" and len(fields) == 3:
                facts["die"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "arrival" and len(fields) == 5:
                facts["arrivals"].append((fields[1], float(fields[2]), fields[3], float(fields[4])))
            elif fields[0] == "output" and len(fields) == 8 and fields[4] in SIDES:
                _, port, clock, rf, side, load, delay, slew = fields
                entry = facts["outputs"].setdefault((port, clock, side), {})
                entry.setdefault((rf, "delay"), {})[float(load)] = float(delay)
                entry.setdefault((rf, "slew"), {})[float(load)] = float(slew)
            elif fields[0] == "end" and len(fields) == 1:
                facts["ended"] = True
            else:
                sys.exit(f"handoff_lib: {path}:{number}: unparsed line: {line.strip()}")
    if not facts["ended"] or "die" not in facts or not facts["arrivals"]:
        sys.exit(f"handoff_lib: {path} is incomplete")
    return facts


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def timed_tables(lines, facts, side):
    """The raw model's lines with each output table replaced by the timed outputs of one side.

    The outputs are timed at external loads, and a reader adds the pin's own capacitance to the load that it
    looks up (total_output_net_capacitance). Each table is therefore indexed by the timed load plus that
    capacitance."""
    lines = list(lines)
    pin = None
    capacitance = None
    related = None
    kind = None
    table = None
    index = None
    index_line = None
    used = set()
    replaced = 0
    loads = set()
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin, capacitance, related, kind, table = match[1], None, None, None, None
            continue
        match = re.match(r"\s*capacitance : ([0-9.]+);", line)
        if match and pin is not None and kind is None:
            capacitance = float(match[1])
            continue
        match = re.match(r'\s*related_pin : "([^"]+)";', line)
        if match:
            related = match[1]
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match[1]
            continue
        match = re.match(r"\s*(\w+)\(\w+\) \{", line)
        if match:
            table = match[1] if kind in ("rising_edge", "falling_edge") and match[1] in TABLES else None
            index = None
            continue
        if table is None:
            continue
        match = re.match(r'(\s*)index_1\("([^"]+)"\);', line)
        if match:
            index = numbers(match[2])
            index_line = number
            continue
        match = re.match(r'(\s*)values\("([^"]+)"\);', line)
        if match:
            if related not in facts["clocks"]:
                sys.exit(f"handoff_lib: {pin} has an arc from {related}, which is no clock port")
            clock = facts["clocks"][related]
            key = (pin, clock if kind == "rising_edge" else f"fall_{clock}", side)
            rf, quantity = TABLES[table]
            timed = facts["outputs"].get(key, {}).get((rf, quantity))
            if not timed or index is None or any(load not in timed for load in index):
                sys.exit(f"handoff_lib: {pin} {kind} {table} from {related} was not timed ({side}) at the loads {index}")
            if capacitance is None:
                sys.exit(f"handoff_lib: output {pin} has no capacitance")
            lines[index_line] = f'{match[1]}index_1("{",".join(f"{load + capacitance:.5f}" for load in index)}");'
            lines[number] = f'{match[1]}values("{",".join(f"{timed[load]:.5f}" for load in index)}");'
            used.add(key)
            loads.update(index)
            replaced += 1
            table = None
    unused = {key for key in facts["outputs"] if key[2] == side} - used
    if unused:
        sys.exit(f"handoff_lib: timed outputs with no arc in the model: {sorted(unused)[:5]}")
    return "\n".join(lines), replaced, loads


def check_order(facts):
    """Stop on an output whose earliest delay exceeds its latest at some load.

    The transitions are not held to an order, since the earliest path's slew can exceed the latest's by a little."""
    for (port, clock, side), entry in facts["outputs"].items():
        if side != "min":
            continue
        latest = facts["outputs"].get((port, clock, "max"))
        if latest is None:
            sys.exit(f"handoff_lib: {port} from {clock} has an earliest delay and no latest")
        for key, values in entry.items():
            if key[1] != "delay":
                continue
            for load, value in values.items():
                bound = latest.get(key, {}).get(load)
                if bound is None or value > bound + 1e-3:
                    sys.exit(f"handoff_lib: {port} from {clock}, {' '.join(key)} at {load} fF: earliest {value}, latest {bound}")


def finish(text, facts, raw, side, names):
    """The model text with pg_pins, the die's area, the library's name and the header."""
    corner = facts["corner"]

    # Give the supplies pg_pin groups and the library a voltage map
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
    if not voltage:
        sys.exit(f"handoff_lib: {raw} has no nom_voltage")
    for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pattern = re.compile(r'\n(\s*)pin\("' + net + r'"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}')
        text, count = pattern.subn(lambda match: f'\n{match[1]}pg_pin("{net}") {{\n{match[1]}  voltage_name : {net};\n'
                                  f'{match[1]}  pg_type : {kind};\n{match[1]}}}', text)
        if count != 1:
            sys.exit(f"handoff_lib: {raw} has {count} plain {net} pins, expected one")
    text = text.replace(voltage[0], f"{voltage[0]}\n  voltage_map (VDD, {voltage[1]});\n  voltage_map (VSS, 0.0);", 1)

    # Give the cell the die's area, and the early model a library name of its own
    width, height = facts["die"]
    text, count = re.subn(r'(cell \("[^"]+"\) \{\s*area\s*:)\s*[0-9.]+', rf"\g<1> {width * height:.3f}", text)
    if count != 1:
        sys.exit(f"handoff_lib: {raw} has {count} cell areas, expected one")
    library = os.path.splitext(os.path.basename(names[side]))[0]
    text, count = re.subn(r"^library \(\w+\)", f"library ({library})", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"handoff_lib: {raw} has no library group")
    label = "late" if side == "max" else "early"
    text = re.sub(r'comment\s*:\s*"[^"]*";', f'comment : "Hazelwood-EGQ, {corner} corner, functional mode, {label} arcs; '
                  'arcs count from the clock edges at the ports";', text, count=1)

    late, early = (os.path.basename(names[key]) for key in SIDES)
    header = [
        "/*",
        f" * Hazelwood-EGQ timing model, {corner} corner, functional mode, {label} arcs",
        f" * Generated by flow/handoff_model.tcl and flow/handoff_lib.py from the final database, its {corner} extraction",
        " * and the hand-off SDC of functional mode; do not edit.",
        " *",
        " * Every arc counts from the clock's edge at its port, with an ideal transition at each input, no driving cell,",
        " * and neither derate nor clock uncertainty, which the integrating analysis applies. scan_en and test_mode are",
        " * held at 0 in this mode and have no arcs.",
        f" * {late} and {early} form one model, with the same pins, clock tree paths and",
        f" * setup and hold constraints. This file holds the {'latest' if side == 'max' else 'earliest'} delay of each output, "
        "with the transition at the pin that",
        " * comes with it. Read the late file as the corner's max library and the early file as its min library",
        " * (OpenSTA: read_liberty -max, read_liberty -min), so that hold behind the outputs sees the earliest change.",
        " * Time the block with propagated clocks, since OpenSTA takes the clock tree paths out of every arc when the",
        " * clocks are ideal.",
        " * The output tables are timed on the extracted block at each external load, since OpenSTA's model leaves out",
        " * the wire from the output's driver to its pin. Their index is that load plus the pin's capacitance, which",
        " * a reader adds to the external load.",
        " * The SDC's port budgets count from the mean clock arrival at the registers, which in this model's terms lies",
    ]
    for clock, mean, reference, at_pin in facts["arrivals"]:
        header.append(f" *   {clock:<8} {mean:7.1f} ps after the port (reference register {reference} at {at_pin:.1f} ps)")
    header += [
        " * An input budget of B ps thus reads as B ps plus that arrival after the clock's edge at the port.",
        f" * The area is the die's, {width:.3f} um by {height:.3f} um.",
        " */",
    ]
    return "\n".join(header) + "\n" + text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_lib.py RAW_LIB FACTS LATE_LIB EARLY_LIB")
    raw, facts_path = sys.argv[1:3]
    names = dict(zip(SIDES, sys.argv[3:]))
    facts = read_facts(facts_path)
    check_order(facts)
    with open(raw) as handle:
        lines = handle.read().split("\n")

    for side in SIDES:
        text, replaced, loads = timed_tables(lines, facts, side)
        with open(names[side], "w") as handle:
            handle.write(finish(text, facts, raw, side, names))
        print(f"handoff_lib: {names[side]}: {replaced} output tables of the {'latest' if side == 'max' else 'earliest'} "
              f"delay timed at {len(loads)} loads, supplies as pg_pins")


if __name__ == "__main__":
    main()
