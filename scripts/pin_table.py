#!/usr/bin/env python3
"""Write the partition's pins and port budgets as one table.

Reads the block's LEF (pin shapes and die size) and the constraints of each
mode (input and output delays, maximum delays), and writes, for each port or
bus, its direction, width, edge, layer, span along the edge and its budgets
in every mode. Budgets are counted as the constraints state them: from the
mean clock arrival at the partition's registers.

    pin_table.py --lef X.lef --sdc func=constraints/a.sdc --sdc shift=... --out T

Stops with an error on a pin without shapes, a pin with no constraint in a
mode (the clock aside), or a delay line it cannot read.
"""

import argparse
import re
import sys
from collections import OrderedDict


def read_lef(path):
    """Return (die width, die height, {pin: {"direction", "rects": [(layer, x0, y0, x1, y1)]}})."""
    size = None
    pins = OrderedDict()
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pins[pin]["rects"].append((layer, *numbers))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        sys.exit(f"pin_table: no SIZE in {path}")
    return size[0], size[1], pins


def port_names(text):
    """Names inside get_ports {...} or get_ports name."""
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", text)
    if not match:
        return None
    return (match.group(1) or match.group(2)).split()


def read_sdc(path, variables, constraints):
    """Collect delays per port pattern; follow sourced project files."""
    synthesis_only = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            # Skip the branch that synthesis alone reads
            if "synthesis_reset_timed" in line:
                synthesis_only = True
                continue
            if synthesis_only:
                synthesis_only = not re.match(r"\}\s*else\s*\{", line)
                continue
            match = re.match(r"source\s+(constraints/\S+)$", line)
            if match:
                read_sdc(match.group(1), variables, constraints)
                continue
            match = re.match(r"set\s+(?:::)?(\w+)\s+([-0-9.]+)$", line)
            if match:
                variables[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"set\s+(\w+)\s+\[expr\s+\{([^}]*)\}\]$", line)
            if match:
                formula = re.sub(r"\$(?:::)?(\w+)", lambda m: repr(variables[m.group(1)]), match.group(2))
                if not re.fullmatch(r"[-+*/ ().0-9e]+", formula):
                    sys.exit(f"pin_table: {path}:{number}: unreadable formula in: {line}")
                variables[match.group(1)] = eval(formula)
                continue
            kind = line.split()[0]
            if kind not in ("set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"):
                continue
            names = port_names(line)
            if names is None:
                if kind in ("set_input_delay", "set_output_delay"):
                    sys.exit(f"pin_table: {path}:{number}: no port list in: {line}")
                continue
            line = re.sub(r"\$(\w+)", lambda m: str(variables[m.group(1)]) if m.group(1) in variables else m.group(0), line)
            if kind == "set_false_path":
                value, bound = "no hold", "min"
                if "-hold" not in line:
                    continue
            elif kind == "set_max_delay":
                value = float(re.search(r"set_max_delay\s+([-0-9.]+)", line).group(1))
                bound = "max"
            else:
                match = re.search(r"-(max|min)\s+([-0-9.]+)", line)
                if not match:
                    sys.exit(f"pin_table: {path}:{number}: no -max or -min value in: {line}")
                bound, value = match.group(1), float(match.group(2))
            for name in names:
                constraints.append((name, bound, value))


def budget_of(port, constraints):
    """Latest matching max and min for a port (a pattern may use [*])."""
    found = {}
    for pattern, bound, value in constraints:
        regex = re.escape(pattern).replace(r"\*", r"[^\]]*")
        if re.fullmatch(regex, port):
            found[bound] = value
    return found


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_lef(args.lef)
    modes = OrderedDict()
    for item in args.sdc:
        mode, path = item.split("=", 1)
        constraints = []
        read_sdc(path, {}, constraints)
        modes[mode] = constraints

    groups = OrderedDict()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            sys.exit(f"pin_table: pin {name} has no shape")
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append(name)

    rows = []
    for base, names in groups.items():
        direction = pins[names[0]]["direction"]
        rects = [rect for name in names for rect in pins[name]["rects"]]
        layers = sorted({rect[0] for rect in rects})
        edges = sorted({edge_of(rect, width, height) for rect in rects})
        if edges in (["north"], ["south"]) or set(edges) <= {"north", "south"}:
            low = min(rect[1] for rect in rects)
            high = max(rect[3] for rect in rects)
        else:
            low = min(rect[2] for rect in rects)
            high = max(rect[4] for rect in rects)
        budgets = []
        for mode, constraints in modes.items():
            values = [budget_of(name, constraints) for name in names]
            if any(value != values[0] for value in values):
                sys.exit(f"pin_table: the bits of {base} differ in {mode}")
            value = values[0]
            if base == args.clock:
                budgets.append("clock")
                continue
            if "max" not in value:
                sys.exit(f"pin_table: {base} has no maximum in {mode}")
            low_bound = value.get("min", "-")
            low_text = low_bound if isinstance(low_bound, str) else f"{low_bound:.3f}"
            budgets.append(f"{value['max']:.3f}/{low_text}")
        rows.append([base, direction, str(len(names)), "+".join(edges), "+".join(layers),
                     f"{low:.2f}-{high:.2f}", *budgets])

    head = ["port", "dir", "bits", "edge", "layer", "span (um)", *[f"{mode} max/min" for mode in modes]]
    widths = [max(len(str(row[i])) for row in rows + [head]) for i in range(len(head))]
    lines = [
        "Pins and port budgets of the partition, generated by scripts/pin_table.py",
        "(make acceptance); do not edit. Budgets in ns from the mean clock arrival at",
        "the partition's registers: an input's external delay, an output's delay",
        "outside the partition, or a maximum delay from the pin where the",
        "constraints bound the pin so. 'no hold' marks a pin without a hold check.",
        f"LEF: {args.lef}, die {width:.2f} x {height:.2f} um",
    ]
    if args.note:
        lines.append(args.note)
    lines.append("")
    lines.append("  ".join(text.ljust(widths[i]) for i, text in enumerate(head)).rstrip())
    lines.append("  ".join("-" * widths[i] for i in range(len(head))))
    for row in rows:
        lines.append("  ".join(str(text).ljust(widths[i]) for i, text in enumerate(row)).rstrip())
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} ports and buses written to {args.out}")


if __name__ == "__main__":
    main()
