#!/usr/bin/env python3
import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")

# stage -> (key in signoff/pending, pattern, what the number is); every file given is searched
CHECKS = {
    "place": [("place_setup_slack", r"^wns max (-?[0-9.]+)", "setup slack at SS after placement, ps")],
    "route": [("route_setup_slack", r"^setup at slow: WNS (-?[0-9.]+) ps", "setup slack at SS after routing, ps"),
              ("route_hold_slack", r"^hold at fast: WNS (-?[0-9.]+) ps", "hold slack at FF after routing, ps"),
              ("route_shift_hold_slack", r"^shift mode, hold at fast: WNS (-?[0-9.]+) ps",
               "hold slack at FF in the shift mode after routing, ps"),
              ("route_drc", r"^router violations: (\d+)", "router DRC violations")],
}


def pending_rows():
    rows = {}
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in CHECKS:
        print("usage: flow_gate.py place|route LOG_OR_REPORT ...")
        return 2
    stage = sys.argv[1]
    logs = [Path(name) for name in sys.argv[2:]]
    missing = [str(log) for log in logs if not log.exists()]
    if missing:
        print(f"FAIL {stage}: {', '.join(missing)} missing")
        return 1
    text = "\n".join(log.read_text(errors="replace") for log in logs)
    log = " and ".join(str(log) for log in logs)
    rows = pending_rows()
    failed = 0
    errors = re.findall(r"^\[ERROR [^\]]+\].*$", text, re.M)
    if errors:
        print(f"FAIL {stage}: the stage log has {len(errors)} errors, first: {errors[0]}")
        failed += 1
    for key, pattern, what in CHECKS[stage]:
        found = re.findall(pattern, text, re.M)
        if not found:
            print(f"FAIL {key}: no '{pattern}' line in {log}, so {what} cannot be read")
            failed += 1
            continue
        value = float(found[-1])
        bad = value > 0 if key.endswith("drc") else value < 0
        if bad and key not in rows:
            print(f"FAIL {key}: {what} is {value:g} and signoff/pending does not list it")
            failed += 1
        elif not bad and key in rows:
            print(f"FAIL {key}: {what} is {value:g}, so its row in signoff/pending must be removed")
            failed += 1
        else:
            state = "listed in signoff/pending" if bad else "met"
            print(f"PASS {key}: {what} is {value:g}, {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
