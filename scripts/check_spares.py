#!/usr/bin/env python3
"""Spare cells and revision ties"""

import argparse
import math
import re
import sys
from collections import defaultdict

SKIPPED_MASTERS = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\S+)$")

failures = []
passes = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text, flush=True)
    (passes if condition else failures).append(text)


def read_lef(paths):
    """Size and pin directions of each macro, in um."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_def(path):
    """Units, components and net connections of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("check_spares: no COMPONENTS section in " + path)
    components = {}
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif statement.strip():
            raise SystemExit("check_spares: unread component: " + statement.strip()[:80])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit("check_spares: no NETS section in " + path)
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise SystemExit("check_spares: unread net: " + statement[:80])
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[match.group(1).replace("\\", "")] = pins
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--kinds", required=True, help="masters of one spare group, comma-separated")
    parser.add_argument("--tie", default="sg13g2_tielo", help="master that ties a group's inputs")
    parser.add_argument("--groups", type=int, required=True, help="least number of groups of the plan")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a logic cell to a group, um")
    parser.add_argument("--far-box", nargs=5, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1", "UM"),
                        help="logic inside this box, where no group fits, may lie this far from a group")
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="bounds of the spares' share of the standard-cell area, percent")
    parser.add_argument("--region", nargs=3, action="append", default=[], metavar=("LABEL", "PATTERN", "UM"),
                        help="a group must lie this close to the centre of the instances named by PATTERN")
    parser.add_argument("--captures", type=float, metavar="UM",
                        help="a group must lie this close to the centre of each SRAM's capture registers")
    parser.add_argument("--revision", nargs=2, metavar=("PREFIX", "VALUE"),
                        help="revision tie pairs PREFIX[b].u_high/u_low and the value they give")
    parser.add_argument("--used", action="append", default=[],
                        help="spares that a change has taken into the logic, comma-separated, repeatable")
    parser.add_argument("--report", required=True, help="list of every spare, written here")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    print(f"check_spares: {args.def_file}, {len(components)} components, {len(nets)} nets", flush=True)
    kinds = args.kinds.split(",")
    for master in kinds + [args.tie]:
        if master not in sizes:
            raise SystemExit(f"check_spares: {master} is in no LEF given")

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Net of each instance pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Spares by group
    groups = defaultdict(dict)
    for name, (master, *_) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][name] = master
    check(len(groups) >= args.groups, f"spare groups: {len(groups)}, the plan's {args.groups} at least")

    # Kinds of each group
    incomplete = []
    for group, members in sorted(groups.items()):
        masters = sorted(members.values())
        ties = [name for name, master in members.items() if re.match(rf"spare_{group}_tie\d+$", name)]
        wanted = sorted(kinds + [args.tie] * len(ties))
        if not ties or masters != wanted:
            incomplete.append(f"group {group}: {', '.join(masters)}")
    for line in incomplete[:10]:
        print("    " + line)
    check(not incomplete, f"every group holds one each of {len(kinds)} kinds and its ties "
          f"({len(incomplete)} groups not)")

    # Connections: inputs on the group's own ties and outputs open, or for a
    # used spare, every input off the ties and an output that drives a load
    used = {name for names in args.used for name in names.split(",") if name}
    unknown = sorted(name for name in used if not SPARE_NAME.match(name) or name not in components)
    check(not unknown, f"used spares: {len(used)} named, all in the layout ({', '.join(unknown) or 'none'} not)")
    faults = []
    for group, members in sorted(groups.items()):
        ties = {name for name in members if re.match(rf"spare_{group}_tie\d+$", name)}
        tie_nets = set()
        for tie in ties:
            for pin, direction in directions[args.tie].items():
                if direction == "OUTPUT":
                    net = pin_net.get((tie, pin))
                    if net:
                        tie_nets.add(net)
        for net in tie_nets:
            strangers = [f"{inst}/{pin}" for inst, pin in nets[net] if inst not in members]
            if strangers:
                faults.append(f"tie net {net} reaches {', '.join(strangers[:3])}")
        for name, master in members.items():
            if name in used:
                drives = False
                for pin, direction in directions[master].items():
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and (net is None or net in tie_nets):
                        faults.append(f"used {name}/{pin} is on {net or 'no net'}")
                    if direction == "OUTPUT" and net and len(nets[net]) > 1:
                        drives = True
                if not drives:
                    faults.append(f"used {name} drives nothing")
                continue
            for pin, direction in directions[master].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net not in tie_nets:
                    faults.append(f"{name}/{pin} is on {net}, not on its group's tie")
                if direction == "OUTPUT" and name not in ties and net and len(nets[net]) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
    for line in faults[:10]:
        print("    " + line)
    check(not faults, f"spare inputs on their groups' ties and outputs open, {len(used)} used spares "
          f"in the logic ({len(faults)} faults)")

    # Every spare listed by kind and place
    centres = {}
    with open(args.report, "w") as report:
        report.write(f"# Spares of {args.def_file}, written by scripts/check_spares.py\n")
        report.write("group instance kind x_um y_um state\n")
        for group, members in sorted(groups.items()):
            points = []
            for name in sorted(members):
                x, y = centre(name)
                points.append((x, y))
                state = "used" if name in used else "spare"
                report.write(f"{group} {name} {members[name]} {x:.2f} {y:.2f} {state}\n")
            centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    counts = defaultdict(int)
    for members in groups.values():
        for master in members.values():
            counts[master] += 1
    print("    " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    print(f"    listed in {args.report}")

    # Share of the standard-cell area
    logic = [name for name, (master, *_) in components.items()
             if not SPARE_NAME.match(name) and master in sizes and sizes[master][1] < 10
             and not master.startswith(SKIPPED_MASTERS)]
    cell_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in logic)
    spare_area = sum(sizes[master][0] * sizes[master][1] for members in groups.values() for master in members.values())
    share = 100.0 * spare_area / (cell_area + spare_area) if cell_area else 0.0
    print(f"    spares {spare_area:.0f} um2 beside {cell_area:.0f} um2 of other standard cells "
          f"(fill, decap and diodes aside), {share:.2f}%")
    if args.share:
        check(args.share[0] <= share <= args.share[1],
              f"spare area share {share:.2f}%, the plan's {args.share[0]} to {args.share[1]}%")

    # Reach from every logic cell
    farthest, far_cell, beyond, excused = 0.0, None, 0, 0.0
    points = list(centres.values())
    for name in logic:
        x, y = centre(name)
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in points) if points else math.inf
        allowed = args.reach
        for x0, y0, x1, y1, limit in args.far_box:
            if x0 <= x <= x1 and y0 <= y <= y1:
                allowed = max(allowed, limit)
        if allowed > args.reach:
            excused = max(excused, distance)
            if distance <= allowed:
                continue
        if distance > farthest:
            farthest, far_cell = distance, name
        if distance > allowed:
            beyond += 1
            if beyond <= 10:
                print(f"    {name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from the nearest group")
    check(bool(points) and beyond == 0,
          f"every one of {len(logic)} logic cells within {args.reach:.0f} um of a group "
          f"(farthest {farthest:.1f} um, {far_cell}; {beyond} beyond)"
          + (f", inside the plan's far boxes up to {excused:.1f} um" if args.far_box else ""))

    def nearest(x, y):
        return min(math.hypot(x - gx, y - gy) for gx, gy in points) if points else math.inf

    # Groups beside named regions
    for label, pattern, reach in args.region:
        regex = re.compile(pattern)
        members = [name for name in logic if regex.match(name)]
        if not members:
            check(False, f"region {label}: no instance matches {pattern}")
            continue
        x = sum(centre(name)[0] for name in members) / len(members)
        y = sum(centre(name)[1] for name in members) / len(members)
        distance = nearest(x, y)
        check(distance <= float(reach), f"region {label}: a group {distance:.1f} um from the centre of "
              f"{len(members)} instances at ({x:.0f}, {y:.0f}), within {float(reach):.0f} um")

    # Groups beside each SRAM's capture registers
    if args.captures is not None:
        srams = [name for name, (master, *_) in components.items() if master.startswith("RM_IHPSG13_")]
        if not srams:
            check(False, "captures: no SRAM in the layout")
        for sram in sorted(srams):
            registers = set()
            for pin, direction in directions[components[sram][0]].items():
                net = pin_net.get((sram, pin))
                if direction != "OUTPUT" or not net:
                    continue
                loads = [inst for inst, _ in nets[net] if inst != sram and inst in components]
                if len(loads) == 1 and "df" in components[loads[0]][0]:
                    registers.add(loads[0])
            if not registers:
                check(False, f"captures of {sram}: no capture register found")
                continue
            x = sum(centre(name)[0] for name in registers) / len(registers)
            y = sum(centre(name)[1] for name in registers) / len(registers)
            distance = nearest(x, y)
            check(distance <= args.captures, f"captures of {sram}: a group {distance:.1f} um from the centre "
                  f"of its {len(registers)} capture registers, within {args.captures:.0f} um")

    # Revision: each bit's two ties side by side, one of them read
    if args.revision:
        prefix, value = args.revision[0], int(args.revision[1], 0)
        read = 0
        pair_faults = []
        for bit in range(8):
            high, low = f"{prefix}[{bit}].u_high", f"{prefix}[{bit}].u_low"
            if high not in components or low not in components:
                pair_faults.append(f"bit {bit}: tie pair missing")
                continue
            used, bit_net = [], None
            for name, pin in ((high, "L_HI"), (low, "L_LO")):
                net = pin_net.get((name, pin))
                if net and len(nets[net]) > 1:
                    used.append(name)
                    bit_net = net
            if len(used) != 1:
                pair_faults.append(f"bit {bit}: {len(used)} ties read")
                continue
            if used[0] == high:
                read |= 1 << bit
            gap = math.dist(centre(high), centre(low))
            if gap > 10.0:
                pair_faults.append(f"bit {bit}: ties {gap:.1f} um apart")
            loads = ", ".join(f"{inst}/{pin}" for inst, pin in nets[bit_net] if inst != used[0])
            print(f"    revision bit {bit}: {used[0]} read on net {bit_net} by {loads}, pair {gap:.2f} um apart")
        for line in pair_faults:
            print("    " + line)
        check(not pair_faults and read == value,
              f"revision ties give 0x{read:02X}, expected 0x{value:02X} ({len(pair_faults)} faults)")

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
