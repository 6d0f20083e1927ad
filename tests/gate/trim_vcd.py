#!/usr/bin/env python3
# Cut a VCD at the end of the activity window

import argparse
import re
import sys

CHUNK = 64 << 20
SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser(description="keep the part of a VCD from its first time to END_NS")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    options = parser.parse_args()

    with open(options.input, "rb") as source, open(options.output, "wb") as target:
        # Read the header for the time unit
        header = b""
        while b"$enddefinitions" not in header:
            block = source.read(1 << 20)
            if not block:
                print("trim vcd: FAIL, no $enddefinitions")
                return 1
            header += block
        match = re.search(rb"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", header)
        if not match:
            print("trim vcd: FAIL, no $timescale")
            return 1
        unit_ns = int(match.group(1)) * SCALE[match.group(2).decode()]
        end_ticks = round(options.end_ns / unit_ns)
        start_ticks = round(options.start_ns / unit_ns)

        # Give new codes to vector and real variables whose code begins with '#', which the power tool's reader
        # takes for a time in a line such as "b0101 #x"
        definitions = header.index(b"$enddefinitions")
        definitions = header.index(b"$end", definitions + len(b"$enddefinitions")) + len(b"$end")
        declaration = re.compile(rb"\$var\s+(\S+)\s+(\d+)\s+(\S+)\s")
        codes = {found.group(3) for found in declaration.finditer(header, 0, definitions)}
        longest = max((len(code) for code in codes), default=1)
        recoded = {}
        for found in declaration.finditer(header, 0, definitions):
            kind, width, code = found.groups()
            if code.startswith(b"#") and (int(width) > 1 or kind == b"real"):
                recoded[code] = b"~" * (longest + 1 - len(code)) + code

        def recode_declaration(found):
            return found.group(0).replace(found.group(3), recoded.get(found.group(3), found.group(3)))

        def recode_change(found):
            return found.group(1) + recoded.get(found.group(2), found.group(2))

        change = re.compile(rb"(?m)^([br][^ \n]* )(#[^ \n]*)$")
        target.write(declaration.sub(recode_declaration, header[:definitions]) if recoded else header[:definitions])
        if recoded:
            print(f"trim vcd: {len(recoded)} vector codes begin with '#' and are renamed")

        # Copy up to the first time at or past the window end
        buffer = header[definitions:]
        first = None
        last = None
        done = False
        stamp = re.compile(rb"(?m)^#(\d+)[ \t\r]*$")
        while not done:
            cut = buffer.rfind(b"\n")
            if cut >= 0:
                body, buffer = buffer[:cut + 1], buffer[cut + 1:]
                kept = len(body)
                for found in stamp.finditer(body):
                    time = int(found.group(1))
                    if first is None:
                        first = time
                    if time >= end_ticks:
                        kept = found.start()
                        done = True
                        break
                    last = time
                target.write(change.sub(recode_change, body[:kept]) if recoded else body[:kept])
            if done:
                break
            block = source.read(CHUNK)
            if not block:
                target.write(buffer)
                break
            buffer += block
        target.write(b"#%d\n" % end_ticks)

    if first is None or abs(first - start_ticks) > 1:
        print(f"trim vcd: FAIL, the dump starts at {first} ticks, the window at {start_ticks}")
        return 1
    if not done:
        print(f"trim vcd: FAIL, the dump ends at {last} ticks, before the window end {end_ticks}")
        return 1
    print(f"trim vcd: kept {first * unit_ns:.3f} to {end_ticks * unit_ns:.3f} ns in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
