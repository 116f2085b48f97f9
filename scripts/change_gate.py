#!/usr/bin/env python3
import re
import sys

# each swap keeps the pins, and the size exists for both cells
SWAP = {"INV": ("BUF", "x1"), "BUF": ("INV", "x2"), "AND2": ("OR2", "x2"), "OR2": ("AND2", "x2"),
        "NAND2": ("NOR2", "x1"), "NOR2": ("NAND2", "x1")}


def main():
    if len(sys.argv) != 4:
        print("usage: change_gate.py NETLIST PORT OUT")
        return 1
    netlist, port, out = sys.argv[1:]
    text = open(netlist).read()

    # the port's output buffer, then the gate that drives it
    buffer = re.search(r"\.A\(([^()]+)\),\s*\.Y\(" + re.escape(port) + r"\)\);", text)
    if not buffer:
        print(f"change_gate: no output buffer on {port}")
        return 1
    net = buffer.group(1).strip()
    driver = re.search(r"\n( *)([A-Z0-9]+?)(x\w+?)(_ASAP7_75t_[A-Z]+)( \S+ \((?:\s*\.[A-Z]+\([^()]+\),)*\s*\.Y\("
                       + re.escape(net) + r"\)\);)", text)
    if not driver:
        print(f"change_gate: no cell drives {net} before the buffer of {port}")
        return 1
    indent, kind, size, suffix, rest = driver.groups()
    if kind not in SWAP:
        print(f"change_gate: {kind}{size}{suffix} drives {net}, and no swap is known for it")
        return 1
    other, other_size = SWAP[kind]
    changed = f"\n{indent}{other}{other_size}{suffix}{rest}"
    open(out, "w").write(text[:driver.start()] + changed + text[driver.end():])
    print(f"change_gate: {kind}{size}{suffix} {rest.split('(')[0].strip()} on {net} became {other}{other_size}{suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
