#!/usr/bin/env python3
"""Power breakdown of one level from a sign-off power run."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_HZ = 1e9 / 7.692
SEQUENTIAL = re.compile(r"sg13g2_s?dfrbp")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
PASS_CELL = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_PINS = {"CLK", "A_CLK"}
CLOCK_INPUTS = {"A", "CLK"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# Read each instance's power as sign-off reported it
def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = {}
    with path.open() as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected head {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            rows[name] = dict(cell=cell, internal=internal, switching=switching,
                              leakage=leakage, total=total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Read the toggle rate and duty of each pin and port from the activity file
def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as lines:
        for line in lines:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith('set "::so::activity'):
                fail(f"{path}: unparsed line {line[:80]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Read the connections of each instance from the flat netlist
def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    pins = {}
    loads = collections.defaultdict(list)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {p: n.strip().lstrip("\\").strip() for p, n in pin.findall(body)}
        pins[name] = (cell, connections)
        for pin_name, net in connections.items():
            loads[net].append((name, pin_name))
    if not pins:
        fail(f"{path}: no instances")
    return pins, loads


# Walk the clock network from the clock port through buffers, inverters and gates
def clock_network(pins, loads, port):
    tree, gates, sinks = set(), set(), set()
    nets = [port]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin_name in loads.get(net, []):
            cell, connections = pins[name]
            if CLOCK_GATE.search(cell) and pin_name == "CLK":
                gates.add(name)
                nets.append(connections.get("GCLK", ""))
            elif PASS_CELL.search(cell) and pin_name in CLOCK_INPUTS:
                tree.add(name)
                nets.extend(net_out for p, net_out in connections.items() if p in ("X", "Y"))
            elif pin_name in CLOCK_PINS:
                sinks.add(name)
    return tree, gates, sinks


def unit_of(name, depth):
    parts = re.sub(r"\$.*", "", name).split(".")
    if len(parts) == 1:
        return "(level's own registers)"
    return ".".join(re.sub(r"\[\d+\]", "[]", part) for part in parts[:min(depth, len(parts) - 1)])


# Attribute a cell without a hierarchical name to the unit its output reaches first
def nearest_unit(name, pins, loads, depth, limit=6):
    if name not in pins:
        return "(physical cells)"
    frontier = [name]
    seen = {name}
    for _ in range(limit):
        following = []
        for current in frontier:
            cell, connections = pins[current]
            for pin_name, net in connections.items():
                if pin_name not in ("X", "Y", "Q", "Q_N", "GCLK"):
                    continue
                for load, _pin in loads.get(net, []):
                    if "." in load:
                        return unit_of(load, depth)
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
    return "(unattributed)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder of one level, with power/ activity/ layout/")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy that name a unit")
    parser.add_argument("--json", type=Path, help="also write the figures as JSON")
    parser.add_argument("--top-units", type=int, default=25)
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block counted by its own run's report.json")
    args = parser.parse_args()

    print(f"power breakdown of {args.run}", flush=True)
    rows = read_instances(args.run / "power/instances.tsv")
    activity = read_activity(args.run / "activity/activity.tcl")
    pins, loads = read_netlist(args.run / "layout/final.v")
    report = args.run / "report.json"
    if not report.is_file():
        fail(f"no report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report}: no power_mw figure")
    missing = [name for name in rows if name not in pins and rows[name]["total"] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    tree, gates, sinks = clock_network(pins, loads, args.clock)
    if not tree or not sinks:
        fail(f"no clock network found from port {args.clock}")
    full_rate = activity.get(args.clock, (0.0, 0.0))[0]
    if full_rate <= 0:
        fail(f"no activity on the clock port {args.clock}")

    # Clock pin energy of each register cell, from registers on the free clock whose output never moves
    quiet = collections.defaultdict(list)
    for name, row in rows.items():
        if SEQUENTIAL.search(row["cell"]) and name in sinks:
            clock_rate = activity.get(f"{name}.CLK", (0.0,))[0]
            output_rate = activity.get(f"{name}.Q", (0.0,))[0]
            if clock_rate > 0.9 * full_rate and output_rate < 1e-3 * CLOCK_HZ:
                quiet[row["cell"]].append(row["internal"] / clock_rate)
    per_toggle = {cell: sorted(values)[len(values) // 2] for cell, values in quiet.items()}
    if not per_toggle:
        fail("no quiet register on the free clock to give the clock pin energy")
    fallback = min(per_toggle.values())

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    registers = dict(count=0, gated=0, free_w=0.0, gated_w=0.0)
    free_units = collections.Counter()
    free_counts = collections.Counter()
    for name, row in rows.items():
        cell = row["cell"]
        dynamic = row["internal"] + row["switching"]
        groups["leakage"] += row["leakage"]
        if MACRO.search(cell):
            group = "SRAM macros"
        elif name in tree:
            group = "clock tree cells"
        elif name in gates:
            group = "clock gates"
        elif SEQUENTIAL.search(cell):
            clock_rate = activity.get(f"{name}.CLK", (0.0,))[0]
            clock_pin = min(row["internal"], per_toggle.get(cell, fallback) * clock_rate)
            groups["register clock pins"] += clock_pin
            groups["register internal and output"] += dynamic - clock_pin
            unit = unit_of(name, args.depth)
            units[unit]["registers"] += dynamic
            units[unit]["total"] += row["total"]
            if not name.startswith("spare_"):
                registers["count"] += 1
                if clock_rate > 0.9 * full_rate:
                    registers["free_w"] += row["total"]
                    free_units[unit] += row["total"]
                    free_counts[unit] += 1
                else:
                    registers["gated"] += 1
                    registers["gated_w"] += row["total"]
            continue
        else:
            group = "combinational and other cells"
        groups[group] += dynamic
        if group == "combinational and other cells":
            unit = unit_of(name, args.depth) if "." in name else nearest_unit(name, pins, loads, args.depth)
            units[unit]["combinational"] += dynamic
            units[unit]["total"] += row["total"]
        elif group == "SRAM macros":
            unit = unit_of(name, args.depth)
            units[unit]["SRAM"] += dynamic
            units[unit]["total"] += row["total"]
        else:
            units["(clock network)"]["clock"] += dynamic
            units["(clock network)"]["total"] += row["total"]

    total = sum(row["total"] for row in rows.values())
    signoff = figures["power_mw"]
    blocks = 0.0
    for cell, path in (item.split("=", 1) for item in args.partition):
        if not Path(path).is_file():
            fail(f"no report {path} for partition {cell}")
        block_mw = json.loads(Path(path).read_text()).get("figures", {}).get("power_mw")
        if block_mw is None:
            fail(f"{path}: no power_mw figure")
        instances = sum(1 for row in rows.values() if row["cell"] == cell)
        if not instances:
            fail(f"no instance of partition {cell}")
        print(f"partition {cell}: {instances} instances of {block_mw:.3f} mW from {path}")
        blocks += instances * block_mw
    rebuilt = total * 1e3 + blocks
    print(f"instance table {total * 1e3:.3f} mW, partitions {blocks:.3f} mW, together {rebuilt:.3f} mW; "
          f"sign-off's power_mw {signoff:.3f} mW ({(rebuilt / signoff - 1) * 100:+.2f}%)")
    if abs(rebuilt - signoff) > 0.03 * signoff:
        fail(f"the breakdown gives {rebuilt:.3f} mW against sign-off's {signoff:.3f} mW, over 3% apart")

    print("\nby group")
    order = ["SRAM macros", "clock tree cells", "clock gates", "register clock pins",
             "register internal and output", "combinational and other cells", "leakage"]
    for group in order:
        print(f"  {group:34s} {groups[group] * 1e3:8.3f} mW {groups[group] / total * 100:6.1f}%")
    clock = groups["clock tree cells"] + groups["clock gates"] + groups["register clock pins"]
    print(f"  {'clock network (first three of the clock)':34s} {clock * 1e3:8.3f} mW {clock / total * 100:6.1f}%")
    print(f"  clock pin energy per register toggle: " +
          ", ".join(f"{cell} {value * 1e15:.2f} fJ" for cell, value in sorted(per_toggle.items())))

    print(f"\nregisters: {registers['count']}, on a gated clock {registers['gated']} "
          f"({registers['gated_w'] * 1e3:.3f} mW), on the free clock {registers['count'] - registers['gated']} "
          f"({registers['free_w'] * 1e3:.3f} mW)")
    print("free-clock registers by unit")
    for unit, power in free_units.most_common(args.top_units):
        print(f"  {unit:45s} {free_counts[unit]:5d} {power * 1e3:8.3f} mW")

    print("\nclock gates: enabled share of cycles")
    shares = []
    for name in sorted(gates):
        clock_rate = activity.get(f"{name}.GCLK", (0.0,))[0]
        shares.append((clock_rate / full_rate, name))
    buckets = collections.Counter()
    for share, _name in shares:
        buckets[min(int(share * 10), 9)] += 1
    for bucket in range(10):
        if buckets[bucket]:
            print(f"  {bucket * 10:3d}-{bucket * 10 + 10:3d}%  {buckets[bucket]:5d} gates")
    if shares:
        print(f"  mean enabled share {sum(s for s, _ in shares) / len(shares) * 100:.1f}% over {len(shares)} gates")

    print("\nby unit")
    for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"])[:args.top_units]:
        print(f"  {unit:45s} {values['total'] * 1e3:8.3f} mW  registers {values['registers'] * 1e3:7.3f}"
              f"  combinational {values['combinational'] * 1e3:7.3f}  SRAM {values['SRAM'] * 1e3:7.3f}")

    print("\nSRAM macros")
    for name, row in sorted(rows.items()):
        if MACRO.search(row["cell"]):
            enable = activity.get(f"{name}.A_MEN", (0.0, 0.0))[1]
            write = activity.get(f"{name}.A_WEN", (0.0, 0.0))[1]
            read = activity.get(f"{name}.A_REN", (0.0, 0.0))[1]
            print(f"  {name:55s} {row['total'] * 1e3:7.3f} mW {row['total'] / total * 100:5.1f}%  "
                  f"duty enable {enable:.4f} write {write:.4f} read {read:.4f}")

    if args.json:
        args.json.write_text(json.dumps(dict(total_mw=total * 1e3, signoff_mw=signoff,
                                             groups_mw={k: v * 1e3 for k, v in groups.items()},
                                             registers=registers), indent=1))


if __name__ == "__main__":
    main()
