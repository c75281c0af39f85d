# Antenna violations of a layout, with their cells and nets

import argparse
import os
import re
import sys

import pya


def fail(message):
    print("antenna: %s" % message)
    print("antenna: 0 passed, 1 failed")
    sys.exit(1)


# Sizes and input pins of the cells and blocks
def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "inputs": set()}
            elif words[0] == "SIZE" and name:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# Placements, pins and nets of a DEF
def read_def(path):
    design = {"units": 1000, "instances": {}, "connections": {}, "ports": {}}
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif section == "COMPONENTS":
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    design["instances"][name] = (master, int(x), int(y), orient)
            elif section == "PINS" and words[0] == "-":
                design["ports"][words[1]] = words[words.index("+") + 2] if "NET" in words else words[1]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if net and not inst.lstrip("-").replace(".", "").isdigit():
                        design["connections"].setdefault(inst, {})[pin] = net
    return design


# Instance under a point, in microns, from a coarse grid of the placements
class Finder:
    def __init__(self, design, masters, step=50.0):
        self.step = step
        self.grid = {}
        units = design["units"]
        for name, (master, x, y, orient) in design["instances"].items():
            if master not in masters:
                continue
            width, height = masters[master]["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (x / units, y / units, x / units + width, y / units + height)
            for column in range(int(box[0] // step), int(box[2] // step) + 1):
                for row in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.grid.setdefault((column, row), []).append((box, name))

    def find(self, x, y):
        found = []
        for box, name in self.grid.get((int(x // self.step), int(y // self.step)), []):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append((box, name))
        return found


def point_in_block(box, orient, x, y):
    width = box[2] - box[0]
    height = box[3] - box[1]
    local_x = x - box[0]
    local_y = y - box[1]
    if orient in ("FN", "S"):
        local_x = width - local_x
    if orient in ("FS", "S"):
        local_y = height - local_y
    return local_x, local_y


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
parser.add_argument("--allow", type=float, default=1.0, help="factor on each rule's limit that may stand")
arguments = parser.parse_args()

# Read the report
if not os.path.exists(arguments.report):
    fail("%s is missing" % arguments.report)
report = pya.ReportDatabase("antenna")
report.load(arguments.report)
top_name = report.top_cell_name
cells = {cell.rdb_id(): cell for cell in report.each_cell()}


# Place of an item's shapes in the top cell, through the cells that hold it
def placements(cell_id):
    cell = cells[cell_id]
    references = list(cell.each_reference())
    if cell.name() == top_name or not references:
        return [pya.DCplxTrans()]
    result = []
    for reference in references:
        for outer in placements(reference.parent_cell_id):
            result.append(outer * reference.trans)
    return result or [pya.DCplxTrans()]


# Each rule's cumulative ratio, by the names that the deck gives them
ratio_tags = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
violations = []
for item in report.each_item():
    category = report.category_by_id(item.category_id())
    rule = category.name()
    found = re.search(r"=\s*(\d+(?:\.\d+)?)\.?\s*$", category.description)
    limit = float(found.group(1)) if found else None
    values = {}
    shapes = []
    for value in item.each_value():
        if value.tag_id:
            values[report.tag_name(value.tag_id)] = value.to_s().split(":", 1)[1].strip()
        elif value.is_polygon():
            shapes.append(value.polygon().bbox())
        elif value.is_box():
            shapes.append(value.box())
    ratio = None
    layer = rule.split("_", 1)[1] if "_" in rule else None
    if layer in ratio_tags and ratio_tags[layer] in values:
        ratio = float(values[ratio_tags[layer]])
    for trans in placements(item.cell_id()):
        for box in shapes:
            center = trans * box.center()
            violations.append((rule, limit, ratio, center.x, center.y))
print("antenna: %d violation markers in %s" % (len(violations), arguments.report))
if not violations:
    print("antenna: 1 passed, 0 failed")
    sys.exit(0)

# Find the cell of each marker and the nets into it, inside hardened blocks too
masters = {}
for path in arguments.lef:
    read_lef(path, masters)
top = read_def(arguments.def_file)
blocks = {}
for entry in arguments.block:
    master, path = entry.split("=", 1)
    blocks[master] = read_def(path)
top_finder = Finder(top, masters)
block_finders = {master: Finder(design, masters) for master, design in blocks.items()}


def describe(design, finder, x, y, prefix):
    for box, name in finder.find(x, y):
        master, _, _, orient = design["instances"][name]
        pins = design["connections"].get(name, {})
        if master in blocks:
            local_x, local_y = point_in_block(box, orient, x, y)
            inner = describe(blocks[master], block_finders[master], local_x, local_y, prefix + name + "/")
            if inner:
                cell, nets = inner
                ports = [port for port, net in blocks[master]["ports"].items() if net in nets]
                outer = [pins[port] for port in ports if port in pins]
                return cell, nets + ["%s (top, via %s/%s)" % (net, name, port) for net, port in zip(outer, ports)]
            return prefix + name + " (" + master + ")", []
        inputs = sorted(masters.get(master, {}).get("inputs", set()))
        nets = [pins[pin] for pin in inputs if pin in pins]
        return "%s%s (%s)" % (prefix, name, master), nets
    return None


nets = {}
for rule, limit, ratio, x, y in violations:
    found = describe(top, top_finder, x, y, "")
    cell, inputs = found if found else ("at (%.2f, %.2f)" % (x, y), [])
    key = (cell, tuple(inputs))
    entry = nets.setdefault(key, {"rules": {}, "place": (x, y)})
    worst = entry["rules"].get(rule)
    if worst is None or (ratio or 0) > (worst[1] or 0):
        entry["rules"][rule] = (limit, ratio)

# Judge each net by its worst ratio against the limit and the allowance
failed = 0
for (cell, inputs), entry in sorted(nets.items()):
    worst = []
    over = False
    for rule, (limit, ratio) in sorted(entry["rules"].items()):
        if ratio is None or limit is None or ratio > limit * arguments.allow:
            over = True
        worst.append("%s %s of %s" % (rule, "%.1f" % ratio if ratio is not None else "-", limit))
    failed += over
    print("antenna: %s %s at (%.2f, %.2f), nets %s: %s" % ("FAIL" if over else "allowed", cell, entry["place"][0],
                                                          entry["place"][1], ", ".join(inputs) or "-", "; ".join(worst)))
print("antenna: %d cells with violations, %d above %.2f times the limit" % (len(nets), failed, arguments.allow))
print("antenna: %d passed, %d failed" % (int(failed == 0), int(failed > 0)))
sys.exit(1 if failed else 0)
