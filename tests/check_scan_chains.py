#!/usr/bin/env python3
"""Scan shift testbench generator and result check."""

import argparse
import random
import re
import sys

EXTRA_BITS = 64
SHIFT_CONTROLS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "aon_rst_n": 1}
CLOCKS = ("clk", "aon_clk")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            index, clock, scan_in, scan_out, length, inverting = line.split()
            chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                           "length": int(length), "inverting": int(inverting)})
    if not chains:
        sys.exit(f"check_scan_chains: no chains in {path}")
    return chains


def read_ports(netlist, top):
    """Return [(direction, name, msb, lsb)] of the top module; escaped bit ports keep their bracketed name."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"check_scan_chains: module {top} not in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        ports.append((direction, name, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    cells = sorted(set(re.findall(r"^\s*(ICG\w+)\s", text, re.M)))
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="hazelwood_egq")
    parser.add_argument("--bench", help="write the testbench and clock gate models here")
    parser.add_argument("--log", help="judge this simulation log")
    args = parser.parse_args()
    chains = read_chains(args.chains)

    if args.log:
        return judge(args.log, chains)

    ports, gates = read_ports(args.netlist, args.top)
    signals = {}
    declarations = []
    connections = []
    for number, (direction, name, msb, lsb) in enumerate(ports):
        kind = "reg" if direction == "input" else "wire"
        if name.startswith("\\"):
            local = f"port_{number}"
            declarations.append(f"  {kind} {local};")
            signals[name[1:]] = local
            connections.append(f"    .{name} ({local})")
        elif msb is None:
            declarations.append(f"  {kind} {name};")
            signals[name] = name
            connections.append(f"    .{name}({name})")
        else:
            declarations.append(f"  {kind} [{msb}:{lsb}] {name};")
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                signals[f"{name}[{bit}]"] = f"{name}[{bit}]"
            signals[name] = name
            connections.append(f"    .{name}({name})")

    for chain in chains:
        for key in ("in", "out"):
            if chain[key] not in signals:
                sys.exit(f"check_scan_chains: port {chain[key]} of chain {chain['index']} not in the netlist")
    for name in list(SHIFT_CONTROLS) + list(CLOCKS):
        if name not in signals:
            sys.exit(f"check_scan_chains: port {name} not in the netlist")

    # Draw one random pattern per chain, long enough to fill it and then show EXTRA_BITS at its output
    generator = random.Random(7)
    lines = ["`timescale 1ns/1ps", "module check_scan_chains_tb;"] + declarations
    cycles = max(chain["length"] for chain in chains) + EXTRA_BITS
    for chain in chains:
        width = chain["length"] + EXTRA_BITS
        bits = "".join(str(generator.randint(0, 1)) for _ in range(width))
        lines.append(f"  reg [0:{width - 1}] pattern_{chain['index']} = {width}'b{bits};")
        lines.append(f"  integer matched_{chain['index']} = 0;")
        lines.append(f"  integer unknown_{chain['index']} = 0;")
    lines.append("  integer cycle;")
    lines.append(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  initial begin")
    for direction, name, msb, lsb in ports:
        if direction == "input":
            lines.append(f"    {signals[name[1:]] if name.startswith(chr(92)) else name} = 0;")
    for name, value in SHIFT_CONTROLS.items():
        lines.append(f"    {signals[name]} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        index = chain["index"]
        width = chain["length"] + EXTRA_BITS
        lines.append(f"      if (cycle < {width}) {signals[chain['in']]} = pattern_{index}[cycle];")
    lines.append("      #4;")
    for chain in chains:
        index, length = chain["index"], chain["length"]
        out = signals[chain["out"]]
        lines.append(f"      if (cycle >= {length} && cycle < {length + EXTRA_BITS}) begin")
        lines.append(f"        if ({out} === (pattern_{index}[cycle - {length}] ^ 1'b{chain['inverting']})) matched_{index} = matched_{index} + 1;")
        lines.append(f"        if ({out} !== 1'b0 && {out} !== 1'b1) unknown_{index} = unknown_{index} + 1;")
        lines.append("      end")
    lines.append("      #1;")
    lines.append("      " + " ".join(f"{signals[clock]} = 1;" for clock in CLOCKS))
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{signals[clock]} = 0;" for clock in CLOCKS))
    lines.append("    end")
    for chain in chains:
        index = chain["index"]
        lines.append(f'    $display("RESULT chain %0d matched %0d unknown %0d", {index}, matched_{index}, unknown_{index});')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")

    # Model each clock gate from its function, since Liberty gives none
    for gate in gates:
        lines += [f"module {gate} (output GCLK, input ENA, input SE, input CLK);",
                  "  reg enabled;",
                  "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;",
                  "  assign GCLK = CLK & enabled;",
                  "endmodule"]
    with open(args.bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_scan_chains: testbench for {len(chains)} chains, {cycles} shift cycles, {len(gates)} clock gate models")
    return 0


def judge(log, chains):
    with open(log) as handle:
        results = {int(m[0]): (int(m[1]), int(m[2]))
                   for m in re.findall(r"RESULT chain (\d+) matched (\d+) unknown (\d+)", handle.read())}
    failed = 0
    for chain in chains:
        index = chain["index"]
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        if index not in results:
            print(f"FAIL chain {index}: no result in {log}")
            failed += 1
            continue
        matched, unknown = results[index]
        verdict = "PASS" if matched == EXTRA_BITS else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} chain {index} on {chain['clock']}: {chain['length']} flops, {polarity}, "
              f"{matched} of {EXTRA_BITS} bits through, {unknown} unknown")
    print(f"check_scan_chains: {len(chains) - failed} of {len(chains)} chains pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
