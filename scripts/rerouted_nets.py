#!/usr/bin/env python3
"""Count the nets whose routed wires differ between two DEF files of one design."""
import re
import sys


def net_wires(path):
    wires = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"rerouted nets: no NETS section in {path}")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        wires[name] = " ".join(entry[routed:].split()) if routed >= 0 else ""
    if not wires:
        sys.exit(f"rerouted nets: no nets read from {path}")
    return wires


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rerouted_nets.py START.def FINAL.def")
    start = net_wires(sys.argv[1])
    final = net_wires(sys.argv[2])
    changed = [name for name in final if name in start and start[name] != final[name]]
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    print(f"nets in start {len(start)}, in final {len(final)}")
    print(f"start nets with other wires {len(changed)}, new nets {len(added)}, nets gone {len(removed)}")


main()
