#!/usr/bin/env python3
"""Area breakdown of one level's layout."""

import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_*"
SCAN_FLOPS = ("sg13g2_sdf*",)
PLAIN_FLOPS = ("sg13g2_df*",)
CLOCK_GATES = ("*lgcp*",)
SCAN_GATES = ("sg13g2_slgcp*",)
TIES = ("sg13g2_tie*",)
SPLIT_TIES = ("sg13g2_tiehi", "sg13g2_tielo")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Kinds of the synthesized cells, by their final master
SYNTHESIZED_KINDS = [
    ("scan_flops", "scan flops", SCAN_FLOPS),
    ("plain_flops", "plain flops", PLAIN_FLOPS),
    ("clock_gates", "clock gates", CLOCK_GATES),
    ("ties", "ties", TIES),
    ("other_logic", "other logic", ("*",)),
]

# Kinds of the cells that layout added, by name prefix, first match wins
ADDED_KINDS = [
    ("port_buffers", "port buffers", ("input", "output", "port_buffer_")),
    ("scan_out_buffers", "scan output buffers", ("scan_out_buffer_",)),
    ("rebuffer", "timing-driven placement and setup repair buffers", ("rebuffer",)),
    ("fanout", "design repair, fanout", ("fanout",)),
    ("load_slew", "design repair, slew", ("load_slew",)),
    ("max_cap", "design repair, capacitance", ("max_cap",)),
    ("max_length", "design repair, wire length", ("max_length",)),
    ("wire", "design repair, wire", ("wire",)),
    ("rebuilt_logic", "setup repair, rebuilt or cloned logic", ("remap", "split", "clone")),
    ("hold", "hold buffers", ("hold",)),
    ("early_delay", "delay cells for the minimum input budget", ("early_delay_", "eco_early_delay_")),
    ("clock_tree", "clock tree", ("clkbuf", "clkload", "clock_delay_", "sram_clock_root",
                                  "clock_pin_root", "register_clock_root")),
    ("reset_tree", "reset tree", ("reset_tree_",)),
    ("partition_repeaters", "repeaters at partition pins", ("partition_repeater_",)),
    ("partition_waypoints", "waypoints of nets across partitions", ("partition_waypoint_",)),
    ("partition_diodes", "diodes at partition pins and loads", ("antenna_",)),
    ("antenna_repair", "antenna repair diodes", ("ANTENNA", "antenna")),
    ("spares", "spare cells", ("spare_",)),
]
SPLIT_TIE_KIND = ("split_ties", "tie cells split per pin")
OTHER_KIND = ("other", "other")
AREA_UNIT = 1e6
TRACE_LINES = 16


def fail(message):
    print(f"area_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"area_breakdown: {message}", file=sys.stderr, flush=True)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Boolean operations on sorted, disjoint interval lists
def interval_op(first, second, keep):
    edges = sorted({x for interval in first + second for x in interval})
    result = []
    i = j = 0
    for left, right in zip(edges, edges[1:]):
        while i < len(first) and first[i][1] <= left:
            i += 1
        while j < len(second) and second[j][1] <= left:
            j += 1
        inside_first = i < len(first) and first[i][0] <= left
        inside_second = j < len(second) and second[j][0] <= left
        if keep(inside_first, inside_second):
            if result and result[-1][1] == left:
                result[-1] = (result[-1][0], right)
            else:
                result.append((left, right))
    return result


def merge_intervals(intervals):
    merged = []
    for left, right in sorted(intervals):
        if merged and left <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        elif left < right:
            merged.append((left, right))
    return merged


class Region:
    """Rectilinear region held as horizontal slabs, each a list of x intervals."""

    def __init__(self, slabs):
        self.slabs = []
        for bottom, top, intervals in slabs:
            if bottom >= top or not intervals:
                continue
            last = self.slabs[-1] if self.slabs else None
            if last and last[1] == bottom and last[2] == intervals:
                self.slabs[-1] = (last[0], top, intervals)
            else:
                self.slabs.append((bottom, top, intervals))

    @classmethod
    def from_rects(cls, rects):
        rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
        edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
        rects.sort(key=lambda rect: rect[1])
        slabs = []
        active = []
        next_rect = 0
        for bottom, top in zip(edges, edges[1:]):
            while next_rect < len(rects) and rects[next_rect][1] <= bottom:
                active.append(rects[next_rect])
                next_rect += 1
            active = [rect for rect in active if rect[3] > bottom]
            slabs.append((bottom, top, merge_intervals([(rect[0], rect[2]) for rect in active])))
        return cls(slabs)

    @classmethod
    def from_polygon(cls, points):
        edges = []
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            if x0 != x1 and y0 != y1:
                fail(f"polygon edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
            if x0 == x1 and y0 != y1:
                edges.append((x0, min(y0, y1), max(y0, y1)))
        levels = sorted({y for _, y in points})
        slabs = []
        for bottom, top in zip(levels, levels[1:]):
            crossings = sorted(x for x, low, high in edges if low <= bottom and high >= top)
            slabs.append((bottom, top, merge_intervals(list(zip(crossings[0::2], crossings[1::2])))))
        return cls(slabs)

    def combine(self, other, keep):
        edges = sorted({y for slab in self.slabs + other.slabs for y in slab[:2]})
        slabs = []
        i = j = 0
        for bottom, top in zip(edges, edges[1:]):
            while i < len(self.slabs) and self.slabs[i][1] <= bottom:
                i += 1
            while j < len(other.slabs) and other.slabs[j][1] <= bottom:
                j += 1
            mine = self.slabs[i][2] if i < len(self.slabs) and self.slabs[i][0] <= bottom else []
            theirs = other.slabs[j][2] if j < len(other.slabs) and other.slabs[j][0] <= bottom else []
            slabs.append((bottom, top, interval_op(mine, theirs, keep)))
        return Region(slabs)

    def __and__(self, other):
        return self.combine(other, lambda a, b: a and b)

    def __or__(self, other):
        return self.combine(other, lambda a, b: a or b)

    def __sub__(self, other):
        return self.combine(other, lambda a, b: a and not b)

    def area(self):
        return sum((top - bottom) * (right - left) for bottom, top, intervals in self.slabs
                   for left, right in intervals)

    def rects(self):
        return [(left, bottom, right, top) for bottom, top, intervals in self.slabs for left, right in intervals]

    def bbox(self):
        if not self.slabs:
            return (0, 0, 0, 0)
        return (min(intervals[0][0] for _, _, intervals in self.slabs), self.slabs[0][0],
                max(intervals[-1][1] for _, _, intervals in self.slabs), self.slabs[-1][1])

    def is_box(self):
        return len(self.slabs) == 1 and len(self.slabs[0][2]) == 1

    # Shrink by dx on the vertical edges and dy on the horizontal ones
    def eroded(self, dx, dy):
        x0, y0, x1, y1 = self.bbox()
        outside = Region.from_rects([(x0, y0, x1, y1)]) - self
        grown = Region.from_rects([(a - dx, b - dy, c + dx, d + dy) for a, b, c, d in outside.rects()])
        return Region.from_rects([(x0 + dx, y0 + dy, x1 - dx, y1 - dy)]) - grown


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# Read each master's size and class, and each site's size
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        name = kind = None
        in_pin = in_properties = False
        for line in path.read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                in_properties = words[0] == "PROPERTYDEFINITIONS"
                continue
            if in_properties:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name, kind = words[1], words[0]
                masters_or_sites = masters if kind == "MACRO" else sites
                masters_or_sites[name] = {"class": "", "width": None, "height": None, "lef": str(path), "pins": {}}
                in_pin = False
                pin = None
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                entry = (masters if kind == "MACRO" else sites)[name]
                if entry["width"] is None:
                    fail(f"{path}: {kind.lower()} {name} has no SIZE")
                name = None
            elif words[0] in ("PIN", "OBS"):
                in_pin = True
                pin = words[1] if words[0] == "PIN" and len(words) > 1 else None
            elif in_pin:
                if pin and words[0] == "DIRECTION" and kind == "MACRO":
                    masters[name]["pins"].setdefault(pin, {})["direction"] = words[1]
                elif pin and words[0] == "USE" and kind == "MACRO":
                    masters[name]["pins"].setdefault(pin, {})["use"] = words[1]
                continue
            elif words[0] == "CLASS":
                (masters if kind == "MACRO" else sites)[name]["class"] = " ".join(words[1:words.index(";")])
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                entry = (masters if kind == "MACRO" else sites)[name]
                entry["width"], entry["height"] = float(words[1]), float(words[3])
        if name is not None:
            fail(f"{path}: {name} has no END")
    if not masters:
        fail("no masters in the LEFs")
    return masters, sites


# Read the instances of the synthesized netlist and their masters
def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist of one is needed")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in VERILOG_WORDS:
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not instances:
        fail(f"{path}: no instances")
    return modules[0], instances


def points_of(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


# Read the die, rows, blockages and components of a DEF
def read_def(path, with_nets=False):
    if not path.is_file():
        fail(f"no DEF {path}")
    design = {"dbu": None, "die": None, "rows": [], "blockages": [], "components": [], "declared": None,
              "nets": {}}
    net_text = None
    section = None
    statement = ""
    start = 0
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    statement, start = line, number
                    if ";" in line:
                        design["die"] = points_of(statement)
                        statement = ""
                    else:
                        section = "DIEAREA"
                elif words[0] == "ROW":
                    match = re.match(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", line)
                    if not match:
                        fail(f"{path}:{number}: unparsed ROW line")
                    name, site, x, y, orient, count, lines_by, step_x, step_y = match.groups()
                    design["rows"].append((name, site, int(x), int(y), orient, int(count or 1), int(lines_by or 1),
                                           int(step_x or 0), int(step_y or 0)))
                elif words[0] == "COMPONENTS":
                    design["declared"] = int(words[1])
                    section = "COMPONENTS"
                elif words[0] == "BLOCKAGES":
                    section = "BLOCKAGES"
                elif words[0] == "NETS" and with_nets:
                    section = "NETS"
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    section = None
                elif words[0] == "-":
                    net_text = line
                elif net_text is not None:
                    net_text += line
                if net_text is not None and ("+" in net_text or ";" in net_text):
                    head = re.split(r"[+;]", net_text, 1)[0]
                    name = head.split()[1]
                    design["nets"][name] = [(re.sub(r"\\(.)", r"\1", inst), pin)
                                            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    net_text = None
                continue
            if section == "DIEAREA":
                statement += line
            elif words[:2] == ["END", section]:
                if section == "COMPONENTS" and statement.strip():
                    fail(f"{path}:{start}: unparsed COMPONENTS line, no ';' before END COMPONENTS")
                section = None
                statement = ""
                continue
            else:
                if statement and section == "COMPONENTS" and words[0] == "-":
                    fail(f"{path}:{start}: unparsed COMPONENTS line, no ';' before the next component")
                if not statement:
                    start = number
                statement += line
            if ";" not in statement:
                continue
            if section == "DIEAREA":
                design["die"] = points_of(statement)
                section = None
            elif section == "COMPONENTS":
                design["components"].append(parse_component(path, start, statement))
            elif section == "BLOCKAGES":
                if re.match(r"\s*-\s+PLACEMENT\b", statement):
                    soft = bool(re.search(r"\+\s*(SOFT|PARTIAL)\b", statement))
                    for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", statement):
                        (x0, y0), (x1, y1) = points_of(rect)
                        design["blockages"].append((soft, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            statement = ""
    if section == "COMPONENTS":
        fail(f"{path}: COMPONENTS section ends without END COMPONENTS")
    if design["dbu"] is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not design["die"] or len(design["die"]) < 2:
        fail(f"{path}: no DIEAREA")
    if not design["rows"]:
        fail(f"{path}: no ROW")
    if design["declared"] is None:
        fail(f"{path}: no COMPONENTS")
    if len(design["components"]) != design["declared"]:
        fail(f"{path}: COMPONENTS declares {design['declared']}, {len(design['components'])} read")
    return design


def parse_component(path, number, statement):
    match = re.match(r"\s*-\s+(\S+)\s+([^\s+]\S*)(.*);\s*$", statement, re.S)
    if not match:
        fail(f"{path}:{number}: unparsed COMPONENTS line: {statement.strip()[:100]}")
    name, master, rest = match.groups()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
    if place:
        status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
    elif re.search(r"\+\s*UNPLACED\b", rest) or "(" not in rest:
        status, x, y, orient = "UNPLACED", 0, 0, "N"
    else:
        fail(f"{path}:{number}: unparsed COMPONENTS line: {statement.strip()[:100]}")
    return {"name": re.sub(r"\\(.)", r"\1", name), "master": master, "status": status,
            "x": x, "y": y, "orient": orient}


# Repair names a split tie after the load it feeds, which may be a rebuffer
# or a port buffer, so a tie master outranks the name's prefix but for spares
def added_kind(name, master):
    if master in SPLIT_TIES and not name.startswith("spare_"):
        return SPLIT_TIE_KIND[0], master
    for key, label, prefixes in ADDED_KINDS:
        for prefix in prefixes:
            if name.startswith(prefix):
                return key, prefix
    return OTHER_KIND[0], None


def synthesized_kind(master):
    for key, label, patterns in SYNTHESIZED_KINDS:
        if matches(master, patterns):
            return key
    return "other_logic"


def short(master):
    return master.replace("sg13g2_", "")


def bus_group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*", "", name))


# Follow the chains of one added kind forward to the cells or ports they
# feed, and back, through single-input cells, to what drives them
def trace_kind(kind, label, nets, master_of, masters, cell_kind, area_of):
    pins_of = collections.defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net

    def pins(inst, direction):
        return [pin for pin, info in masters[master_of[inst]]["pins"].items()
                if info.get("direction") == direction and info.get("use", "SIGNAL") in ("SIGNAL", "CLOCK")]

    def is_output(inst, pin):
        return masters[master_of[inst]]["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def driver(net):
        connections = nets.get(net, [])
        for inst, pin in connections:
            if inst != "PIN" and inst in master_of and is_output(inst, pin):
                return inst, pin
        for inst, pin in connections:
            if inst == "PIN":
                return inst, pin
        return None

    # Skip the diodes on a net, which are no loads to follow
    def loads(net):
        connections = nets.get(net, [])
        driven_by_cell = any(inst != "PIN" and is_output(inst, pin) for inst, pin in connections)
        return [(inst, pin) for inst, pin in connections
                if (inst == "PIN" and driven_by_cell) or
                (inst != "PIN" and not is_output(inst, pin)
                 and masters[master_of[inst]]["class"] != "CORE ANTENNACELL")]

    def source(net):
        seen = set()
        while True:
            found = driver(net)
            if found is None:
                return "undriven", None
            inst, pin = found
            if inst == "PIN":
                return f"port {bus_group(pin)}", None
            master = master_of[inst]
            if masters[master]["class"].startswith("BLOCK"):
                return f"{bus_group(inst)}/{bus_group(pin)}", None
            inputs = pins(inst, "INPUT")
            if matches(master, SCAN_FLOPS + PLAIN_FLOPS):
                return f"reg {bus_group(inst)}", None
            if len(inputs) == 1 and inst not in seen:
                seen.add(inst)
                net = pins_of[inst].get(inputs[0])
                continue
            return short(master), inst

    # Go on through buffers and repeaters that layout added, to a register,
    # port, macro pin or logic
    def sink(inst, pin):
        seen = set()
        while True:
            if inst == "PIN":
                return f"port {bus_group(pin)}"
            master = master_of[inst]
            if masters[master]["class"].startswith("BLOCK"):
                return f"{bus_group(inst)}/{bus_group(pin)}"
            outputs = pins(inst, "OUTPUT")
            if (cell_kind.get(inst, "synthesized").startswith("synthesized") or len(pins(inst, "INPUT")) != 1
                    or len(outputs) != 1 or inst in seen):
                return bus_group(inst) if cell_kind.get(inst, "").startswith("synthesized") else \
                    f"{cell_kind.get(inst, master).split('.')[-1]} {short(master)}"
            seen.add(inst)
            following = loads(pins_of[inst].get(outputs[0]))
            if len(following) != 1:
                return f"{cell_kind[inst].split('.')[-1]} {short(master)}"
            inst, pin = following[0]

    members = {name for name, key in cell_kind.items() if key == "added." + kind}
    by_sink = collections.defaultdict(lambda: {"cells": 0, "chains": 0, "area": 0, "sources": collections.Counter()})
    by_source = collections.defaultdict(lambda: {"cells": 0, "chains": 0, "area": 0})
    for head in sorted(members):
        inputs = pins(head, "INPUT")
        feed = pins_of[head].get(inputs[0]) if inputs else None
        described, logic = source(feed) if feed else (short(master_of[head]), None)
        found = driver(feed) if feed else None
        if found and found[0] in members:
            continue
        chain = [head]
        ends = set()
        index = 0
        while index < len(chain):
            for pin in pins(chain[index], "OUTPUT"):
                for inst, load_pin in loads(pins_of[chain[index]].get(pin)):
                    if inst in members and inst not in chain:
                        chain.append(inst)
                    elif inst not in members:
                        ends.add(sink(inst, load_pin))
            index += 1
        ends = sorted(ends)
        key = " + ".join(ends[:2]) + (f" and {len(ends) - 2} more" if len(ends) > 2 else "") or "nothing"
        if logic and pins(logic, "INPUT"):
            below = sorted({source(pins_of[logic].get(pin))[0] for pin in pins(logic, "INPUT")})
            described = f"{described} of {', '.join(below)}"
        area = sum(area_of(master_of[name]) for name in chain)
        for group in (by_sink[key], by_source[described]):
            group["cells"] += len(chain)
            group["chains"] += 1
            group["area"] += area
        by_sink[key]["sources"][described] += 1

    def table(title, groups, detail):
        print(f"\n{label} by {title}")
        print(f"  {'':70s} {'cells':>6s} {'chains':>6s} {'area um2':>9s}")
        ordered = sorted(groups.items(), key=lambda item: (-item[1]["cells"], item[0]))
        for name, figures in ordered[:TRACE_LINES]:
            print(f"  {name[:70]:70s} {figures['cells']:6d} {figures['chains']:6d} {um2(figures['area']):9,.0f}")
            if detail:
                sources = ", ".join(f"{source} ({count})" for source, count in figures["sources"].most_common(3))
                if len(figures["sources"]) > 3:
                    sources += f" and {len(figures['sources']) - 3} more"
                print(f"      from {sources}")
        rest = [figures for _, figures in ordered[TRACE_LINES:]]
        if rest:
            summary = f"{len(rest)} more, of {max(figures['cells'] for figures in rest)} cells at most"
            print(f"  {summary:70s} {sum(f['cells'] for f in rest):6d} {sum(f['chains'] for f in rest):6d} "
                  f"{um2(sum(f['area'] for f in rest)):9,.0f}")
        print(f"  {'all':70s} {sum(f['cells'] for f in groups.values()):6d} "
              f"{sum(f['chains'] for f in groups.values()):6d} {um2(sum(f['area'] for f in groups.values())):9,.0f}")
        return [dict(name=name, cells=figures["cells"], chains=figures["chains"], area_um2=um2(figures["area"]),
                     **({"sources": dict(figures["sources"])} if detail else {})) for name, figures in ordered]

    return {"by_source": table("what drives them", by_source, False),
            "by_sink": table("what they feed", by_sink, True)}


def um2(value):
    return value / AREA_UNIT


def line(label, area, count=None, share=None, width=58):
    count_text = f"{count:8d}" if count is not None else " " * 8
    share_text = f"{share * 100:7.1f}%" if share is not None else ""
    print(f"  {label:{width}s} {count_text} {um2(area):13,.0f}{share_text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout DEF of one stage")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell, SRAM or partition LEF")
    parser.add_argument("--halo", type=float, default=10.0, help="SRAM halo in um")
    parser.add_argument("--strip-height", type=float, help="top level: height of the logic strip in um")
    parser.add_argument("--floorplan-log", type=Path, help="floorplan stage log, for the core's box (IFP-0101)")
    parser.add_argument("--trace", action="append", default=[], metavar="KIND",
                        help="follow the added cells of a kind (such as hold) to what they feed")
    parser.add_argument("--allow-other", action="store_true", help="pass although some added cells are unknown")
    parser.add_argument("--json", type=Path, help="also write the figures as JSON")
    args = parser.parse_args()

    # Read the inputs
    masters, sites = read_lefs(args.lef)
    progress(f"{len(masters)} masters and {len(sites)} sites from {len(args.lef)} LEFs")
    module, synthesized = read_netlist(args.netlist)
    progress(f"{len(synthesized)} instances in the synthesized netlist of {module}")
    added_keys = {key: label for key, label, _ in ADDED_KINDS}
    added_keys[SPLIT_TIE_KIND[0]] = SPLIT_TIE_KIND[1]
    unknown = [kind for kind in args.trace if kind not in added_keys]
    if unknown:
        fail(f"no added kind {unknown[0]}; kinds are {', '.join(added_keys)}")
    design = read_def(args.def_file, with_nets=bool(args.trace))
    dbu = design["dbu"]
    components = design["components"]
    global AREA_UNIT
    AREA_UNIT = float(dbu * dbu)
    progress(f"{len(components)} components, {len(design['rows'])} rows from {args.def_file}")
    if args.trace and not design["nets"]:
        fail(f"{args.def_file}: no NETS to trace")
    missing = sorted({item["master"] for item in components if item["master"] not in masters})
    if missing:
        fail(f"{len(missing)} masters of the DEF are missing from the LEFs: {', '.join(missing[:10])}")
    missing = sorted({master for master in synthesized.values() if master not in masters})
    if missing:
        fail(f"{len(missing)} masters of the netlist are missing from the LEFs: {', '.join(missing[:10])}")

    def size(master):
        entry = masters[master]
        return round(entry["width"] * dbu), round(entry["height"] * dbu)

    def area_of(master):
        width, height = size(master)
        return width * height

    def box(item):
        width, height = size(item["master"])
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (item["x"], item["y"], item["x"] + width, item["y"] + height)

    # Build the die, rows and macros
    points = design["die"]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        die = Region.from_rects([(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))])
    else:
        die = Region.from_polygon(points)
    die_box = die.bbox()
    row_rects = []
    for name, site, x, y, orient, count, lines_by, step_x, step_y in design["rows"]:
        if site not in sites:
            fail(f"site {site} of row {name} is missing from the LEFs")
        width, height = round(sites[site]["width"] * dbu), round(sites[site]["height"] * dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        row_rects.append((x, y, x + (count - 1) * step_x + width, y + (lines_by - 1) * step_y + height))
    rows = Region.from_rects(row_rects)

    macros = [item for item in components if masters[item["master"]]["class"].startswith("BLOCK")]
    unplaced_macros = [item["name"] for item in macros if item["status"] == "UNPLACED"]
    if unplaced_macros:
        fail(f"{len(unplaced_macros)} macros are unplaced, such as {unplaced_macros[0]}")
    srams = [item for item in macros if fnmatch.fnmatchcase(item["master"], SRAM)]
    partitions = [item for item in macros if not fnmatch.fnmatchcase(item["master"], SRAM)]
    halo = round(args.halo * dbu)
    sram_region = Region.from_rects([box(item) for item in srams])
    partition_region = Region.from_rects([box(item) for item in partitions])
    macro_region = sram_region | partition_region
    halo_region = (Region.from_rects([grow(box(item), halo) for item in srams]) - macro_region) & die
    keepout_region = (Region.from_rects([grow(box(item), halo) for item in partitions]) - macro_region) & die

    # Find the core: the floorplan's box, else the rows' extent, inset along
    # the inner edges of a polygon die by the west and south margins
    if args.floorplan_log:
        if not args.floorplan_log.is_file():
            fail(f"no floorplan log {args.floorplan_log}")
        match = re.search(r"Core BBox:\s*\(\s*([-\d.]+)\s+([-\d.]+)\s*\)\s*\(\s*([-\d.]+)\s+([-\d.]+)\s*\)",
                          args.floorplan_log.read_text())
        if not match:
            fail(f"{args.floorplan_log}: no Core BBox line")
        core_box = tuple(round(float(value) * dbu) for value in match.groups())
        core_source = f"box of the floorplan log's IFP-0101 line ({args.floorplan_log.name})"
    else:
        core_box = rows.bbox()
        core_source = "bounding extent of the rows"
    core = Region.from_rects([core_box]) & die
    if not die.is_box():
        margin_x, margin_y = core_box[0] - die_box[0], core_box[1] - die_box[1]
        core = core & die.eroded(margin_x, margin_y)
        core_source += f", inner edges inset by {margin_x / dbu:g} and {margin_y / dbu:g} um"
    progress(f"core from the {core_source}")

    # Split the outline
    blocked = Region.from_rects([rect for soft, rect in design["blockages"] if not soft])
    covered = rows | macro_region | halo_region
    unused = core - covered
    unused_keepout = unused & keepout_region
    unused_blocked = (unused - keepout_region) & blocked
    areas = {
        "die": die.area(),
        "die_box": (die_box[2] - die_box[0]) * (die_box[3] - die_box[1]),
        "notch": (Region.from_rects([die_box]) - die).area(),
        "core": core.area(),
        "core_margin": (die - core).area(),
        "sram": sram_region.area(),
        "sram_halo": halo_region.area(),
        "partition": partition_region.area(),
        "row": rows.area(),
        "rows_outside_core": (rows - core).area(),
        "rows_under_macros_or_halos": (rows & (macro_region | halo_region)).area(),
        "macros_and_halos_in_core": ((macro_region | halo_region) & (core - rows)).area(),
        "macros_and_halos_outside_core": ((macro_region | halo_region) - core).area(),
        "unused_core": unused.area(),
        "unused_partition_keepout": unused_keepout.area(),
        "unused_blocked": unused_blocked.area(),
        "unused_rest": (unused - keepout_region - blocked).area(),
    }

    # Sort the standard cells into kinds
    kinds = collections.defaultdict(lambda: [0, 0])
    prefixes = collections.defaultdict(lambda: [0, 0])
    others = []
    cell_kind = {}
    def_cell_area = 0
    fill = {"fill": [0, 0], "decap": [0, 0]}
    placed_cell_area = 0
    unplaced_cells = 0
    seen = set()
    for item in components:
        master = item["master"]
        lef_class = masters[master]["class"]
        if lef_class.startswith("BLOCK"):
            continue
        area = area_of(master)
        if lef_class == "CORE SPACER" or matches(master, ("*fill*", "*decap*")):
            group = fill["decap" if "decap" in master else "fill"]
            group[0] += 1
            group[1] += area
            continue
        def_cell_area += area
        if item["status"] == "UNPLACED":
            unplaced_cells += 1
        else:
            placed_cell_area += area
        name = item["name"]
        if name in synthesized:
            seen.add(name)
            key = "synthesized." + synthesized_kind(master)
        else:
            key, prefix = added_kind(name, master)
            if key == OTHER_KIND[0]:
                others.append(f"{name} ({master})")
            prefix = prefix or "(none)"
            prefixes[prefix][0] += 1
            prefixes[prefix][1] += area
            key = "added." + key
        kinds[key][0] += 1
        kinds[key][1] += area
        cell_kind[name] = key
    progress(f"{len(cell_kind)} standard cells sorted, fill and decap aside")

    # Trace the synthesized cells: removed, swapped for scan and resized
    changes = {"removed": [0, 0], "scan_flops": [0, 0], "clock_gates": [0, 0], "resized": [0, 0],
               "resized_up": [0, 0], "resized_down": [0, 0], "netlist": [0, 0]}
    final_master = {item["name"]: item["master"] for item in components}
    for name, master in synthesized.items():
        if masters[master]["class"].startswith("BLOCK"):
            continue
        changes["netlist"][0] += 1
        changes["netlist"][1] += area_of(master)
        if name not in seen:
            changes["removed"][0] += 1
            changes["removed"][1] += area_of(master)
            continue
        final = final_master[name]
        if final == master:
            continue
        delta = area_of(final) - area_of(master)
        if matches(final, SCAN_FLOPS) and not matches(master, SCAN_FLOPS):
            key = "scan_flops"
        elif matches(final, SCAN_GATES) and not matches(master, SCAN_GATES):
            key = "clock_gates"
        else:
            key = "resized"
            side = "resized_up" if delta >= 0 else "resized_down"
            changes[side][0] += 1
            changes[side][1] += delta
        changes[key][0] += 1
        changes[key][1] += delta

    synthesized_total = sum(value[1] for key, value in kinds.items() if key.startswith("synthesized."))
    added_total = sum(value[1] for key, value in kinds.items() if key.startswith("added."))
    synthesized_count = sum(value[0] for key, value in kinds.items() if key.startswith("synthesized."))
    added_count = sum(value[0] for key, value in kinds.items() if key.startswith("added."))
    traced = changes["netlist"][1] - changes["removed"][1] + sum(changes[key][1] for key in
                                                                 ("scan_flops", "clock_gates", "resized"))

    # Print the outline
    print(f"area breakdown of {design.get('name', module)}: {args.def_file}")
    print(f"\noutline{'':52s}{'count':>8s} {'area um2':>13s}")
    line("die", areas["die"])
    if areas["notch"]:
        line("notch (die's bounding box outside the die)", areas["notch"])
    line("core", areas["core"])
    print(f"    core from the {core_source}")
    line("core margins (die minus core)", areas["core_margin"])
    line("SRAMs", areas["sram"], len(srams))
    line(f"SRAM halos ({args.halo:g} um ring, within the die)", areas["sram_halo"])
    if partitions:
        line("partitions", areas["partition"], len(partitions))
    line("rows", areas["row"], len(design["rows"]))
    line("core outside rows, macros and halos", areas["unused_core"])
    if partitions:
        line(f"  of it in partition keep-outs ({args.halo:g} um ring)", areas["unused_partition_keepout"])
    line("  of it under hard placement blockages", areas["unused_blocked"])
    line("  of it elsewhere (row ends, pockets, channels)", areas["unused_rest"])
    line("macros and halos inside the core", areas["macros_and_halos_in_core"])
    line("macros and halos outside the core", areas["macros_and_halos_outside_core"])
    if areas["rows_under_macros_or_halos"] or areas["rows_outside_core"]:
        line("rows under macros or halos", areas["rows_under_macros_or_halos"])
        line("rows outside the core", areas["rows_outside_core"])
    areas["free_row"] = areas["row"] - placed_cell_area
    line("rows free of standard cells (fill counts as free)", areas["free_row"])
    line("fill cells", fill["fill"][1], fill["fill"][0])
    line("decap cells", fill["decap"][1], fill["decap"][0])
    outline = {f"{key}_um2": um2(value) for key, value in areas.items()}
    outline.update(core_source=core_source, core_box_um=[value / dbu for value in core_box],
                   sram_count=len(srams), partition_count=len(partitions),
                   row_utilization=placed_cell_area / areas["row"])

    # Print the standard cells by kind
    print(f"\nstandard cells by kind{'':37s}{'count':>8s} {'area um2':>13s} {'share':>7s}")
    print("  synthesized (name in the netlist)")
    for key, label, _ in SYNTHESIZED_KINDS:
        count, area = kinds.get("synthesized." + key, (0, 0))
        line("  " + label, area, count, area / def_cell_area)
    line("  all synthesized", synthesized_total, synthesized_count, synthesized_total / def_cell_area)
    print("  added by layout")
    for key, label, patterns in ADDED_KINDS + [SPLIT_TIE_KIND + (SPLIT_TIES,), OTHER_KIND + ((),)]:
        count, area = kinds.get("added." + key, (0, 0))
        if count:
            line("  " + label, area, count, area / def_cell_area)
    line("  all added", added_total, added_count, added_total / def_cell_area)
    line("all standard cells", synthesized_total + added_total, synthesized_count + added_count, 1.0)
    line("standard cells of the DEF (no macros, fill or decap)", def_cell_area, synthesized_count + added_count)
    line("standard cells and macros", def_cell_area + macro_region.area())
    if unplaced_cells:
        print(f"  {unplaced_cells} standard cells are unplaced")

    print("\nsynthesized cells from netlist to layout")
    line("netlist's standard cells (LEF sizes)", changes["netlist"][1], changes["netlist"][0])
    line("removed by layout (their synthesized masters)", -changes["removed"][1], changes["removed"][0])
    line("scan swap of the flops", changes["scan_flops"][1], changes["scan_flops"][0])
    line("scan swap of the clock gates", changes["clock_gates"][1], changes["clock_gates"][0])
    line("resized", changes["resized"][1], changes["resized"][0])
    line("  of them up", changes["resized_up"][1], changes["resized_up"][0])
    line("  of them down", changes["resized_down"][1], changes["resized_down"][0])
    line("synthesized cells in the layout", traced, changes["netlist"][0] - changes["removed"][0])

    print(f"\nadded cells by prefix{'':38s}{'count':>8s} {'area um2':>13s}")
    for prefix in sorted(prefixes, key=lambda key: -prefixes[key][1]):
        line(prefix, prefixes[prefix][1], prefixes[prefix][0])

    figures = {
        "design": design.get("name", module),
        "def": str(args.def_file),
        "netlist": str(args.netlist),
        "halo_um": args.halo,
        "outline": outline,
        "cells": {
            "synthesized": {key: {"count": kinds.get("synthesized." + key, (0, 0))[0],
                                  "area_um2": um2(kinds.get("synthesized." + key, (0, 0))[1])}
                            for key, _, _ in SYNTHESIZED_KINDS},
            "added": {key: {"count": kinds.get("added." + key, (0, 0))[0],
                            "area_um2": um2(kinds.get("added." + key, (0, 0))[1])}
                      for key in [kind[0] for kind in ADDED_KINDS] + [SPLIT_TIE_KIND[0], OTHER_KIND[0]]},
            "synthesized_count": synthesized_count,
            "synthesized_um2": um2(synthesized_total),
            "added_count": added_count,
            "added_um2": um2(added_total),
            "all_count": synthesized_count + added_count,
            "all_um2": um2(synthesized_total + added_total),
            "def_standard_cell_um2": um2(def_cell_area),
            "cells_and_macros_um2": um2(def_cell_area + macro_region.area()),
            "unplaced": unplaced_cells,
            "fill": {"count": fill["fill"][0], "area_um2": um2(fill["fill"][1])},
            "decap": {"count": fill["decap"][0], "area_um2": um2(fill["decap"][1])},
            "other_names": others,
        },
        "synthesis": {key: {"count": value[0], "area_um2": um2(value[1])} for key, value in changes.items()},
        "prefixes": {prefix: {"count": value[0], "area_um2": um2(value[1])} for prefix, value in prefixes.items()},
    }

    # Split the top level into strip, channels and arm
    if args.strip_height is not None:
        figures["strip"] = strip_breakdown(args, dbu, die, die_box, core, srams, partitions, halo, components,
                                           masters, cell_kind, box, area_of, rows)

    # Trace the chosen kinds through the nets
    if args.trace:
        master_of = {item["name"]: item["master"] for item in components}
        figures["trace"] = {kind: trace_kind(kind, added_keys[kind], design["nets"], master_of, masters, cell_kind,
                                             area_of)
                            for kind in args.trace}

    if args.json:
        args.json.write_text(json.dumps(figures, indent=2) + "\n")
        progress(f"figures written to {args.json}")

    # Check that every cell has a kind and that the kinds add up
    if others:
        print(f"\n{len(others)} added cells of no known kind: {', '.join(others[:10])}")
        if not args.allow_other:
            fail(f"{len(others)} added cells of no known kind, such as {others[0]}")
    if abs(synthesized_total + added_total - def_cell_area) > AREA_UNIT:
        fail(f"kinds add up to {um2(synthesized_total + added_total):.3f} um2, the DEF's cells to "
             f"{um2(def_cell_area):.3f} um2")
    if traced != synthesized_total:
        fail(f"netlist less removed plus swaps and resizing gives {um2(traced):.3f} um2, "
             f"the layout's synthesized cells {um2(synthesized_total):.3f} um2")
    progress(f"kinds add up to the DEF's {um2(def_cell_area):,.0f} um2 of standard cells")


def strip_breakdown(args, dbu, die, die_box, core, srams, partitions, halo, components, masters, cell_kind,
                    box, area_of, rows):
    strip_top = round(args.strip_height * dbu)
    strip = Region.from_rects([(die_box[0], die_box[1], die_box[2], strip_top)]) & die
    sram_with_halo = Region.from_rects([grow(box(item), halo) for item in srams]) & strip
    free = strip - sram_with_halo
    partition_region = Region.from_rects([box(item) for item in partitions])

    # Find the arm's band above the highest partition
    band_rect = None
    if partitions:
        highest = max(partitions, key=lambda item: box(item)[3])
        left, _, right, top = box(highest)
        band_rect = (left, top, right, die_box[3])
    band = (Region.from_rects([band_rect]) & die) if band_rect else Region([])
    above = core - Region.from_rects([(die_box[0], die_box[1], die_box[2], strip_top)])
    channels = above - partition_region - band

    # Place each counted cell in the strip, the arm's band or the channels
    where = {"strip": collections.defaultdict(lambda: [0, 0]), "channels": collections.defaultdict(lambda: [0, 0]),
             "band": collections.defaultdict(lambda: [0, 0])}
    check_area = 0
    check_spares = 0
    for item in components:
        name = item["name"]
        if name not in cell_kind or item["status"] == "UNPLACED":
            continue
        x0, y0, x1, y1 = box(item)
        area = area_of(item["master"])
        if y0 < strip_top:
            place = "strip"
        elif band_rect and x0 >= band_rect[0] and x1 <= band_rect[2] and y0 >= band_rect[1]:
            place = "band"
        else:
            place = "channels"
        kind = cell_kind[name]
        where[place][kind][0] += 1
        where[place][kind][1] += area
        if masters[item["master"]]["class"] == "CORE":
            if kind == "added.spares":
                check_spares += area
            else:
                check_area += area

    def totals(place, spares):
        chosen = [value for kind, value in where[place].items() if (kind == "added.spares") == spares]
        return sum(value[0] for value in chosen), sum(value[1] for value in chosen)

    strip_count, strip_area = totals("strip", False)
    spare_count, spare_area = totals("strip", True)
    free_area = free.area()

    print(f"\nstrip (y below {args.strip_height:g} um, full die width){'':17s}{'count':>8s} {'area um2':>13s} "
          f"{'share':>7s}")
    line("strip", strip.area())
    line("SRAMs with their halos inside the strip", sram_with_halo.area(), len(srams))
    line("free area (strip minus SRAMs with halos)", free_area)
    line("rows in the strip", (rows & strip).area())
    line("standard cells in the strip, spares aside", strip_area, strip_count, strip_area / free_area)
    line("spare cells in the strip", spare_area, spare_count, spare_area / free_area)
    line("standard cells in the strip with the spares", strip_area + spare_area, strip_count + spare_count,
         (strip_area + spare_area) / free_area)
    line("as the floorplan check counts (CORE cells anywhere)", check_area, None, check_area / free_area)
    line("  with the spares", check_area + check_spares, None, (check_area + check_spares) / free_area)

    print(f"\nabove the strip{'':44s}{'count':>8s} {'area um2':>13s}")
    line("partitions", partition_region.area(), len(partitions))
    line("channels (core above the strip outside partitions and band)", channels.area(), width=58)
    line("rows in the channels", (rows & channels).area())
    if band_rect:
        line(f"arm's band (x {band_rect[0] / dbu:g} to {band_rect[2] / dbu:g}, "
             f"y {band_rect[1] / dbu:g} to {band_rect[3] / dbu:g} um)", band.area())
        line("  of it in the core", (band & core).area())
        line("  rows in it", (rows & band).area())

    labels = dict((("synthesized." + key, "synthesized " + label) for key, label, _ in SYNTHESIZED_KINDS))
    labels.update(("added." + key, label) for key, label, _ in ADDED_KINDS)
    labels["added." + SPLIT_TIE_KIND[0]] = SPLIT_TIE_KIND[1]
    labels["added." + OTHER_KIND[0]] = OTHER_KIND[1]
    print(f"\ncells outside the strip by kind{'':21s}{'channels':>9s} {'area um2':>13s} {'band':>6s} "
          f"{'area um2':>10s}")
    kinds = sorted(set(where["channels"]) | set(where["band"]), key=lambda key: -where["channels"][key][1])
    for kind in kinds:
        channel_count, channel_area = where["channels"][kind]
        band_count, band_area = where["band"][kind]
        print(f"  {labels.get(kind, kind):50s} {channel_count:9d} {um2(channel_area):13,.0f} {band_count:6d} "
              f"{um2(band_area):10,.0f}")
    channel_count = sum(value[0] for value in where["channels"].values())
    band_count = sum(value[0] for value in where["band"].values())
    print(f"  {'all':50s} {channel_count:9d} {um2(sum(v[1] for v in where['channels'].values())):13,.0f} "
          f"{band_count:6d} {um2(sum(v[1] for v in where['band'].values())):10,.0f}")

    return {
        "strip_height_um": args.strip_height,
        "strip_um2": um2(strip.area()),
        "sram_with_halo_um2": um2(sram_with_halo.area()),
        "free_um2": um2(free_area),
        "rows_um2": um2((rows & strip).area()),
        "cells_count": strip_count,
        "cells_um2": um2(strip_area),
        "utilization": strip_area / free_area,
        "spares_count": spare_count,
        "spares_um2": um2(spare_area),
        "utilization_with_spares": (strip_area + spare_area) / free_area,
        "check_utilization": check_area / free_area,
        "check_utilization_with_spares": (check_area + check_spares) / free_area,
        "partition_count": len(partitions),
        "partition_um2": um2(partition_region.area()),
        "channels_um2": um2(channels.area()),
        "channel_rows_um2": um2((rows & channels).area()),
        "band_box_um": [value / dbu for value in band_rect] if band_rect else None,
        "band_um2": um2(band.area()),
        "band_core_um2": um2((band & core).area()),
        "band_rows_um2": um2((rows & band).area()),
        "outside": {place: {kind: {"count": value[0], "area_um2": um2(value[1])} for kind, value in cells.items()}
                    for place, cells in where.items() if place != "strip"},
    }


if __name__ == "__main__":
    main()
