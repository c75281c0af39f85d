# Layout inside the die's outline

import math
import os
import re
import sys
import time

import pya

examples_shown = 8


def fail(message):
    print("check_outline: %s" % message)
    print("check_outline: 0 passed, 1 failed")
    sys.exit(1)


def read_die(path):
    design = None
    units = None
    text = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] or text:
                text += line
                if ";" in line:
                    break
    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if design is None or units is None or len(points) < 4:
        fail("no design, units or die polygon in %s" % path)
    return design, units, points


# Name the GDS layers by the kit's layer properties, where they can be read
def read_layer_names():
    names = {}
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the kit's layer names cannot be read")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.exists(path):
        return names
    name = None
    with open(path) as properties:
        for line in properties:
            found = re.search(r"<name>(\S+)</name>", line)
            if found:
                name = found.group(1)
            found = re.search(r"<source>(\d+)/(\d+)", line)
            if found and name:
                names.setdefault((int(found.group(1)), int(found.group(2))), name)
                name = None
    return names


# Distance of a point outside the die to the die's edges
def distance_to_outline(points, x, y):
    best = math.inf
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        dx, dy = x1 - x0, y1 - y0
        length = dx * dx + dy * dy
        share = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x0) * dx + (y - y0) * dy) / length))
        best = min(best, math.hypot(x - x0 - share * dx, y - y0 - share * dy))
    return best


if len(sys.argv) != 3:
    fail("usage: check_outline.py GDS DEF")
gds_path, def_path = sys.argv[1:]
for path in (gds_path, def_path):
    if not os.path.exists(path):
        fail("%s is missing" % path)

# Read the die and the layout
start = time.time()
design, units, outline = read_die(def_path)
layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(design)
if top is None:
    fail("%s has no cell %s" % (gds_path, design))
scale = 1.0 / units / layout.dbu
die_points = [(round(x * scale), round(y * scale)) for x, y in outline]
die = pya.Polygon([pya.Point(x, y) for x, y in die_points])
print("check_outline: %s, top cell %s, die %s um with %d corners" % (gds_path, design, die.to_dtype(layout.dbu), len(outline)))

# Everything around the die within a margin past the layout's extent
extent = top.bbox() + die.bbox()
outside = pya.Region(extent.enlarged(1000, 1000)) - pya.Region(die)
print("check_outline: layout extent %s um, %d layers" % (top.dbbox(), len(layout.layer_indexes())))

# Collect each shape that reaches outside the die, on every layer and at every level
layer_names = read_layer_names()
by_layer = {}
by_owner = {}
examples = {}
shapes_out = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    name = layer_names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))
    shapes = pya.RecursiveShapeIterator(layout, top, layer, outside, True)
    while not shapes.at_end():
        shape = shapes.shape()
        path = shapes.path()
        owner = path[0].inst().cell.name if path else design + " (own shapes)"
        reach = 0.0
        if shape.is_text():
            spot = shapes.trans() * shape.text.trans.disp
            if not die.inside(spot):
                reach = distance_to_outline(die_points, spot.x, spot.y)
            piece = pya.Box(spot, spot)
        else:
            if shape.is_polygon() or shape.is_box() or shape.is_path():
                polygon = shape.polygon
            else:
                polygon = pya.Polygon(shape.bbox())
            polygon = polygon.transformed(shapes.trans())
            if die.touches(polygon.bbox()):
                piece = pya.Region(polygon) & outside
            else:
                piece = pya.Region(polygon)
            for polygon in piece.each():
                for point in polygon.each_point_hull():
                    reach = max(reach, distance_to_outline(die_points, point.x, point.y))
            piece = piece.bbox()
        if reach > 0:
            shapes_out += 1
            count, farthest = by_layer.get(name, (0, 0.0))
            by_layer[name] = (count + 1, max(farthest, reach))
            count, farthest = by_owner.get(owner, (0, 0.0))
            by_owner[owner] = (count + 1, max(farthest, reach))
            if reach > examples.get(owner, (0,))[0]:
                examples[owner] = (reach, name, piece.to_dtype(layout.dbu))
        shapes.next()

# Report the layers and cells that reach outside
dbu = layout.dbu
for name in sorted(by_layer):
    count, farthest = by_layer[name]
    print("check_outline: layer %-22s %7d shapes outside, up to %.3f um" % (name, count, farthest * dbu))
ranked = sorted(by_owner.items(), key=lambda item: -item[1][0])
for owner, (count, farthest) in ranked[:20]:
    print("check_outline: from %-30s %7d shapes outside, up to %.3f um" % (owner, count, farthest * dbu))
if len(ranked) > 20:
    print("check_outline: and %d more cells" % (len(ranked) - 20))
for owner, (count, farthest) in ranked[:examples_shown]:
    reach, name, box = examples[owner]
    print("check_outline: e.g. %s of %s at %s, %.3f um outside" % (name, owner, box, reach * dbu))

ok = shapes_out == 0
print("check_outline: outline %s  %d shapes outside the die (%.0f s)" % ("pass" if ok else "FAIL", shapes_out, time.time() - start))
print("check_outline: %d passed, %d failed" % (int(ok), int(not ok)))
sys.exit(0 if ok else 1)
