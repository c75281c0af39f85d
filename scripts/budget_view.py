#!/usr/bin/env python3
"""Budget view of a partition"""

import argparse
import bisect
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

# Tables that the budgets bound: checks of inputs, clock-to-output of outputs
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CLOCK_INDEX = {"related_pin_transition", "input_net_transition"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", help="timing view of the partition at one corner")
    parser.add_argument("--mean", required=True, help="mean clock arrival of the corner, with the clock pin's transition")
    parser.add_argument("--partition-sdc", required=True, help="the partition's port budgets")
    parser.add_argument("--top-sdc", required=True, help="the level's constraints, with its clock uncertainty")
    parser.add_argument("--outputs", choices=["late", "early", "own"], required=True,
                        help="which budget the corner's clock-to-output takes, or its own delays")
    parser.add_argument("--inputs-early", choices=["budget", "own"], default="budget",
                        help="whether the inputs' hold checks take the early budget or stay the view's own")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--skip", nargs="*", default=["clk", "rst_n"], help="pins without port budgets")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--report", required=True, help="table of the pins and bounds applied")
    return parser.parse_args()


def read_mean(path):
    with open(path) as handle:
        words = handle.read().split()
    if len(words) != 5 or words[0] != "mean_clock_arrival":
        sys.exit(f"budget_view: {path} is not a mean clock arrival")
    return words[1], float(words[2]), float(words[3])


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[index], points[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates(lines):
    found = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            found[name] = {}
            continue
        if name:
            match = re.match(r"\s*variable_1\s*:\s*(\w+)", line)
            if match:
                found[name]["variable"] = match.group(1)
            match = re.match(r'\s*index_1\("([^"]*)"\)', line)
            if match:
                found[name]["index"] = [float(value) for value in match.group(1).split(",")]
            if line.strip() == "}":
                name = None
    return found


def clock_tree_latency(lines, clock, found):
    """The latest register's clock latency against the clock pin's transition"""
    pin = table = kind = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*cell_rise\((\w+)\)", line)
        if match and pin == clock and kind == "max_clock_tree_path":
            table = match.group(1)
            values = NUMBER.findall(lines[number + 1])
            return found[table]["index"], [float(value) for value in values]
    sys.exit(f"budget_view: no max_clock_tree_path on {clock}")


def kinds_bounded(args):
    kinds = ["setup"]
    if args.inputs_early == "budget":
        kinds.append("hold")
    if args.outputs != "own":
        kinds.append("clock_to_output")
    return kinds


def sdc_value(path, pattern, what):
    with open(path) as handle:
        values = set(re.findall(pattern, handle.read(), re.MULTILINE))
    if len(values) != 1:
        sys.exit(f"budget_view: {path} gives {len(values)} values of {what}: {sorted(values)}")
    return float(values.pop())


def main():
    args = parse_args()
    corner, mean, clock_slew = read_mean(args.mean)

    # Budgets of the partition's pins and the level's uncertainty
    args.inside = sdc_value(args.partition_sdc, r"^set budget_inside (\S+)$", "budget_inside")
    args.early_input = sdc_value(args.partition_sdc, r"^set budget_min (\S+)$", "budget_min")
    args.early_output = sdc_value(args.partition_sdc, r"^set_output_delay \S+ -min (\S+) ", "the outputs' -min delay")
    args.setup_uncertainty = sdc_value(args.top_sdc, r"^set_clock_uncertainty -setup (\S+) ", "setup uncertainty")
    args.hold_uncertainty = sdc_value(args.top_sdc, r"^set_clock_uncertainty -hold (\S+) ", "hold uncertainty")
    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    found = templates(lines)
    points, latency = clock_tree_latency(lines, args.clock, found)
    reference = interpolate(points, latency, clock_slew)

    # The budgets count from the mean clock arrival at the registers, which
    # moves with the clock pin's transition as the latest register's does
    def mean_at(slew):
        return mean + interpolate(points, latency, slew) - reference

    def bound(kind, slew):
        if kind == "setup":
            return args.inside - args.setup_uncertainty - mean_at(slew), "floor"
        if kind == "hold":
            return args.early_input + mean_at(slew) - args.hold_uncertainty, "floor"
        if args.outputs == "late":
            return mean_at(slew) + args.inside, "floor"
        return mean_at(slew) + args.early_output, "cap"

    out = []
    pin = direction = timing_type = table = template = None
    row = None
    applied = {}
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin, direction, timing_type = match.group(1), None, None
        match = re.match(r"direction\s*:\s*(\w+)", stripped)
        if match and pin:
            direction = match.group(1)
        if re.match(r"timing\(\)\s*\{", stripped):
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
        if match:
            table, template = match.group(1), match.group(2)

        kind = None
        if pin and pin not in args.skip and table:
            if direction == "input" and timing_type in CHECKS and table in CHECK_TABLES:
                kind = CHECKS[timing_type]
                if kind == "hold" and args.inputs_early == "own":
                    kind = None
            elif direction == "output" and timing_type == "rising_edge" and table in DELAY_TABLES and args.outputs != "own":
                kind = "clock_to_output"
        if stripped.startswith("values("):
            row = 0
        if row is not None and kind:
            if template == "scalar":
                slew = clock_slew
            else:
                spec = found[template]
                if spec.get("variable") not in CLOCK_INDEX:
                    sys.exit(f"budget_view: {pin} {table} is not indexed by the clock's transition")
                slew = spec["index"][row]
            value, sense = bound(kind, slew)
            entry = applied.setdefault((pin, kind), [0, 0, value])
            def limit(match):
                old = float(match.group(0))
                new = max(old, value) if sense == "floor" else min(old, value)
                entry[1] += 1
                if new == old:
                    return match.group(0)
                entry[0] += 1
                return f"{new:.5f}"
            line = NUMBER.sub(limit, line)
        if row is not None:
            if stripped.endswith(");"):
                row = None
            else:
                row += 1
        if table and stripped == "}":
            table = template = None
        out.append(line)

    counts = {}
    for (name, kind), (changed, total, _) in applied.items():
        counts.setdefault(kind, [0, 0])
        counts[kind][0] += 1 if changed else 0
        counts[kind][1] += 1
    for kind in kinds_bounded(args):
        if kind not in counts:
            sys.exit(f"budget_view: no {kind} arc of a budgeted pin found")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.report, "w") as handle:
        handle.write(f"# Budget view of {args.lib} at {corner}, written by scripts/budget_view.py\n")
        handle.write(f"mean_clock_arrival {mean:.4f} at a clock transition of {clock_slew:.4f}\n")
        handle.write(f"budgets inside {args.inside} early_input {args.early_input} early_output {args.early_output} "
                     f"uncertainty {args.setup_uncertainty}/{args.hold_uncertainty}\n")
        for kind in kinds_bounded(args):
            value, sense = bound(kind, clock_slew)
            handle.write(f"{kind}_{sense} {value:.4f}\n")
        handle.write("# pin arc values_bounded values first_row_bound\n")
        for (name, kind), (changed, total, value) in sorted(applied.items()):
            handle.write(f"{name} {kind} {changed} {total} {value:.4f}\n")
    summary = ", ".join(f"{kind} {bounded} of {total} pins bounded" for kind, (bounded, total) in sorted(counts.items()))
    setup, _ = bound("setup", clock_slew)
    hold = f"hold floor {bound('hold', clock_slew)[0]:.4f}" if args.inputs_early == "budget" else "the inputs' own hold"
    if args.outputs == "own":
        outputs = "the outputs' own clock-to-output"
    else:
        delay, sense = bound("clock_to_output", clock_slew)
        outputs = f"clock-to-output {sense} {delay:.4f}"
    print(f"budget_view: {corner}, mean clock arrival {mean:.4f} ns at a clock transition of {clock_slew:.4f} ns, "
          f"setup floor {setup:.4f}, {hold}, {outputs}; {summary}")


if __name__ == "__main__":
    main()
