#!/usr/bin/env python3
# Cell models from Liberty functions

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_end(text, start):
    depth = 0
    for match in re.compile(r'"[^"]*"|[{}]').finditer(text, start):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise ValueError("unbalanced group")


# Return the simple attributes and the subgroups (kind, arguments, body) of one group body
def parse_group(text):
    attributes = {}
    groups = []
    position = 0
    pattern = re.compile(r'\s*([A-Za-z_][\w.]*)\s*(?:\(([^)]*)\)\s*(\{|;)|:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n|$))', re.S)
    while True:
        match = pattern.match(text, position)
        if not match:
            break
        name, args, opener, value = match.groups()
        if opener == "{":
            end = group_end(text, match.start(3))
            groups.append((name, args.strip(), text[match.end(3):end - 1]))
            position = end
        else:
            if value is not None:
                attributes[name] = value.strip().strip('"').strip()
            position = match.end()
    if text[position:].strip():
        raise ValueError(f"cannot read Liberty text near '{text[position:position + 60].strip()}'")
    return attributes, groups


def find_cells(text, wanted):
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in wanted and name not in found:
            end = group_end(text, match.end() - 1)
            found[name] = text[match.end():end - 1]
    return found


# Liberty boolean expressions: inversion first, then XOR, AND, OR
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.parse_unary()
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing )")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(expression):
    return Expression(expression).parse()


# Return the edge keyword and pin of a single, possibly inverted, pin
def edge(expression, what):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*'?\s*", expression)
    if not match:
        raise ValueError(f"{what} '{expression}' is not a single pin")
    inverted = bool(match.group(1)) != expression.strip().endswith("'")
    return ("negedge" if inverted else "posedge"), match.group(2)


def table_condition(inputs, levels):
    terms = []
    for pin, level in zip(inputs, levels):
        if level == "L":
            terms.append(f"!{pin}")
        elif level == "H":
            terms.append(pin)
        elif level != "-":
            raise ValueError(f"statetable entry {level} is not a level")
    return " && ".join(terms) if terms else "1'b1"


def cell_model(name, body):
    _, groups = parse_group(body)
    ports = []
    assigns = []
    state = []
    for kind, args, group_body in groups:
        if kind != "pin":
            continue
        pin_attributes, _ = parse_group(group_body)
        direction = pin_attributes.get("direction")
        if direction == "input":
            ports.append(f"input {args}")
        elif direction == "output":
            ports.append(f"output {args}")
            function = pin_attributes.get("function") or pin_attributes.get("state_function")
            if function is None:
                raise ValueError(f"{name}: output {args} has no function")
            assigns.append(f"  assign {args} = {verilog(function)};")
        elif direction != "internal":
            raise ValueError(f"{name}: pin {args} has direction {direction}")

    for kind, args, group_body in groups:
        if kind not in ("ff", "latch", "statetable"):
            continue
        group_attributes, _ = parse_group(group_body)
        if kind == "statetable":
            inputs, outputs = [part.strip().strip('"').split() for part in args.split(",")]
            if len(outputs) != 1:
                raise ValueError(f"{name}: statetable with {len(outputs)} outputs")
            node = outputs[0]
            state.append(f"  reg {node};")
            lines = ["  always_latch begin"]
            first = True
            for row in group_attributes["table"].split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(inputs):
                    raise ValueError(f"{name}: statetable row '{row}'")
                result = fields[2][0]
                if result == "N":
                    value = None
                elif result in ("L", "H"):
                    value = "1'b1" if result == "H" else "1'b0"
                else:
                    raise ValueError(f"{name}: statetable result {result}")
                condition = table_condition(inputs, fields[0])
                keyword = "if" if first else "else if"
                lines.append(f"    {keyword} ({condition}) " + (f"{node} = {value};" if value else "begin end"))
                first = False
            lines.append("  end")
            state.extend(lines)
            continue

        names = [part.strip() for part in args.split(",")]
        direct, inverse = names
        clear = group_attributes.get("clear")
        preset = group_attributes.get("preset")
        both = {"L": "1'b0", "H": "1'b1", "N": None}
        both_direct = both.get(group_attributes.get("clear_preset_var1", "L"), "1'b0")
        both_inverse = both.get(group_attributes.get("clear_preset_var2", "L"), "1'b0")
        state.append(f"  reg {direct};")
        state.append(f"  reg {inverse};")
        if kind == "ff":
            clock_edge, clock = edge(group_attributes["clocked_on"], "clocked_on")
            data = verilog(group_attributes["next_state"])
            sensitivity = [f"{clock_edge} {clock}"]
            assign = "<="
        else:
            data = verilog(group_attributes["data_in"])
            enable = verilog(group_attributes["enable"])
            assign = "="
        branches = []
        if clear and preset:
            branches.append((f"{verilog(clear)} && {verilog(preset)}", both_direct, both_inverse))
        if clear:
            branches.append((verilog(clear), "1'b0", "1'b1"))
        if preset:
            branches.append((verilog(preset), "1'b1", "1'b0"))
        if kind == "ff":
            for expression in (clear, preset):
                if expression:
                    level_edge, pin = edge(expression, "clear or preset")
                    sensitivity.append(f"{level_edge} {pin}")
            state.append(f"  always @({' or '.join(sensitivity)}) begin")
        else:
            state.append("  always_latch begin")
        keyword = "if"
        for condition, direct_value, inverse_value in branches:
            direct_text = f"{direct} {assign} {direct_value};" if direct_value else ""
            inverse_text = f"{inverse} {assign} {inverse_value};" if inverse_value else ""
            state.append(f"    {keyword} ({condition}) begin {direct_text} {inverse_text} end")
            keyword = "else if"
        update = f"begin {direct} {assign} {data}; {inverse} {assign} ~({data}); end"
        if kind == "ff":
            state.append(f"    {'else ' if branches else ''}{update}")
        else:
            state.append(f"    {keyword} ({enable}) {update}")
        state.append("  end")

    lines = [f"module {name} ({', '.join(ports)});"] + state + assigns + ["endmodule", ""]
    return "\n".join(lines)


def netlist_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_\w+)\s+\S", re.M)
    for path in paths:
        with open(path) as handle:
            cells.update(pattern.findall(handle.read()))
    return cells


def main():
    parser = argparse.ArgumentParser(description="write Verilog models of the cells a netlist uses")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    wanted = netlist_cells(options.netlist)
    print(f"cell models: {len(wanted)} cell types in the netlist")
    bodies = {}
    for path in options.liberty:
        bodies.update(find_cells(read_text(path), wanted - set(bodies)))
    missing = sorted(wanted - set(bodies))
    if missing:
        print(f"cell models: FAIL, not in the Liberty files: {' '.join(missing)}")
        return 1

    models = ["// Generated by tests/gate/cell_models.py from the TT Liberty files; do not edit", ""]
    for name in sorted(bodies):
        try:
            models.append(cell_model(name, bodies[name]))
        except ValueError as error:
            print(f"cell models: FAIL, {error}")
            return 1
    with open(options.output, "w") as handle:
        handle.write("\n".join(models))
    print(f"cell models: wrote {len(bodies)} models to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
