#!/usr/bin/env python3
"""Hand-off view check"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

TOP = "hazelwood_egq"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# A model arc passes if it lies within 2 ps of the flat timing, or within 0.2% of it for arcs over 1 ns. Reading
# an output table between two of its loads costs up to 0.25 ps, and the earliest output change lies at least 4 ps
# before the latest at every corner, so late arcs in place of early ones fail on every output.
TOLERANCE_PS = 2.0
TOLERANCE_FRACTION = 0.002

SUPPLY_LAYERS = ("M8", "M9")
OBSTRUCTED_LAYERS = tuple(f"M{index}" for index in range(1, 10))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GDS_EMPTY_ALLOWED = re.compile(r"^fakeregfile_")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
SHOWN = 8
SIDES = {"max": "late", "min": "early"}
OUTPUT_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, section, message):
        self.failures += 1
        print(f"FAIL {section}: {message}", flush=True)

    def fail_list(self, section, label, items):
        """Fail once for each item, showing the first few."""
        items = sorted(items)
        for item in items[:SHOWN]:
            self.fail(section, f"{label}: {item}")
        if len(items) > SHOWN:
            self.fail(section, f"{label}: {len(items) - SHOWN} more")

    def ok(self, section, message):
        print(f"ok   {section}: {message}", flush=True)

    def note(self, section, message):
        print(f"note {section}: {message}", flush=True)


class ParseError(Exception):
    pass


def tolerance(value):
    return max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(value))


# LEF

LEF_STATEMENTS = [
    ("version", re.compile(r"VERSION \S+ ;")),
    ("busbit", re.compile(r'BUSBITCHARS "\S+" ;')),
    ("divider", re.compile(r'DIVIDERCHAR "\S+" ;')),
    ("units", re.compile(r"UNITS")),
    ("database", re.compile(r"DATABASE MICRONS \d+ ;")),
    ("end_units", re.compile(r"END UNITS")),
    ("macro", re.compile(r"MACRO (\S+)")),
    ("foreign", re.compile(r"FOREIGN (\S+) \S+ \S+ ;")),
    ("class", re.compile(r"CLASS (\S+) ;")),
    ("size", re.compile(r"SIZE (\S+) BY (\S+) ;")),
    ("pin", re.compile(r"PIN (\S+)")),
    ("direction", re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT) ;")),
    ("use", re.compile(r"USE (SIGNAL|POWER|GROUND|CLOCK) ;")),
    ("port", re.compile(r"PORT")),
    ("layer", re.compile(r"LAYER (\S+) ;")),
    ("rect", re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")),
    ("obs", re.compile(r"OBS")),
    ("end_library", re.compile(r"END LIBRARY")),
    ("end_name", re.compile(r"END (\S+)")),
    ("end", re.compile(r"END")),
]


def parse_lef(path):
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    in_port = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            for kind, pattern in LEF_STATEMENTS:
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line}")
            if kind == "macro":
                if lef["macro"]:
                    raise ParseError(f"{path}:{number}: a second macro {match[1]}")
                lef["macro"] = match[1]
            elif kind == "class":
                lef["class"] = match[1]
            elif kind == "size":
                lef["size"] = (float(match[1]), float(match[2]))
            elif kind == "pin":
                pin = match[1]
                if pin in lef["pins"]:
                    raise ParseError(f"{path}:{number}: pin {pin} given twice")
                lef["pins"][pin] = {"direction": None, "use": None, "rects": []}
            elif kind == "direction" and pin:
                lef["pins"][pin]["direction"] = match[1].lower()
            elif kind == "use" and pin:
                lef["pins"][pin]["use"] = match[1].lower()
            elif kind == "port":
                if not pin:
                    raise ParseError(f"{path}:{number}: PORT outside a pin")
                in_port = True
                layer = None
            elif kind == "obs":
                in_obs = True
                layer = None
            elif kind == "layer":
                layer = match[1]
                if in_obs:
                    lef["obstructions"].setdefault(layer, [])
            elif kind == "rect":
                if layer is None:
                    raise ParseError(f"{path}:{number}: RECT before a LAYER")
                box = tuple(float(value) for value in match.groups())
                if in_port:
                    lef["pins"][pin]["rects"].append((layer, box))
                elif in_obs:
                    lef["obstructions"][layer].append(box)
                else:
                    raise ParseError(f"{path}:{number}: RECT outside a port or obstruction")
            elif kind == "end":
                if in_port:
                    in_port = False
                elif in_obs:
                    in_obs = False
                else:
                    raise ParseError(f"{path}:{number}: END with nothing open")
            elif kind == "end_name":
                if pin and match[1] == pin and not in_port:
                    pin = None
                elif match[1] == lef["macro"] and not pin and not in_obs:
                    pass
                else:
                    raise ParseError(f"{path}:{number}: unexpected {line}")
    if not lef["macro"] or not lef["size"]:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return lef


def lef_side(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if abs(x0) < 1e-6:
        return "west"
    if abs(x1 - width) < 1e-6:
        return "east"
    if abs(y0) < 1e-6:
        return "south"
    if abs(y1 - height) < 1e-6:
        return "north"
    return "inside"


# Liberty

LIBERTY_TOKEN = re.compile(r'\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+|[ \t\r]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value in self.attributes if key == name]
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        position = match.end()
        if token == "\n":
            tokens.append(("\n", line))
            line += 1
        elif token == "\\\n":
            line += 1
        elif not token.isspace():
            tokens.append((token, line))
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = liberty_tokens(text, path)
    index = 0

    def peek():
        while index < len(tokens) and tokens[index][0] == "\n":
            advance()
        return tokens[index] if index < len(tokens) else (None, None)

    def advance():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group, closing):
        while True:
            token, line = peek()
            if token is None:
                if closing:
                    raise ParseError(f"{path}: group {group.kind} not closed")
                return
            if token == "}":
                if not closing:
                    raise ParseError(f"{path}:{line}: unmatched closing brace")
                advance()
                return
            if token == ";":
                advance()
                continue
            name, line = advance()
            if re.fullmatch(r"[(){}:;,]", name):
                raise ParseError(f"{path}:{line}: unparsed token {name}")
            following = advance()[0] if index < len(tokens) else None
            if following == ":":
                values = []
                while index < len(tokens) and tokens[index][0] not in (";", "\n", "}"):
                    values.append(unquote(advance()[0]))
                if not values:
                    raise ParseError(f"{path}:{line}: attribute {name} has no value")
                if index < len(tokens) and tokens[index][0] == ";":
                    advance()
                group.attributes.append((name, " ".join(values)))
            elif following == "(":
                args = []
                while True:
                    if index >= len(tokens):
                        raise ParseError(f"{path}:{line}: {name}( not closed")
                    token = advance()[0]
                    if token == ")":
                        break
                    if token in (",", "\n"):
                        continue
                    if re.fullmatch(r"[{}:;]", token):
                        raise ParseError(f"{path}:{line}: unparsed token {token} in {name}(...)")
                    args.append(unquote(token))
                token, _ = peek()
                if token == "{":
                    advance()
                    child = Group(name, args)
                    body(child, True)
                    group.groups.append(child)
                else:
                    group.attributes.append((name, args))
            else:
                raise ParseError(f"{path}:{line}: unparsed statement at {name} {following}")

    root = Group("file", [])
    body(root, False)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise ParseError(f"{path}: expected exactly one library group")
    return libraries[0], text


def numbers(values):
    """The numbers of a Liberty values(...) or index_1(...) attribute."""
    found = []
    for value in values:
        found.extend(float(item) for item in value.replace(",", " ").split())
    return found


def liberty_view(path):
    """Pins, buses, pg_pins and the stated arrivals of the model, with its library group."""
    library, text = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].args != [TOP]:
        raise ParseError(f"{path}: expected the one cell {TOP}, found {[cell.args for cell in cells]}")
    cell = cells[0]
    pins = {}
    for group in cell.children("pin"):
        pins[group.args[0]] = group
    types = {group.args[0]: group for group in library.children("type")}
    buses = {}
    for bus in cell.children("bus"):
        kind = types.get(bus.attribute("bus_type"))
        if kind is None or kind.attribute("bit_from") is None or kind.attribute("bit_to") is None:
            raise ParseError(f"{path}: bus {bus.args[0]} has no type with bit_from and bit_to")
        buses[bus.args[0]] = (int(kind.attribute("bit_from")), int(kind.attribute("bit_to")), bus.attribute("direction"))
        for group in bus.children("pin"):
            pins[group.args[0]] = group
    unknown = [group.kind for group in cell.groups if group.kind not in ("pin", "bus", "pg_pin")]
    if unknown:
        raise ParseError(f"{path}: cell groups not handled: {sorted(set(unknown))}")
    pg_pins = {group.args[0]: group.attribute("pg_type") for group in cell.children("pg_pin")}
    arrivals = {}
    header = re.split(r"^library \(", text, maxsplit=1, flags=re.M)[0]
    for clock, value in re.findall(r"^\s*\*\s+(\w+)\s+([0-9.]+) ps after the port", header, re.M):
        arrivals[clock] = float(value)
    scalars = {group.args[0]: group.attribute("direction") for group in cell.children("pin")}
    return {"library": library, "pins": pins, "scalars": scalars, "buses": buses, "pg_pins": pg_pins,
            "arrivals": arrivals, "area": float(cell.attribute("area") or 0)}


def liberty_insertion(view, clock_of_port, path):
    """The clock insertion delays of the model; an arc that the check does not compare fails."""
    insertion = {}
    for name, pin in view["pins"].items():
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type")
            related = timing.attribute("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in ("cell_rise", "cell_fall"):
                    group = timing.children(table)
                    if len(group) != 1:
                        raise ParseError(f"{path}: {name} {kind} has no {table}")
                    insertion[(name, kind[:3], table[5:])] = numbers(group[0].attribute("values"))[0]
                continue
            if related not in clock_of_port:
                raise ParseError(f"{path}: {name} has a {kind} arc from {related}, which is no clock port")
            if re.fullmatch(r"(setup|hold)_(rising|falling)", kind or ""):
                for table in timing.groups:
                    if table.kind not in ("rise_constraint", "fall_constraint"):
                        raise ParseError(f"{path}: {name} {kind} has a {table.kind} table")
                continue
            if kind in ("rising_edge", "falling_edge"):
                for table in timing.groups:
                    if table.kind not in OUTPUT_TABLES:
                        raise ParseError(f"{path}: {name} {kind} has a {table.kind} table")
                continue
            raise ParseError(f"{path}: {name} has an arc of type {kind}, which the check does not compare")
    return insertion


def group_label(group):
    if group.kind == "library":
        return "library"
    if group.kind == "timing":
        return f"timing({group.attribute('timing_type')} from {group.attribute('related_pin')})"
    return f"{group.kind}({','.join(group.args)})"


def pair_differences(late, early, where="", output_arc=False):
    """Where the early model differs from the late one, other than in the values of its output tables."""
    here = f"{where} {group_label(late)}".strip() if late.kind != "library" else "library"
    if late.kind != early.kind or (late.args != early.args and late.kind != "library"):
        return [f"{here} against {group_label(early)}"]
    skipped = {"comment"} if late.kind == "library" else set()
    if output_arc and late.kind in OUTPUT_TABLES:
        skipped.add("values")
    found = []
    late_attributes = [item for item in late.attributes if item[0] not in skipped]
    early_attributes = [item for item in early.attributes if item[0] not in skipped]
    if late_attributes != early_attributes:
        names = sorted({item[0] for item in late_attributes if item not in early_attributes}
                       | {item[0] for item in early_attributes if item not in late_attributes})
        found.append(f"{here}: {', '.join(names)}")
    late_labels = [group_label(group) for group in late.groups]
    early_labels = [group_label(group) for group in early.groups]
    if late_labels != early_labels:
        lacking = Counter(late_labels) - Counter(early_labels)
        added = Counter(early_labels) - Counter(late_labels)
        found += [f"{here} lacks {label}" for label in lacking.elements()]
        found += [f"{here} adds {label}" for label in added.elements()]
        if not (lacking or added):
            found.append(f"{here}: groups in another order")
        return found
    edge = late.kind == "timing" and late.attribute("timing_type") in ("rising_edge", "falling_edge")
    for late_group, early_group in zip(late.groups, early.groups):
        found += pair_differences(late_group, early_group, "" if late.kind == "library" else here, edge)
    return found


# Verilog

def parse_verilog(path):
    """Ports (bits) with their directions, and instances with their cells, of the one module."""
    ports = {}
    instances = {}
    module = None
    ended = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            statement.append(text)
            if not text.endswith(";") and text != "endmodule":
                continue
            whole = " ".join(statement)
            statement = []
            if ended:
                raise ParseError(f"{path}:{number}: text after endmodule")
            match = re.fullmatch(r"module (\S+?)\s*\((.*)\);", whole)
            if match:
                if module:
                    raise ParseError(f"{path}:{number}: a second module {match[1]}")
                module = match[1]
                continue
            if not module:
                raise ParseError(f"{path}:{number}: unparsed line before the module: {whole[:80]}")
            if whole == "endmodule":
                ended = True
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", whole)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if re.fullmatch(r"(wire|assign)\s.*;", whole):
                continue
            match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", whole)
            if match:
                name = match[2][1:] if match[2].startswith("\\") else match[2]
                if name in instances:
                    raise ParseError(f"{path}:{number}: instance {name} given twice")
                instances[name] = match[1]
                continue
            raise ParseError(f"{path}:{number}: unparsed statement: {whole[:80]}")
    if statement:
        raise ParseError(f"{path}: unfinished statement at the end: {' '.join(statement)[:80]}")
    if module != TOP or not ended:
        raise ParseError(f"{path}: no complete module {TOP}")
    return ports, instances


# SPEF

def parse_spef(path):
    digest = hashlib.sha256()
    header = {}
    names = {}
    ports = {}
    nets = 0
    section = "header"
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            if section == "nets":
                if raw.startswith(b"*D_NET"):
                    nets += 1
                continue
            line = raw.decode().strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                nets += 1
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if line == "*PORTS":
                section = "ports"
                continue
            if section == "header":
                match = re.fullmatch(r"\*(\w+)\s+(.*)", line)
                if not match:
                    raise ParseError(f"{path}: unparsed header line {line}")
                header[match[1]] = match[2].strip('"')
            elif section == "names":
                match = re.fullmatch(r"(\*\d+)\s+(\S+)", line)
                if not match:
                    raise ParseError(f"{path}: unparsed name map line {line}")
                names[match[1]] = match[2].replace("\\", "")
            elif section == "ports":
                match = re.fullmatch(r"(\S+)\s+([IOB])(\s.*)?", line)
                if not match:
                    raise ParseError(f"{path}: unparsed port line {line}")
                ports[names.get(match[1], match[1].replace("\\", ""))] = {"I": "input", "O": "output", "B": "inout"}[match[2]]
    for key in ("SPEF", "DESIGN", "T_UNIT", "C_UNIT", "R_UNIT"):
        if key not in header:
            raise ParseError(f"{path}: no *{key} in the header")
    return {"header": header, "ports": ports, "nets": nets, "digest": digest.hexdigest()}


# Reference files from the flat sessions

def parse_flat(path):
    flat = {"clocks": {}, "arrivals": {}, "arcs": {}, "through": set(), "pins": {}, "load": None, "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if flat["ended"]:
                raise ParseError(f"{path}:{number}: text after the end")
            if not fields:
                continue
            kind = fields[0]
            if kind == "corner" and len(fields) == 2:
                flat["corner"] = fields[1]
            elif kind == "load_ff" and len(fields) == 2:
                flat["load"] = float(fields[1])
            elif kind == "clock" and len(fields) == 4:
                flat["clocks"][fields[1]] = (fields[2], float(fields[3]))
            elif kind == "mean_arrival" and len(fields) == 3:
                flat["arrivals"][fields[1]] = float(fields[2])
            elif kind == "output" and len(fields) == 6 and fields[4] in SIDES:
                _, port, clock, rf, side, value = fields
                flat["arcs"][("output", port, clock, rf, SIDES[side])] = float(value)
            elif kind in ("setup", "hold") and len(fields) == 5:
                flat["arcs"][(kind, fields[1], fields[2], fields[3])] = float(fields[4])
            elif kind == "through" and len(fields) == 5:
                flat["through"].add(f"{fields[1]} to {fields[2]}")
            elif kind == "pin" and len(fields) == 6:
                _, name, direction, use, sides, layers = fields
                flat["pins"][name] = {"direction": direction, "use": use, "sides": sides, "layers": layers}
            elif kind == "end" and len(fields) == 1:
                flat["ended"] = True
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not flat["ended"]:
        raise ParseError(f"{path}: ends early, with no end line")
    if flat["load"] is None or not flat["clocks"] or not flat["pins"]:
        raise ParseError(f"{path}: no load, clocks or pins")
    return flat


# Checks

def check_pins(report, views, reference):
    section = "pins"
    database = reference["pins"]
    signals = {name: pin for name, pin in database.items() if pin["use"] == "signal"}
    supplies = {name: pin for name, pin in database.items() if pin["use"] in ("power", "ground")}
    if not signals or sorted(supplies) != ["VDD", "VSS"]:
        report.fail(section, f"the database has {len(signals)} signal pins and supplies {sorted(supplies)}")
    expected = {name: pin["direction"] for name, pin in signals.items()}

    def compare(label, found):
        missing = set(expected) - set(found)
        extra = set(found) - set(expected)
        turned = {f"{name} ({found[name]}, database {expected[name]})" for name in set(found) & set(expected)
                  if found[name] != expected[name]}
        report.fail_list(section, f"{label} lacks the database pin", missing)
        report.fail_list(section, f"{label} has a pin the database lacks", extra)
        report.fail_list(section, f"{label} gives another direction to", turned)
        return not (missing or extra or turned)

    agreed = []
    lef = views.get("lef")
    if lef:
        lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] != "power" and pin["use"] != "ground"}
        if compare("LEF", lef_signals):
            agreed.append("LEF")
        sides = {}
        wrong = set()
        for name, pin in lef["pins"].items():
            if name not in signals:
                continue
            lef_sides = {lef_side(box, lef["size"]) for layer, box in pin["rects"]}
            lef_layers = {layer for layer, box in pin["rects"]}
            want_sides = set(signals[name]["sides"].split(","))
            want_layers = set(signals[name]["layers"].split(","))
            if lef_sides != want_sides or lef_layers != want_layers:
                wrong.add(f"{name} on {','.join(sorted(lef_sides))} {','.join(sorted(lef_layers))}, "
                          f"database {','.join(sorted(want_sides))} {','.join(sorted(want_layers))}")
            key = f"{','.join(sorted(lef_sides))} {','.join(sorted(lef_layers))}"
            sides[key] = sides.get(key, 0) + 1
        report.fail_list(section, "LEF pin on another side or layer than in the database", wrong)
        if not wrong:
            report.ok(section, "LEF pin sides and layers match the database: "
                      + ", ".join(f"{count} {key}" for key, count in sorted(sides.items())))
        for net, use in (("VDD", "power"), ("VSS", "ground")):
            pin = lef["pins"].get(net)
            if not pin or pin["use"] != use:
                report.fail(section, f"LEF has no {net} pin of use {use.upper()}")
                continue
            layers = {layer for layer, box in pin["rects"]}
            missing = [layer for layer in SUPPLY_LAYERS if layer not in layers]
            if missing:
                report.fail(section, f"LEF {net} has no shape on {', '.join(missing)} (it has {', '.join(sorted(layers))})")
            else:
                counts = ", ".join(f"{sum(1 for layer_name, box in pin['rects'] if layer_name == layer)} on {layer}" for layer in sorted(layers))
                report.ok(section, f"LEF {net} pin ({use}): {counts}")
    netlist = views.get("netlist")
    if netlist and compare("netlist", netlist[0]):
        agreed.append("netlist")
    lvs = views.get("lvs")
    if lvs:
        lvs_ports = dict(lvs[0])
        for net in ("VDD", "VSS"):
            if lvs_ports.pop(net, None) != "inout":
                report.fail(section, f"LVS netlist has no inout {net} port")
        if compare("LVS netlist", lvs_ports):
            agreed.append("LVS netlist")
    for corner, spef in views.get("spef", {}).items():
        if compare(f"SPEF {corner}", spef["ports"]):
            agreed.append(f"SPEF {corner}")
    for corner, model in views.get("liberty", {}).items():
        found = {name: pin.attribute("direction") for name, pin in model["pins"].items()}
        if compare(f"Liberty {corner}", found):
            agreed.append(f"Liberty {corner}")
        for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if model["pg_pins"].get(net) != kind:
                report.fail(section, f"Liberty {corner} has no pg_pin {net} of type {kind}")
    if agreed:
        report.ok(section, f"{len(expected)} signal pins of the database agree in name and direction with: {', '.join(agreed)}")


READBACK_TCL = """\
read_liberty -max {late}
read_liberty -min {early}
read_verilog {wrapper}
link_design {top}
report_units
{clocks}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {groups}
set_load {load} [all_outputs]
set clocks [lmap clock [all_clocks] {{get_name $clock}}]
set clock_ports [lmap clock [all_clocks] {{get_full_name [get_property $clock sources]}}]
set data_inputs [lmap port [all_inputs] {{expr {{[get_full_name $port] in $clock_ports ? [continue] : $port}}}}]

proc port_paths {{port field}} {{
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set found {{}}
    foreach rf {{rise fall}} {{
        foreach side {{max min}} {{
            set paths [$vertex path_iterator $rf $side]
            while {{[$paths has_next]}} {{
                set path [$paths next]
                if {{![regexp {{^\\d+ \\S+ [v^](?:max|min) (\\S+) ([v^]) }} [$path tag] -> clock edge]}} continue
                if {{$clock ni $::clocks}} continue
                if {{$edge eq "v"}} {{
                    set clock fall_$clock
                }}
                set value [$path $field]
                # Skip the unconstrained paths, whose slack is infinite
                if {{abs($value) > 1e-3}} continue
                set value [sta::time_sta_ui $value]
                set key [list $clock $rf $side]
                if {{![dict exists $found $key]}} {{
                    dict set found $key $value
                }} elseif {{$field eq "arrival" && $side eq "max"}} {{
                    dict set found $key [expr {{max($value, [dict get $found $key])}}]
                }} else {{
                    dict set found $key [expr {{min($value, [dict get $found $key])}}]
                }}
            }}
            $paths finish
        }}
    }}
    return $found
}}

foreach clock $clocks {{
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}}
sta::find_requireds
foreach port [all_outputs] {{
    dict for {{key value}} [port_paths $port arrival] {{
        lassign $key clock rf side
        puts [format "output %s %s %s %s %.3f" [get_full_name $port] $clock $rf $side $value]
    }}
}}
foreach clock $clocks {{
    unset_output_delay -clock $clock [all_outputs]
    set_input_delay 0 -clock $clock -add_delay $data_inputs
}}
sta::find_requireds
foreach port $data_inputs {{
    dict for {{key slack}} [port_paths $port slack] {{
        lassign $key clock rf side
        if {{$side eq "max"}} {{
            set period [get_property [get_clocks [string map {{fall_ {{}}}} $clock]] period]
            puts [format "setup %s %s %s %.3f" [get_full_name $port] $clock $rf [expr {{$period - $slack}}]]
        }} else {{
            puts [format "hold %s %s %s %.3f" [get_full_name $port] $clock $rf [expr {{-$slack}}]]
        }}
    }}
}}
puts end
"""


def wrapper_verilog(view, name):
    """A module that holds one instance of the model, with a port of the same name for each of its pins."""
    ports = []
    declarations = []
    for bus, (high, low, direction) in sorted(view["buses"].items()):
        ports.append(bus)
        declarations.append(f"  {direction} [{high}:{low}] {bus};")
    for pin, direction in sorted(view["scalars"].items()):
        ports.append(pin)
        declarations.append(f"  {direction} {pin};")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    return (f"module {name} ({', '.join(ports)});\n" + "\n".join(declarations) + "\n"
            f"  {TOP} block (\n    {connections});\nendmodule\n")


def model_readback(late_path, late_view, early_path, flat):
    """The arcs and problems of timing the ports through the model pair in a fresh OpenSTA session, as the flat
    session timed them. The late file is read as the max library and the early one as the min library."""
    problems = []
    top = f"{TOP}_model"
    with tempfile.TemporaryDirectory() as folder:
        wrapper = os.path.join(folder, f"{top}.v")
        with open(wrapper, "w") as handle:
            handle.write(wrapper_verilog(late_view, top))
        clocks = "\n".join(f"create_clock -name {clock} -period {period:g} [get_ports {port}]"
                           for clock, (port, period) in flat["clocks"].items())
        groups = " ".join(f"-group {clock}" for clock in flat["clocks"])
        script = os.path.join(folder, "readback.tcl")
        with open(script, "w") as handle:
            handle.write(READBACK_TCL.format(late=os.path.abspath(late_path), early=os.path.abspath(early_path),
                                             wrapper=wrapper, top=top, clocks=clocks, groups=groups, load=flat["load"]))
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                                    timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            return {}, [f"OpenSTA did not run: {error}"]
    if result.returncode:
        problems.append(f"OpenSTA exit {result.returncode}: {(result.stdout + result.stderr)[-300:]}")
    arcs = {}
    units = {}
    ended = False
    for line in (result.stdout + result.stderr).splitlines():
        fields = line.split()
        if not fields:
            continue
        if re.search(r"warning|error", line, re.I):
            problems.append(line.strip())
        elif fields[0] == "output" and len(fields) == 6 and fields[4] in SIDES:
            arcs[("output", fields[1], fields[2], fields[3], SIDES[fields[4]])] = float(fields[5])
        elif fields[0] in ("setup", "hold") and len(fields) == 5:
            arcs[tuple(fields[:4])] = float(fields[4])
        elif len(fields) == 2 and re.fullmatch(r"1\w+", fields[1]):
            units[fields[0]] = fields[1]
        elif fields == ["end"]:
            ended = True
        else:
            problems.append(f"unparsed line: {line.strip()}")
    if units.get("time") != "1ps":
        problems.append(f"the session's time unit is {units.get('time')}, not 1ps")
    if not ended:
        problems.append("the session ended early")
    return arcs, problems


def kind_of(key):
    return f"{key[4]} output" if key[0] == "output" else key[0]


def check_timing(report, corner, late, early, flat, late_path, early_path):
    section = f"timing {corner}"
    clock_of_port = {port: clock for clock, (port, period) in flat["clocks"].items()}
    try:
        insertion = liberty_insertion(late, clock_of_port, late_path)
    except ParseError as error:
        report.fail(section, str(error))
        return

    # Hold the early file to the late one, apart from its output tables
    differences = pair_differences(late["library"], early["library"])
    report.fail_list(f"liberty {corner}", "early model differs from the late model beyond its output tables", differences)

    # Read both files back into OpenSTA, the late as max and the early as min library
    print(f"handoff_check: reading the {corner} models back into OpenSTA", flush=True)
    arcs, problems = model_readback(late_path, late, early_path, flat)
    report.fail_list(section, "reading the models back", problems)
    expected = flat["arcs"]
    report.fail_list(section, "path from an input straight to an output, which the model carries no arc for", flat["through"])
    missing = set(expected) - set(arcs)
    extra = set(arcs) - set(expected)
    report.fail_list(section, "flat path with no model arc", {" ".join(key) for key in missing})
    report.fail_list(section, "model arc with no flat path", {" ".join(key) for key in extra})
    kinds = ("setup", "hold", "late output", "early output")
    worst = {}
    off = set()
    for key in set(expected) & set(arcs):
        difference = arcs[key] - expected[key]
        kind = kind_of(key)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        if abs(difference) > tolerance(expected[key]):
            off.add(f"{' '.join(key)}: model {arcs[key]:.2f} ps, flat {expected[key]:.2f} ps")
    report.fail_list(section, "arc off the flat timing", off)
    counts = {kind: sum(1 for key in set(expected) & set(arcs) if kind_of(key) == kind) for kind in kinds}
    for kind in kinds:
        if not counts[kind]:
            report.fail(section, f"no {kind} arc compared")
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in kinds)
    largest = "; ".join(f"{kind} {worst[kind][0]:+.3f} ps at {worst[kind][1][1]}" for kind in kinds if kind in worst)
    if not (missing or extra or off or problems or flat["through"]):
        report.ok(section, f"{summary} arcs read back from the models agree with flat timing at {flat['load']:g} fF; "
                  f"largest differences: {largest}")
    else:
        report.note(section, f"{summary} arcs compared; largest differences: {largest}")

    # Note how far the earliest output change lies before the latest
    spreads = [(value - expected[key[:4] + ("early",)], key[1]) for key, value in expected.items()
               if kind_of(key) == "late output" and key[:4] + ("early",) in expected]
    if spreads:
        spread, port = max(spreads)
        report.note(section, f"outputs change up to {spread:.1f} ps before their latest delay ({port}), "
                    "which the early model carries")

    # The stated reference arrival must be the flat mean arrival, and lie within the model's insertion delays
    for clock, mean in flat["arrivals"].items():
        stated = late["arrivals"].get(clock)
        port = flat["clocks"][clock][0]
        if stated is None:
            report.fail(section, f"the model's header states no mean arrival of {clock}")
            continue
        if abs(stated - mean) > tolerance(mean):
            report.fail(section, f"stated mean arrival of {clock} {stated:.1f} ps, flat {mean:.1f} ps")
            continue
        low = insertion.get((port, "min", "rise"))
        high = insertion.get((port, "max", "rise"))
        if low is None or high is None:
            report.fail(section, f"the model has no clock tree path on {port}")
        elif not low <= mean <= high:
            report.fail(section, f"{clock} mean arrival {mean:.1f} ps outside the model's insertion {low:.1f} to {high:.1f} ps")
        else:
            report.ok(section, f"{clock} budgets' reference: stated {stated:.1f} ps, flat mean {mean:.1f} ps, model insertion {low:.1f} to {high:.1f} ps")


def check_liberty_reads(report, paths):
    """Read every model in OpenSTA; a warning or error fails."""
    section = "liberty"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        for path in paths:
            script.write(f"read_liberty {{{os.path.abspath(path)}}}\n")
            script.write(f"puts \"read {os.path.basename(path)}\"\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.fail(section, f"OpenSTA did not run: {error}")
        return
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    problems = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    done = [line for line in output.splitlines() if line.startswith("read ")]
    if result.returncode or problems or len(done) != len(paths):
        report.fail(section, f"OpenSTA reading the models: exit {result.returncode}; {' | '.join(problems[:5]) or output[-300:]}")
    else:
        report.ok(section, f"OpenSTA reads {', '.join(os.path.basename(path) for path in paths)} without a warning")


def check_netlists(report, netlist, lvs):
    section = "netlist"
    plain_physical = [name for name, cell in netlist[1].items() if PHYSICAL_ONLY.match(cell)]
    lvs_physical = {name for name, cell in lvs[1].items() if PHYSICAL_ONLY.match(cell)}
    report.fail_list(section, "physical-only cell in the netlist", plain_physical)
    if not lvs_physical:
        report.fail(section, "the LVS netlist has no tap, fill or decap cell")
    lost = set(netlist[1]) - set(lvs[1])
    report.fail_list(section, "instance missing from the LVS netlist", lost)
    logical = set(lvs[1]) - lvs_physical - set(netlist[1])
    report.fail_list(section, "LVS netlist instance that is neither in the netlist nor physical-only", logical)
    changed = {name for name in set(netlist[1]) & set(lvs[1]) if netlist[1][name] != lvs[1][name]}
    report.fail_list(section, "instance of another cell in the LVS netlist", changed)
    if not (plain_physical or lost or logical or changed) and lvs_physical:
        kinds = {}
        for name in lvs_physical:
            kind = PHYSICAL_ONLY.match(lvs[1][name]).group(1)
            kinds[kind] = kinds.get(kind, 0) + 1
        report.ok(section, f"{len(netlist[1])} instances in the netlist; the LVS netlist adds "
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def check_gds(report, path, lef):
    section = "gds"
    try:
        import klayout.db as kdb
    except ImportError as error:
        report.fail(section, f"klayout's Python module is missing: {error}")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        report.fail(section, f"top cells {tops}, expected only {TOP}")
        return
    top = layout.top_cells()[0]
    empty = []
    allowed = []
    names = []
    for index in top.called_cells():
        cell = layout.cell(index)
        names.append(cell.name)
        if cell.is_ghost_cell() or cell.is_empty():
            (allowed if GDS_EMPTY_ALLOWED.match(cell.name) else empty).append(cell.name)
    report.fail_list(section, "referenced cell without layout", empty)
    for kind in ("TAPCELL", "FILLER", "DECAP"):
        if not any(name.startswith(kind) for name in names):
            report.fail(section, f"no {kind} cell in the layout")
    box = top.dbbox()
    width, height = lef["size"] if lef else (None, None)
    if lef and (abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3):
        report.fail(section, f"top cell spans {box}, the LEF {width} by {height}")
    if top.is_empty():
        report.fail(section, "the top cell is empty")
    if not empty:
        report.ok(section, f"top cell {TOP} ({box.width():.3f} by {box.height():.3f} um) and {len(names) - len(allowed)} of the "
                  f"{len(names)} cells it references have layout, taps, fill and decap among them; "
                  f"left empty since the kit ships no GDS for them: {', '.join(sorted(allowed)) or 'none'}")


def check_lef(report, lef):
    section = "lef"
    if lef["macro"] != TOP or lef["class"] != "BLOCK":
        report.fail(section, f"macro {lef['macro']} of class {lef['class']}, expected {TOP} of class BLOCK")
    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in lef["obstructions"]]
    if missing:
        report.fail(section, f"no obstruction on {', '.join(missing)}")
    else:
        report.ok(section, f"size {lef['size'][0]} by {lef['size'][1]} um, obstructions on {', '.join(sorted(lef['obstructions']))}")


def sdc_commands(path):
    """Lines of an SDC, each as (number, text, comment lines of its paragraph above it)."""
    found = []
    paragraph = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                paragraph = []
            elif text.lstrip().startswith("#"):
                paragraph.append(text.strip())
            else:
                found.append((number, text.strip(), list(paragraph)))
    return found


def check_sdc(report, mode, path, source, netlist, result_path):
    section = f"sdc {mode}"
    lines = sdc_commands(path)
    with open(path) as handle:
        head = handle.read(300).splitlines()
    if len(head) < 2 or not head[1].startswith("# Generated by "):
        report.fail(section, "no title and generator lines")

    # Every line of the project's SDC is kept in order, apart from the sign-off helper
    wanted = [text for number, text, comments in sdc_commands(source)
              if not re.match(r"source\s+/opt/signoff/|set\s+\w+\s+\[at_mean_arrival ", text)]
    position = 0
    texts = [text for number, text, comments in lines]
    lost = []
    for text in wanted:
        try:
            position = texts.index(text, position) + 1
        except ValueError:
            lost.append(text)
    report.fail_list(section, f"line of {source} not kept in order", lost)
    helpers = [text for text in texts if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival", text)]
    report.fail_list(section, "sign-off helper left in", helpers)
    if not any(re.fullmatch(r"set_propagated_clock \[all_clocks\]", text) for text in texts):
        report.fail(section, "the clocks are not propagated")

    # Each exception has a written reason in its paragraph, more than a bare label
    bare = []
    exceptions = 0
    for number, text, comments in lines:
        if text.split()[0] in EXCEPTIONS:
            exceptions += 1
            if not any(len(comment.lstrip("# ").split()) >= 6 for comment in comments):
                bare.append(f"line {number}: {text}")
    report.fail_list(section, "exception without a reason", bare)

    # Each reference register is in the netlist
    with open(path) as handle:
        references = re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", handle.read())
    if not references:
        report.fail(section, "no reference register for the budgets")
    for pattern in references:
        name = pattern.replace("\\[", "[").replace("\\]", "]")
        instance, pin = name.rsplit("/", 1)
        if netlist and instance not in netlist[1]:
            report.fail(section, f"reference register {instance} is not in the netlist")
        elif pin != "CLK":
            report.fail(section, f"reference pin {name} is not a clock pin")

    # OpenROAD read it as shipped
    result = {}
    try:
        with open(result_path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split(" ", 1)
                result.setdefault(fields[0], []).append(fields[1] if len(fields) > 1 else "")
    except OSError as error:
        report.fail(section, f"no result of reading the SDC: {error}")
        return
    if "end" not in result:
        report.fail(section, f"{result_path} ends early")
    for line in result.get("fail", []):
        report.fail(section, line)
    if "clean" not in result.get("read", []):
        report.fail(section, "OpenROAD did not read the SDC cleanly")
    if mode == "func" and "clean" not in result.get("constrained", []):
        report.fail(section, "check_constrained is not clean")
    unknown = set(result) - {"mode", "read", "constrained", "fail", "slack", "end"}
    report.fail_list(section, f"unparsed line in {result_path}", unknown)
    if not (lost or helpers or bare) and "clean" in result.get("read", []):
        checks = "read without a warning" + (", check_constrained clean" if mode == "func" else "")
        report.ok(section, f"{len(wanted)} lines of {source} kept in order, {exceptions} exceptions each with a reason, "
                  f"references {', '.join(references)}; {checks}; {result.get('slack', ['no slack'])[0]} ps at SS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--reference", required=True, help="folder of the flat timing and SDC reads")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's SDC")
    options = parser.parse_args()
    report = Report()
    print(f"handoff_check: views in {options.views}, reference in {options.reference}")
    print(f"handoff_check: arcs read back from the models must lie within {TOLERANCE_PS:g} ps or {100 * TOLERANCE_FRACTION:g}% "
          "of flat timing, whichever is larger")

    def view(name):
        return os.path.join(options.views, name)

    files = {"gds": view(f"{TOP}.gds"), "lef": view(f"{TOP}.lef"), "netlist": view(f"{TOP}.v"), "lvs": view(f"{TOP}_lvs.v")}
    files.update({f"spef {corner}": view(f"{TOP}_{corner}.spef") for corner in CORNERS})
    files.update({f"liberty {corner}": view(f"{TOP}_{corner}.lib") for corner in CORNERS})
    files.update({f"liberty {corner} early": view(f"{TOP}_{corner}_early.lib") for corner in CORNERS})
    files.update({f"sdc {mode}": view(f"{TOP}_{mode}.sdc") for mode in MODES})
    files.update({f"flat {corner}": os.path.join(options.reference, f"flat_{corner}.txt") for corner in CORNERS})
    files.update({f"sdc read {mode}": os.path.join(options.reference, f"sdc_{mode}.txt") for mode in MODES})
    files.update({f"source sdc {mode}": os.path.join(options.constraints, f"{mode}.sdc") for mode in MODES})
    present = {}
    for label, path in files.items():
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            present[label] = path
        else:
            report.fail("files", f"{label}: {path} is missing or empty")
    print(f"handoff_check: {len(present)} of {len(files)} files present")

    # Read every view; a file that does not parse fails
    views = {"spef": {}, "liberty": {}}
    flats = {}

    def load(label, reader, *args):
        if label not in present:
            return None
        print(f"handoff_check: reading {label}", flush=True)
        try:
            return reader(present[label], *args)
        except (ParseError, ValueError, IndexError, KeyError, UnicodeDecodeError) as error:
            report.fail(label, f"does not parse: {error}")
            return None

    views["lef"] = load("lef", parse_lef)
    views["netlist"] = load("netlist", parse_verilog)
    views["lvs"] = load("lvs", parse_verilog)
    for corner in CORNERS:
        flat = load(f"flat {corner}", parse_flat)
        if flat:
            flats[corner] = flat
        for label in (corner, f"{corner} early"):
            model = load(f"liberty {label}", liberty_view)
            if model:
                views["liberty"][label] = model
        spef = load(f"spef {corner}", parse_spef)
        if spef:
            views["spef"][corner] = spef
    views = {key: value for key, value in views.items() if value}

    if views.get("lef"):
        check_lef(report, views["lef"])
    if "gds" in present:
        print("handoff_check: reading gds", flush=True)
        check_gds(report, present["gds"], views.get("lef"))
    if views.get("netlist") and views.get("lvs"):
        check_netlists(report, views["netlist"], views["lvs"])

    # Pins against the database, as the flat sessions recorded it
    if flats:
        first = next(iter(flats.values()))
        for corner, flat in flats.items():
            if flat["pins"] != first["pins"]:
                report.fail("pins", f"flat {corner} records other pins than flat {next(iter(flats))}")
        check_pins(report, views, first)
    else:
        report.fail("pins", "no flat reference to hold the pins to")

    # SPEF: one extraction serves every corner
    spefs = views.get("spef", {})
    for corner, spef in spefs.items():
        if spef["header"]["DESIGN"] != TOP or spef["nets"] == 0:
            report.fail(f"spef {corner}", f"design {spef['header']['DESIGN']} with {spef['nets']} nets")
    if len(spefs) == len(CORNERS):
        digests = {spef["digest"] for spef in spefs.values()}
        first = spefs[CORNERS[0]]
        report.ok("spef", f"{first['nets']} nets, units {first['header']['T_UNIT']}, {first['header']['C_UNIT']}, {first['header']['R_UNIT']}; "
                  + ("SS, TT and FF are one extraction, since ASAP7 has a single RC rule set" if len(digests) == 1
                     else f"{len(digests)} different extractions across SS, TT and FF"))

    # Models: readable by OpenSTA, and each corner's pair read back and timed against its flat timing
    models = [present[label] for label in files if label.startswith("liberty ") and label in present]
    if models:
        check_liberty_reads(report, models)
    liberty = views.get("liberty", {})
    for corner in CORNERS:
        if corner in liberty and f"{corner} early" in liberty and corner in flats:
            check_timing(report, corner, liberty[corner], liberty[f"{corner} early"], flats[corner],
                         present[f"liberty {corner}"], present[f"liberty {corner} early"])
        else:
            report.fail(f"timing {corner}", "no late or early model, or no flat timing to compare")

    for mode in MODES:
        if f"sdc {mode}" in present and f"source sdc {mode}" in present:
            check_sdc(report, mode, present[f"sdc {mode}"], present[f"source sdc {mode}"], views.get("netlist"),
                      files[f"sdc read {mode}"])

    if report.failures:
        print(f"handoff_check: FAIL, {report.failures} failures")
        return 1
    print("handoff_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
