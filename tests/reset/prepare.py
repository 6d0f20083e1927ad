#!/usr/bin/env python3
"""Reset testbench connections and cell models for one netlist."""

import argparse
import glob
import gzip
import os
import re
import sys

TOP = "hazelwood_egq"
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_KEYS = ("pin", "ff", "latch", "statetable", "direction", "function", "next_state", "clocked_on",
                "clear", "preset", "enable", "data_in", "clear_preset_var1", "clear_preset_var2",
                "state_function", "clock_gating_integrated_cell")

# Bench signals and their widths; every port of the netlist must be one of these
PORTS = {
    "clk": 1, "rst_n": 1, "aon_clk": 1, "aon_rst_n": 1,
    "xbar_valid": 1, "xbar_sop": 1, "xbar_eop": 1, "xbar_vc": 2, "xbar_type": 2, "xbar_data": 512,
    "xbar_ready": 1, "xbar_accept": 12,
    "link_valid": 1, "link_sop": 1, "link_eop": 1, "link_vc": 2, "link_type": 2, "link_poison": 1,
    "link_data": 512, "link_ready": 1,
    "fc_valid": 1, "fc_vc": 2, "fc_type": 2, "fc_hdr": 8, "fc_data": 12, "fc_ready": 1,
    "err_ecc_corrected": 1, "err_ecc_uncorrectable": 1, "err_malformed": 1,
    "pm_sleep_req": 1, "pm_sleep_ack": 1, "pm_idle": 1,
    "scan_en": 1, "test_mode": 1, "scan_in": 17, "scan_out": 17,
}


def fail(message):
    sys.exit(f"reset prepare: {message}")


def top_ports(text):
    """Return {name: set of bits or None} of the top module, bit-blasted or not."""
    start = re.search(r"^module\s+" + TOP + r"\s*\(", text, re.M)
    if not start:
        fail(f"module {TOP} not found")
    end = text.find("endmodule", start.start())
    if end < 0:
        fail(f"module {TOP} has no endmodule")
    body = text[start.start():end]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        if direction == "inout":
            fail(f"unexpected inout port {name}")
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            ports.setdefault(bit.group(1), set()).add(int(bit.group(2)))
        elif msb:
            ports[name] = set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        else:
            ports[name] = None
    return ports, body


def write_instance(ports, body, path):
    if set(ports) != set(PORTS):
        fail(f"ports differ from the bench: missing {sorted(set(PORTS) - set(ports))}, "
             f"extra {sorted(set(ports) - set(PORTS))}")
    connections = []
    for name, width in PORTS.items():
        bits = ports[name]
        if width == 1:
            if bits is not None:
                fail(f"port {name} is a bus in the netlist")
            connections.append(f".{name}({name})")
        elif bits != set(range(width)):
            fail(f"port {name} has bits {sorted(bits or [])}, expected {width}")
        elif re.search(r"\\" + name + r"\[0\]", body):
            connections += [f".\\{name}[{bit}] ({name}[{bit}])" for bit in range(width)]
        else:
            connections.append(f".{name}({name})")
    with open(path, "w") as handle:
        handle.write(f"  {TOP} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")


def liberty_cells(paths, names):
    """Return {cell: [(key, value)]} of the functional attributes of the named cells."""
    wanted = set(names)
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            if match.group(1) not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            segment = text[match.end():end if end > 0 else len(text)]
            attributes = []
            for line in segment.splitlines():
                item = re.match(r"\s*(\w+)\s*(?::\s*(.*?);|\((.*?)\)\s*\{)", line)
                if item and item.group(1) in LIBERTY_KEYS:
                    attributes.append((item.group(1), (item.group(2) or item.group(3) or "").strip('" ')))
            found[match.group(1)] = attributes
    return found


def write_cells(text, path):
    """Write models of the LVT and SLVT cells that reuse the platform's RVT models."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not models:
        fail("no cell models in the platform")
    headers = {}
    for model in models:
        with open(model) as handle:
            source = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", source, re.M | re.S):
            declarations = re.findall(r"^\s*((?:input|output)\s+[^;]+;)", match.group(3), re.M)
            headers[match.group(1)] = (match.group(2), declarations)

    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M)))
    if not used:
        fail("no ASAP7 cells in the netlist")
    print(f"reset prepare: {len(used)} cell masters in the netlist")
    missing = [cell for cell in used if re.sub(r"_(L|SL)$", "_R", cell) not in headers]
    if missing:
        fail(f"no platform model for {' '.join(missing)}")

    # Compare each LVT and SLVT cell with its RVT twin in the typical Liberty
    others = [cell for cell in used if not cell.endswith("_R")]
    flavors = {cell.rsplit("_", 1)[1] for cell in others} | {"R"}
    libraries = []
    for flavor in sorted(flavors):
        vt = FLAVORS[flavor]
        libraries += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
    twins = {cell: re.sub(r"_(L|SL)$", "_R", cell) for cell in others}
    functions = liberty_cells(libraries, list(twins) + list(twins.values()))
    for cell, twin in twins.items():
        if cell not in functions or twin not in functions:
            fail(f"{cell} or {twin} not in the typical Liberty")
        if functions[cell] != functions[twin] or not functions[cell]:
            fail(f"{cell} differs in function from {twin}")
    print(f"reset prepare: {len(others)} LVT and SLVT masters match their RVT function in Liberty")

    lines = ["// Generated by tests/reset/prepare.py: LVT and SLVT cells on the RVT models"]
    for cell, twin in twins.items():
        port_list, declarations = headers[twin]
        pins = [pin.strip() for pin in port_list.split(",")]
        lines.append(f"module {cell} ({port_list});")
        lines += [f"  {declaration}" for declaration in declarations]
        lines.append(f"  {twin} flavor (" + ", ".join(f".{pin}({pin})" for pin in pins) + ");")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    ports, body = top_ports(text)
    write_instance(ports, body, os.path.join(args.work, "reset_dut.vh"))
    print(f"reset prepare: {len(ports)} ports connected")
    models = write_cells(text, os.path.join(args.work, "cells_vt.v"))
    with open(os.path.join(args.work, "models.txt"), "w") as handle:
        handle.write("\n".join(models) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
