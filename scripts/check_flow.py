#!/usr/bin/env python3
# Flow gate on a stage summary

import sys
from pathlib import Path

# figure: (bound, kind) where kind "min" means the figure must be at least the bound
RULES = {
    "setup_wns_ns": (0.0, "min"),
    "hold_wns_ns": (0.0, "min"),
    "slew_violations": (0, "max"),
    "capacitance_violations": (0, "max"),
    "fanout_violations": (0, "max"),
    "router_violations": (0, "max"),
    "unconstrained_endpoints": (0, "max"),
    "illegal_macros": (0, "max"),
    "unconnected_supply_pins": (0, "max"),
    "unrouted_nets": (0, "max"),
}


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        print("usage: check_flow.py BLOCK STAGE_SUMMARY PENDING")
        return 2
    block, summary_path, pending_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if not summary_path.exists():
        print(f"FAIL {block}: no summary at {summary_path}")
        print("0 passed, 1 failed")
        return 1
    figures = {}
    for number, line in enumerate(summary_path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            print(f"FAIL {block}: unparsed line {number} of {summary_path}: {line!r}")
            print("0 passed, 1 failed")
            return 1
        figures[words[0]] = float(words[1])
    pending = read_pending(pending_path)
    passed = failed = 0

    # Judge every rule; a missing figure fails
    for figure, (bound, kind) in RULES.items():
        key = f"{block}.flow.{figure}"
        if figure not in figures:
            print(f"FAIL {key}: the summary has no such figure")
            failed += 1
            continue
        value = figures[figure]
        good = value >= bound if kind == "min" else value <= bound
        if good:
            print(f"PASS {key} = {value:g}")
            passed += 1
        elif key in pending:
            print(f"OPEN {key} = {value:g}, listed in {pending_path}")
            passed += 1
        else:
            print(f"FAIL {key} = {value:g}, bound {kind} {bound:g}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
