#!/usr/bin/env python3
"""Port arcs of a hand-off Liberty against flat timing of the same boundary."""

import argparse
import re
import sys


def parse_liberty(text):
    """Groups of a Liberty file as nested dicts: name, args, attributes, groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"name": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = ""
    quoted = False
    for char in text:
        if char == '"':
            quoted = not quoted
        if quoted or char not in "{};":
            statement += char
            continue
        words = statement.strip()
        statement = ""
        if char == "{":
            found = re.match(r"(\w+)\s*\((.*)\)\s*$", words, re.S)
            if not found:
                raise ValueError("unread group header: %s" % words[:60])
            group = {"name": found.group(1), "args": found.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif char == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif words:
            simple = re.match(r"(\w+)\s*:\s*(.*)$", words, re.S)
            complex_ = re.match(r"(\w+)\s*\((.*)\)\s*$", words, re.S)
            if simple:
                stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip().strip('"')
            elif complex_:
                stack[-1]["attributes"][complex_.group(1)] = complex_.group(2)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def interpolate(axis, values, x):
    """Linear interpolation, and extrapolation at the ends, as timers do."""
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            x0, x1 = axis[i], axis[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def read_sdc(path):
    """Loads of the outputs and the cells' early and late derates."""
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", line)
        if found:
            for port in (found.group(2) or found.group(3)).split():
                loads[port] = float(found.group(1))
        found = re.match(r"\s*set_timing_derate\s+(.*)$", line)
        if found:
            words = found.group(1).split()
            if "-net_delay" in words and "-cell_delay" not in words:
                continue
            value = float(words[-1])
            for kind in ("early", "late"):
                if "-" + kind in words:
                    derates[kind] = value
    return loads, derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True, help="flat timing of the boundary, from check_handoff_liberty.tcl")
    parser.add_argument("--sdc", required=True, help="the hand-off constraints the flat timing read")
    parser.add_argument("--tolerance", type=float, default=0.010, help="setup and hold, ns")
    parser.add_argument("--output-tolerance", type=float, default=0.030, help="clock to output, ns")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def result(name, ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print("check: %-24s %s  %s" % (name, "pass" if ok else "FAIL", text))

    # Read the flat values, which must be complete
    flat = {}
    try:
        with open(arguments.flat) as tsv:
            rows = [line.rstrip("\n").split("\t") for line in tsv]
        if not rows or rows[-1][0] != "end" or int(rows[-1][1]) != len(rows) - 2:
            raise ValueError("flat timing %s is incomplete" % arguments.flat)
        for kind, port, transition, clock_port, value, _ in rows[1:-1]:
            flat[(kind, port, transition, clock_port)] = float(value)
        with open(arguments.lib) as lib_file:
            library = parse_liberty(lib_file.read())
        loads, derates = read_sdc(arguments.sdc)
    except (OSError, ValueError, IndexError) as error:
        print("check: %s" % error)
        print("0 passed, 1 failed")
        return 1
    print("check: %s against %s, %d flat values, derates early %g late %g, tolerance %.3f ns, outputs %.3f ns"
          % (arguments.lib, arguments.flat, len(flat), derates["early"], derates["late"],
             arguments.tolerance, arguments.output_tolerance))

    # Take each port arc at zero input and clock transition and, for outputs,
    # at the constraints' load plus the pin's own capacitance. The model writer
    # puts the wire inside the block on the output pin and starts its tables
    # there, and a timer adds that pin to the net's load. Delay arcs are
    # derated as a timer derates the cell; check arcs already hold the derated
    # paths inside.
    libraries = [group for group in library["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        result("library", False, "%d library groups" % len(libraries))
        print("%d passed, %d failed" % (passed, failed))
        return 1
    templates = {group["args"]: group for group in libraries[0]["groups"] if group["name"] == "lu_table_template"}
    cells = [group for group in libraries[0]["groups"] if group["name"] == "cell"]
    pins = []
    for cell in cells:
        for group in cell["groups"]:
            if group["name"] == "pin":
                pins.append(group)
            elif group["name"] == "bus":
                pins += [pin for pin in group["groups"] if pin["name"] == "pin"]

    model = {}
    skipped = {}
    unknown = []
    for pin in pins:
        for timing in [group for group in pin["groups"] if group["name"] == "timing"]:
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            early = "sdf_cond" in timing["attributes"]
            tables = {group["name"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                name = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    table = tables.get(transition + "_constraint")
                    if table:
                        model[(name, pin["args"], transition, related)] = numbers(table["attributes"]["values"])[0][0]
            elif kind == "rising_edge":
                name = "output_min" if early else "output_max"
                load = loads.get(pin["args"])
                factor = derates["early" if early else "late"]
                for transition in ("rise", "fall"):
                    table = tables.get("cell_" + transition)
                    if not table:
                        continue
                    if load is None:
                        unknown.append("%s has no load in the constraints" % pin["args"])
                        continue
                    own = pin["attributes"].get(transition + "_capacitance", pin["attributes"].get("capacitance"))
                    if own is None:
                        unknown.append("%s has no capacitance" % pin["args"])
                        continue
                    template = templates.get(table["args"], {"attributes": {}})
                    attributes = dict(template["attributes"])
                    attributes.update(table["attributes"])
                    if attributes.get("variable_2") != "total_output_net_capacitance":
                        unknown.append("%s %s: table over %s" % (pin["args"], kind, attributes.get("variable_2")))
                        continue
                    axis = [float(value) for value in numbers(attributes["index_2"])[0]]
                    value = interpolate(axis, numbers(attributes["values"])[0], load + float(own))
                    model[(name, pin["args"], transition, related)] = value * factor
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                skipped[kind] = skipped.get(kind, 0) + 1
            else:
                unknown.append("%s: timing_type %s" % (pin["args"], kind))
    print("check: %d pins, %d port arcs in the Liberty; clock pin arcs not compared: %s"
          % (len(pins), len(model), ", ".join("%d %s" % (count, kind) for kind, count in sorted(skipped.items())) or "none"))

    result("arc types", not unknown, "; ".join(unknown[:5]) or "every port arc is read")

    # Compare each kind of arc, both ways
    for kind in ("setup", "hold", "output_max", "output_min"):
        keys = sorted(set(key for key in model if key[0] == kind) | set(key for key in flat if key[0] == kind))
        only_model = [key for key in keys if key not in flat]
        only_flat = [key for key in keys if key not in model]
        common = [key for key in keys if key in model and key in flat]
        result(kind + " arcs", bool(common) and not only_model and not only_flat,
               "%d in both, %d only in the Liberty%s, %d only in flat timing%s"
               % (len(common), len(only_model), (" (%s)" % " ".join(key[1] for key in only_model[:4])) if only_model else "",
                  len(only_flat), (" (%s)" % " ".join(key[1] for key in only_flat[:4])) if only_flat else ""))
        if not common:
            continue
        tolerance = arguments.output_tolerance if kind.startswith("output") else arguments.tolerance
        worst = max(common, key=lambda key: abs(model[key] - flat[key]))
        difference = model[worst] - flat[worst]
        over = sum(1 for key in common if abs(model[key] - flat[key]) > tolerance)
        result(kind + " values", not over,
               "%d of %d beyond %.3f ns; worst %s %s (%s) Liberty %.4f, flat %.4f, difference %+.4f ns"
               % (over, len(common), tolerance, worst[1], worst[2], worst[3],
                  model[worst], flat[worst], difference))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
