#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty abstracts of one block, pin by pin.

Prints the arcs whose tables differ by more than the threshold (ps), with the largest change
and the value at the middle of the table, and fails when an arc or pin is only in one file.
Tables written with other axes are named and not compared."""
import re
import sys


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    pins = re.split(r'\n\s*pin\("([^"]+)"\)\s*\{', text)
    for name, body in zip(pins[1::2], pins[2::2]):
        for timing in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", timing)
            key_base = (name, related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                        sense.group(1) if sense else "-")
            for table, values in re.findall(r"(\w+)\(\w*\)\s*\{\s*values\(([^;]*)\);", timing):
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values)]
                arcs[key_base + (table,)] = numbers
    if not arcs:
        sys.exit(f"compare liberty: no timing arcs read from {path}")
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_liberty.py OLD.lib NEW.lib THRESHOLD_PS")
    old = read_arcs(sys.argv[1])
    new = read_arcs(sys.argv[2])
    threshold = float(sys.argv[3])
    missing = sorted(set(old) ^ set(new))
    for key in missing:
        print("only in", sys.argv[1] if key in old else sys.argv[2], " ".join(key))
    changed = 0
    largest = 0.0
    for key in sorted(set(old) & set(new)):
        before, after = old[key], new[key]
        if len(before) != len(after):
            print("other table axes, not compared:", " ".join(key))
            continue
        change = max(abs(a - b) for a, b in zip(before, after))
        largest = max(largest, change)
        if change > threshold:
            changed += 1
            middle = len(before) // 2
            print(f"{' '.join(key)}: largest change {change:.2f} ps, middle {before[middle]:.2f} -> {after[middle]:.2f}")
    print(f"{len(old)} tables compared, {changed} changed by more than {threshold} ps, largest change {largest:.2f} ps")
    if missing:
        sys.exit(1)


main()
