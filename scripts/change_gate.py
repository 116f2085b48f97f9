#!/usr/bin/env python3
import re
import sys

SWAP = {"INV": "BUF", "BUF": "INV"}


def main():
    if len(sys.argv) != 4:
        print("usage: change_gate.py NETLIST PORT OUT")
        return 1
    netlist, port, out = sys.argv[1:]
    text = open(netlist).read()

    # the port's output buffer, then the inverter or buffer that drives it
    buffer = re.search(r"\.A\(([^()]+)\),\s*\.Y\(" + re.escape(port) + r"\)\);", text)
    if not buffer:
        print(f"change_gate: no output buffer on {port}")
        return 1
    net = buffer.group(1).strip()
    driver = re.search(r"\n( *)(INV|BUF)(x\d+)(_ASAP7_75t_[A-Z]+)( \S+ \(\.A\([^()]+\),\s*\.Y\(" + re.escape(net) + r"\)\);)", text)
    if not driver:
        print(f"change_gate: {net} before the buffer of {port} has no inverter or buffer as driver")
        return 1
    indent, kind, size, suffix, rest = driver.groups()
    size = "x2" if kind == "INV" else "x1"
    changed = f"\n{indent}{SWAP[kind]}{size}{suffix}{rest}"
    open(out, "w").write(text[:driver.start()] + changed + text[driver.end():])
    print(f"change_gate: {kind}{driver.group(3)}{suffix} {driver.group(5).split('(')[0].strip()} on {net} became {SWAP[kind]}{size}{suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
