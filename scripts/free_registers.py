#!/usr/bin/env python3
"""Registers on the free clock in a synthesized netlist, by unit, priced at a clock cost per register."""

import argparse
import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"free_registers: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name, depth):
    parts = re.sub(r"\[\d+\]", "[]", name).split(".")
    if len(parts) == 1:
        return "(level's own registers)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", type=Path, help="register record of synthesis (registers.tsv)")
    parser.add_argument("--cost-uw", type=float, required=True,
                        help="clock power of one register on the free clock, in uW")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--top-units", type=int, default=20)
    args = parser.parse_args()

    if not args.record.is_file():
        fail(f"no register record {args.record}")
    print(f"free-clock registers of {args.record}", flush=True)
    free = collections.Counter()
    gated = 0
    with args.record.open() as record:
        head = record.readline()
        while head.startswith("#"):
            head = record.readline()
        head = head.rstrip("\n").split("\t")
        if len(head) < 6:
            fail(f"{args.record}: unexpected head {head}")
        for number, line in enumerate(record, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{args.record}:{number}: {len(fields)} fields")
            name, fate, detail = fields[0], fields[1], fields[5]
            if fate != "kept":
                continue
            if detail.startswith("behind the clock gate"):
                gated += 1
            else:
                free[unit_of(name, args.depth)] += 1
    total = sum(free.values())
    if total + gated == 0:
        fail(f"{args.record}: no kept register")
    print(f"kept registers {total + gated}: behind a clock gate {gated}, on the free clock {total}, "
          f"about {total * args.cost_uw / 1000:.2f} mW of register clock at {args.cost_uw} uW each")
    for unit, count in free.most_common(args.top_units):
        print(f"  {unit:45s} {count:5d} {count * args.cost_uw / 1000:7.3f} mW")


if __name__ == "__main__":
    main()
