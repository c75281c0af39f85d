#!/usr/bin/env python3
"""Outline and pin check of a hand-off LEF against the final DEF."""

import argparse
import re
import sys


def read_die(path):
    """Design name, units and die corners from the DEF's header."""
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
        raise ValueError("no design, units or die area in %s" % path)
    return design, units, points


def read_lef(path, units):
    """Macro name, size and shapes of a LEF with one macro, in DEF units."""
    macro = None
    size = None
    overlap = []
    blockages = []
    pins = []
    pin_shapes = {}
    section = None
    layer = None
    pin = None
    with open(path) as lef_file:
        for line in lef_file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                section = "pin"
                pin = words[1]
                pin_shapes.setdefault(pin, [])
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                values = [value for value in words[1:] if value != "MASK"][-4:]
                x0, y0, x1, y1 = (round(float(value) * units) for value in values)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if section == "pin":
                    pins.append((layer, box))
                    pin_shapes[pin].append((layer, box))
                elif layer == "OVERLAP":
                    overlap.append(box)
                else:
                    blockages.append((layer, box))
            elif words[0] == "POLYGON" and section:
                raise ValueError("polygons are not read: %s" % line.strip())
    if macro is None or size is None:
        raise ValueError("no macro with a size in %s" % path)
    return macro, size, overlap, blockages, pins, pin_shapes


# Orientations of a DEF pin as the image of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Shapes of each pin of the DEF, placed, in DEF units."""
    with open(path) as def_file:
        text = def_file.read()
    found = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not found:
        raise ValueError("no PINS section in %s" % path)
    pins = {}
    for statement in found.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError("unread pin statement: %s" % statement.strip()[:60])
        shapes = pins.setdefault(words[1], [])
        port = []
        i = 2
        while i < len(words):
            if words[i] == "PORT":
                port = []
            elif words[i] == "LAYER":
                values = [int(value) for value in words[i + 2:i + 6]]
                port.append((words[i + 1], values))
                i += 5
            elif words[i] in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[i + 1]), int(words[i + 2])
                turn = ORIENTATIONS[words[i + 3]]
                for layer, (x0, y0, x1, y1) in port:
                    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                    shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
                i += 3
            i += 1
    return pins


def inside(points, x, y):
    """Even-odd test of a point that lies on no edge."""
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (x1 - x0) * (y - y0) / (y1 - y0):
            result = not result
    return result


def cells(xs, ys):
    """Centres and areas of the grid that the given coordinates draw."""
    xs = sorted(set(xs))
    ys = sorted(set(ys))
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            yield (left + right) / 2, (bottom + top) / 2, (right - left) * (top - bottom)


def covers(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--tolerance", type=float, default=0.005, help="pin shape edges, um")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def result(name, ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print("check: %-12s %s  %s" % (name, "pass" if ok else "FAIL", text))

    try:
        design, units, points = read_die(arguments.def_file)
        macro, size, overlap, blockages, pins, pin_shapes = read_lef(arguments.lef, units)
        def_pins = read_def_pins(arguments.def_file)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("check: %s" % error)
        print("0 passed, 1 failed")
        return 1
    print("check: outline of %s in %s against %s" % (macro, arguments.lef, arguments.def_file))

    def microns(value):
        return "%g" % (value / units)

    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))

    # Match the macro to the design and its size to the die's bounding box
    result("macro", macro == design, "macro %s, DEF design %s" % (macro, design))
    width, height = box[2] - box[0], box[3] - box[1]
    result("size", size == (width, height), "SIZE %s BY %s, die box %s BY %s um"
           % (microns(size[0]), microns(size[1]), microns(width), microns(height)))

    # Compare the overlap shapes with the die, cell by cell of the grid that
    # both draw, since LEF shapes start at the die's lower left corner
    die = [(x - box[0], y - box[1]) for x, y in points]
    grid_xs = [x for x, _ in die] + [x for rect in overlap for x in (rect[0], rect[2])]
    grid_ys = [y for _, y in die] + [y for rect in overlap for y in (rect[1], rect[3])]
    missing = 0
    extra = 0
    notch_covered = 0
    notch_area = 0
    for x, y, area in cells(grid_xs, grid_ys):
        in_die = inside(die, x, y)
        in_overlap = any(covers(rect, x, y) for rect in overlap)
        in_box = 0 < x < width and 0 < y < height
        if in_die and not in_overlap:
            missing += area
        if in_overlap and not in_die:
            extra += area
        if in_box and not in_die:
            notch_area += area
            if in_overlap:
                notch_covered += area
    die_area = sum((x0 * y1 - x1 * y0) for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1])) / 2
    result("outline", bool(overlap) and not missing and not extra,
           "%d overlap rectangles, die of %d corners and %.0f um2; uncovered %.0f um2, outside the die %.0f um2"
           % (len(overlap), len(die), abs(die_area) / units ** 2, missing / units ** 2, extra / units ** 2))
    result("notch", not notch_covered, "notch of %.0f um2 beside the die, %.0f um2 of it under overlap shapes"
           % (notch_area / units ** 2, notch_covered / units ** 2))

    # Find blockages and pins over the notch, cell by cell of each shape
    intruders = set()
    for layer, rect in blockages + pins:
        grid_xs = [x for x, _ in die] + [rect[0], rect[2]]
        grid_ys = [y for _, y in die] + [rect[1], rect[3]]
        for x, y, _ in cells(grid_xs, grid_ys):
            if covers(rect, x, y) and 0 < x < width and 0 < y < height and not inside(die, x, y):
                intruders.add(layer)
                break
    result("blockages", not intruders, "%d blockages and %d pin shapes; over the notch on: %s"
           % (len(blockages), len(pins), " ".join(sorted(intruders))))

    # Match the pins by name, and each pin's shapes both ways by layer and
    # edges, the DEF's moved to the die's lower left corner
    result("pin names", bool(def_pins) and set(def_pins) == set(pin_shapes),
           "%d in the DEF, %d in the LEF; only in the DEF: %s; only in the LEF: %s"
           % (len(def_pins), len(pin_shapes), " ".join(sorted(set(def_pins) - set(pin_shapes))[:5]) or "none",
              " ".join(sorted(set(pin_shapes) - set(def_pins))[:5]) or "none"))
    tolerance = round(arguments.tolerance * units)

    def near(shape, others):
        layer, box = shape
        return any(other_layer == layer and max(abs(a - b) for a, b in zip(box, other_box)) <= tolerance
                   for other_layer, other_box in others)

    compared = 0
    shapes = 0
    mismatched = []
    for name in sorted(set(def_pins) & set(pin_shapes)):
        placed = [(layer, (x0 - box[0], y0 - box[1], x1 - box[0], y1 - box[1]))
                  for layer, (x0, y0, x1, y1) in def_pins[name]]
        drawn = pin_shapes[name]
        compared += 1
        shapes += len(set(placed))
        unmatched = [shape for shape in set(placed) if not near(shape, drawn)]
        unmatched += [shape for shape in set(drawn) if not near(shape, placed)]
        if unmatched or not placed:
            layer, rect = unmatched[0] if unmatched else ("none", (0, 0, 0, 0))
            mismatched.append("%s %s (%s)" % (name, layer, " ".join(microns(value) for value in rect)))
    result("pin shapes", compared > 0 and not mismatched,
           "%d pins, %d DEF shapes, layers and edges within %g um; %d pins differ%s"
           % (compared, shapes, arguments.tolerance, len(mismatched),
              (": " + ", ".join(mismatched[:4])) if mismatched else ""))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
