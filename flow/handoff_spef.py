#!/usr/bin/env python3
"""Output nets of a SPEF"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_spef.py SPEF OUT_SPEF")
    source, target = sys.argv[1:]
    head = []
    names = []
    tail = []
    section = head
    kept = []
    outputs = 0
    nets = 0
    block = []
    drives_port = False
    with open(source) as handle:
        for line in handle:
            if section is not None:
                if line.startswith("*D_NET"):
                    section = None
                else:
                    if line.strip() == "*NAME_MAP":
                        head.append(line)
                        section = names
                    elif section is names and line.startswith("*") and not re.match(r"\*\d+ ", line):
                        section = tail
                        tail.append(line)
                    else:
                        section.append(line)
                    continue
            if line.startswith("*D_NET"):
                if block:
                    sys.exit(f"handoff_spef: {source}: net without *END before {line.strip()}")
                nets += 1
                drives_port = False
            elif not block:
                if line.strip():
                    sys.exit(f"handoff_spef: {source}: text between nets: {line.strip()}")
                continue
            block.append(line)
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "*P" and fields[2] == "O":
                drives_port = True
            if line.startswith("*END"):
                if drives_port:
                    kept.extend(block + ["\n"])
                    outputs += 1
                block = []
    if block or not kept or not names:
        sys.exit(f"handoff_spef: {source}: no output net, no name map or an unfinished net")

    # Keep the names that the output nets and the ports use
    used = set(re.findall(r"\*\d+", "".join(kept + tail)))
    with open(target, "w") as output:
        output.writelines(head)
        output.writelines(line for line in names if line.split()[:1] and line.split()[0] in used or not line.strip())
        output.writelines(tail)
        output.writelines(kept)
    print(f"handoff_spef: {target}: {outputs} output nets of {nets}")


if __name__ == "__main__":
    main()
