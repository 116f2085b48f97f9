#!/usr/bin/env python3
"""Power of a routed layout by unit and register group, from sign-off's per-instance list."""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def fail(message):
    print(f"power table: {message}", file=sys.stderr)
    sys.exit(1)


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",") if name.strip()]
    return [text] if text else []


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            pins[pin] = [net.lstrip("\\").strip() for net in net_names(nets)]
        cells[name] = (cell, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    if not cells:
        fail(f"no instances in {path}")
    return cells, drivers, loads


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line[:80]}")
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    if not power:
        fail(f"no instances in {path}")
    return power


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spares"
    return None


def group_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


def register_kind(name):
    suffix = name.split("$_")[1] if "$_" in name else ""
    return "enable" if re.match(r"S?DFFE", suffix) else "plain"


def clock_source(cells, drivers, register):
    net = cells[register][1]["CLK"][0]
    seen = 0
    while net in drivers and seen < 64:
        cell, pins = cells[drivers[net]]
        if CLOCK_GATE.match(cell):
            return "gated"
        if not PASS_THROUGH.match(cell):
            return "other"
        net = pins["A"][0]
        seen += 1
    return "free"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--groups", type=int, default=30)
    args = parser.parse_args()

    power = read_instances(args.instances)
    cells, drivers, loads = read_netlist(args.netlist)
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    split_keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    missing = [key for key in split_keys if key not in figures]
    if missing:
        fail(f"sign-off report lacks {missing}")
    unknown = [name for name in power if name not in cells and power[name][4] > 0]
    if unknown:
        fail(f"{len(unknown)} powered instances are not in the netlist, such as {unknown[0]}")

    # owner of each cell: registers and macros by name, logic by the nearest register or macro it feeds
    owner = {}
    frontier = []
    for name, (cell, pins) in cells.items():
        if REGISTER.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell):
            unit = unit_of(name) or "top"
            owner[name] = unit
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "clk", "rclk", "wclk", "SI", "SE"):
                    continue
                frontier.extend((net, unit) for net in nets)
    clock_nets = set()
    for name, (cell, pins) in cells.items():
        for pin in ("CLK", "clk", "rclk", "wclk"):
            clock_nets.update(pins.get(pin, []))
    while frontier:
        following = []
        for net, unit in sorted(frontier):
            driver = drivers.get(net)
            if driver is None or driver in owner:
                continue
            owner[driver] = unit
            for pin, nets in cells[driver][1].items():
                if pin not in OUTPUT_PINS:
                    following.extend((input_net, unit) for input_net in nets)
        frontier = following

    # clock network: buffers that reach clock pins
    clock_cells = set()
    pending = [drivers[net] for net in clock_nets if net in drivers]
    while pending:
        name = pending.pop()
        if name in clock_cells:
            continue
        cell, pins = cells[name]
        if not (PASS_THROUGH.match(cell) or CLOCK_GATE.match(cell)):
            continue
        clock_cells.add(name)
        source = pins.get("A", pins.get("CLK", []))
        pending.extend(drivers[net] for net in source if net in drivers)

    units = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: collections.Counter())
    group_kind = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if total == 0:
            continue
        if MACRO.match(cell):
            category = "macro"
        elif name in clock_cells:
            category = "clock"
        elif REGISTER.match(cell):
            category = "register"
        else:
            category = "logic"
        unit = unit_of(name) if category in ("macro", "register") else owner.get(name)
        if category == "clock":
            unit = "clock tree"
        if unit is None:
            unit = "ports and scan"
        units[unit][category] += total
        units[unit]["leakage"] += leakage
        if category == "register":
            group = group_of(name)
            groups[group]["power"] += total
            groups[group]["count"] += 1
            source = clock_source(cells, drivers, name)
            groups[group][source] += 1
            group_kind[group] = register_kind(name)
            units[unit]["registers"] += 1
            units[unit][source] += 1

    total_w = sum(entry[4] for entry in power.values())
    macro_internal = sum(entry[1] for entry in power.values() if MACRO.match(entry[0]))
    macros = sum(1 for entry in power.values() if MACRO.match(entry[0]))
    print(f"Power table of {args.run}, made by scripts/power_table.py from sign-off's per-instance power list")
    print("and the routed netlist. Figures in mW at sign-off's power corner on the workload run.")
    print()
    print("Sign-off split")
    print()
    rows = [(key.replace("_mw", "").replace("_", " "), figures[key]) for key in split_keys]
    rows.append(("macro clock pins and other macro pins (internal)", 1000 * macro_internal))
    rows.append(("added by sign-off, 1.5 mW a macro", 1.5 * macros))
    rows.append(("outside the macros (power less macro)", figures["power_mw"] - figures["macro_power_mw"]))
    width = max(len(row[0]) for row in rows)
    print(f"{'=' * width} ========")
    print(f"{'figure':<{width}} mW")
    print(f"{'=' * width} ========")
    for label, value in rows:
        print(f"{label:<{width}} {value:8.3f}")
    print(f"{'=' * width} ========")
    print()
    print(f"Per-instance sum {1000 * total_w:.3f} mW (the 1.5 mW a macro is not in the list).")
    print()
    print("By unit (logic is counted with the nearest register or macro that it feeds)")
    print()
    header = f"{'unit':<18} {'registers':>9} {'gated':>6} {'enable':>6} {'reg mW':>8} {'logic mW':>8} {'macro mW':>8} {'clock mW':>8} {'total':>8}"
    rule = "================== ========= ====== ====== ======== ======== ======== ======== ========"
    print(rule)
    print(header)
    print(rule)
    enable_count = collections.Counter()
    for group, counter in groups.items():
        if group_kind[group] == "enable":
            unit = group.split(".")[0] if group.startswith("u_") else ("spares" if group.startswith("spare_") else "top")
            enable_count[unit] += counter["count"]
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1][key] for key in ("register", "logic", "macro", "clock"))):
        total = sum(counter[key] for key in ("register", "logic", "macro", "clock"))
        registers = counter["registers"]
        gated = f"{100.0 * counter['gated'] / registers:.0f}%" if registers else "-"
        print(f"{unit:<18} {registers:>9} {gated:>6} {enable_count[unit]:>6} {1000 * counter['register']:8.3f} "
              f"{1000 * counter['logic']:8.3f} {1000 * counter['macro']:8.3f} {1000 * counter['clock']:8.3f} {1000 * total:8.3f}")
    print("================== ========= ====== ====== ======== ======== ======== ======== ========")
    print()
    print(f"Register groups, the {args.groups} largest by power (enable: loaded under an enable, so held through a multiplexer)")
    print()
    print("========================================== ===== ====== ====== ======== ==========")
    print("group                                      flops kind   gated  mW       uW a flop")
    print("========================================== ===== ====== ====== ======== ==========")
    for group, counter in sorted(groups.items(), key=lambda item: -item[1]["power"])[:args.groups]:
        share = f"{100.0 * counter['gated'] / counter['count']:.0f}%"
        print(f"{group[:42]:<42} {counter['count']:>5} {group_kind[group]:<6} {share:>6} {1000 * counter['power']:8.3f} "
              f"{1e6 * counter['power'] / counter['count']:10.3f}")
    print("========================================== ===== ====== ====== ======== ==========")
    free_enable = sum(counter["count"] for group, counter in groups.items()
                      if group_kind[group] == "enable" and counter["free"] >= 8)
    free_enable_power = sum(counter["power"] for group, counter in groups.items()
                            if group_kind[group] == "enable" and counter["free"] >= 8)
    print()
    print(f"Enable-loaded registers on free clocks in groups of eight or more: {free_enable}, "
          f"{1000 * free_enable_power:.3f} mW.")


if __name__ == "__main__":
    main()
