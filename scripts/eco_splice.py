#!/usr/bin/env python3
"""Splice the routed nets of a metal-only change into its start DEF."""

import argparse
import re
import sys


def sections(path):
    """Split a DEF into the lines before NETS, the NETS entries and the rest."""
    with open(path) as file:
        lines = file.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    entries = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- '):
            entries.append([line])
        else:
            entries[-1].append(line)
    nets = [(entry[0].split()[1], ''.join(entry)) for entry in entries]
    return lines[:start], nets, lines[end:]


def connections(text):
    head = text.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def layer_widths(lef):
    widths = {}
    layer = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ['LAYER'] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ['WIDTH'] and layer and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def wire_shapes(text, widths, dbu):
    """Rectangles (layer, x0, y0, x1, y1) in database units of a net's routes."""
    shapes = []
    body = text.split('+ ROUTED', 1)
    if len(body) < 2:
        return shapes
    for statement in re.split(r'\bNEW\b', body[1]):
        tokens = statement.replace(';', ' ').split()
        if not tokens:
            continue
        layer = tokens[0]
        half = int(widths.get(layer, 0.2) * dbu / 2)
        points = []
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == '(':
                close = tokens.index(')', position)
                values = tokens[position + 1:close]
                if len(values) >= 2 and points is not None:
                    x = points[-1][0] if values[0] == '*' else int(values[0])
                    y = points[-1][1] if values[1] == '*' else int(values[1])
                    points.append((x, y))
                position = close + 1
            elif token == 'RECT':
                close = tokens.index(')', position)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:close])
                x, y = points[-1]
                shapes.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
                position = close + 1
            elif token in ('VIRTUAL', 'TAPER', 'STYLE', 'MASK', 'SHAPE'):
                position += 1
            elif re.match(r'(Via|TopVia)\d', token):
                level = int(re.match(r'(?:Via|TopVia)(\d)', token).group(1))
                below, above = via_layers(token, level)
                x, y = points[-1]
                for metal in (below, above):
                    shapes.append((metal, x - half, y - half, x + half, y + half))
                position += 1
            else:
                position += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if len(points) == 1:
            x, y = points[0]
            shapes.append((layer, x - half, y - half, x + half, y + half))
    return shapes


def via_layers(name, level):
    if name.startswith('TopVia'):
        return ('Metal5', 'TopMetal1') if level == 1 else ('TopMetal1', 'TopMetal2')
    return f'Metal{level}', f'Metal{level + 1}'


def near(shape, rect, distance):
    layer, x0, y0, x1, y1 = shape
    return not (rect[0] > x1 + distance or rect[2] < x0 - distance or rect[1] > y1 + distance or rect[3] < y0 - distance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the start layout')
    parser.add_argument('--patched', required=True, help='DEF of the changed connections, touched nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF whose touched nets are routed')
    parser.add_argument('--nets', required=True, help='touched nets, one a line with its pin count')
    parser.add_argument('--branches', required=True,
                        help='branch nets, one a line: branch, the net it extends, and its tap')
    parser.add_argument('--drc', required=True, help="the router's violation report of the routed DEF")
    parser.add_argument('--lef', required=True, help='technology LEF, for the wire widths')
    parser.add_argument('--fill-space', type=float, default=1.0, help='space from fill to a new wire, um')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    failures = []
    start_head, start_nets, start_tail = sections(args.start)
    patched_head, patched_nets, patched_tail = sections(args.patched)
    _, routed_nets, _ = sections(args.routed)
    routed = dict(routed_nets)
    start = dict(start_nets)
    touched = {}
    with open(args.nets) as file:
        for line in file:
            name, pins = line.split()
            touched[name.replace('\\', '')] = int(pins)

    # Branches of the nets that keep their wires
    branch_of = {}
    with open(args.branches) as file:
        for line in file:
            words = line.split()
            if words:
                branch_of[words[1].replace('\\', '')] = words[0]
    routed_plain = {name.replace('\\', ''): text for name, text in routed_nets}

    # The router's violations may only lie between a held net and its branch,
    # where the branch's tap cuts the net's wire in the scratch layout
    owner = {branch: net for net, branch in branch_of.items()}
    violations = 0
    with open(args.drc) as file:
        report = file.read()
    for block in re.split(r'(?=violation type:)', report):
        if not block.startswith('violation type:'):
            continue
        violations += 1
        kind = block.splitlines()[0].split(':', 1)[1].strip()
        sources = re.search(r'srcs:(.*)', block)
        nets = set()
        if sources:
            nets = {word.split(':', 1)[1].replace('\\', '') for word in sources.group(1).split() if word.startswith('net:')}
        final = {owner.get(net, net) for net in nets}
        if len(final) != 1 or not final <= set(branch_of) or kind not in ('Short', 'Min Area'):
            failures.append(f'router violation {kind} on {", ".join(sorted(nets)) or "no net"}')
    print(f'eco splice: {violations} router violations read, all at branch taps unless listed')

    # Everything but the nets must be the start's
    same_head = [line for line in patched_head if not line.startswith('NETS ')] == \
        [line for line in start_head if not line.startswith('NETS ')]
    if not same_head or patched_tail != start_tail:
        failures.append('the patched DEF differs from the start outside its nets')

    # Take untouched nets from the start, touched ones from the routed DEF
    merged = []
    kept = 0
    for name, text in patched_nets:
        plain = name.replace('\\', '')
        if plain in branch_of:
            branch = routed_plain.get(branch_of[plain])
            if branch is None or '+ ROUTED' not in branch or '+ ROUTED' not in text:
                failures.append(f'net {plain} or its branch {branch_of[plain]} is not routed')
                continue
            pins = [pin for pin in connections(branch) if pin[0] != 'PIN']
            if not set(pins) <= set(connections(text)):
                failures.append(f'branch {branch_of[plain]} reaches pins that {plain} lacks')
            wiring = 'NEW' + branch.split('+ ROUTED', 1)[1]
            merged.append(text.rstrip().rstrip(';').rstrip() + '\n      ' + wiring.rstrip() + '\n')
            continue
        if plain in touched:
            if name not in routed:
                failures.append(f'touched net {plain} is missing from the routed DEF')
                continue
            if connections(routed[name]) != connections(text):
                failures.append(f'touched net {plain} has other pins in the routed DEF')
            if touched[plain] >= 2 and '+ ROUTED' not in routed[name]:
                failures.append(f'touched net {plain} is not routed')
            merged.append(routed[name])
        else:
            if start.get(name) != text:
                failures.append(f'untouched net {plain} differs from the start')
            merged.append(start[name])
            kept += 1
    missing = set(touched) - {name.replace('\\', '') for name, _ in patched_nets}
    for name in sorted(missing):
        failures.append(f'touched net {name} is not in the patched DEF')

    # New wires, and the fill that stands too near them
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', ''.join(start_head)).group(1))
    widths = layer_widths(args.lef)
    shapes = []
    lengths = {}
    for name, text in patched_nets:
        plain = name.replace('\\', '')
        if plain in branch_of:
            shapes.extend(wire_shapes(routed_plain.get(branch_of[plain], ''), widths, units))
        elif plain in touched and name in routed:
            shapes.extend(wire_shapes(routed[name], widths, units))
    distance = int(args.fill_space * units)
    by_layer = {}
    for shape in shapes:
        by_layer.setdefault(shape[0], []).append(shape)
    removed = {}

    def filter_fills(lines):
        kept_lines = []
        in_fills = False
        count = 0
        for line in lines:
            if line.startswith('FILLS '):
                in_fills = True
                kept_lines.append(line)
                continue
            if line.startswith('END FILLS'):
                in_fills = False
            if in_fills:
                match = re.match(r'\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', line)
                if not match:
                    failures.append(f'unread fill line: {line.strip()}')
                    kept_lines.append(line)
                    continue
                layer = match.group(1)
                rect = [int(match.group(i)) for i in range(2, 6)]
                if any(near(shape, rect, distance) for shape in by_layer.get(layer, [])):
                    removed[layer] = removed.get(layer, 0) + 1
                    continue
                count += 1
            kept_lines.append(line)
        return [re.sub(r'^FILLS \d+ ;', f'FILLS {count} ;', line) for line in kept_lines]

    head = filter_fills(start_head)
    tail = filter_fills(start_tail)

    for shape in shapes:
        layer, x0, y0, x1, y1 = shape
        lengths[layer] = lengths.get(layer, 0) + max(x1 - x0, y1 - y0) / units

    with open(args.output, 'w') as out:
        out.writelines(head)
        out.write(f'NETS {len(merged)} ;\n')
        out.writelines(merged)
        out.writelines(tail)

    with open(args.report, 'w') as out:
        out.write(f'# Splice of {args.routed} into {args.start}, written by scripts/eco_splice.py\n')
        out.write(f'nets_kept {kept}\n')
        out.write(f'nets_touched {len(touched)}\n')
        for layer in sorted(lengths):
            out.write(f'new_shapes_um {layer} {lengths[layer]:.1f}\n')
        for layer in sorted(removed):
            out.write(f'fill_removed {layer} {removed[layer]}\n')
        for failure in failures:
            out.write(f'failure {failure}\n')
    for failure in failures:
        print(f'eco splice: {failure}')
    print(f'eco splice: {kept} nets as at the start, {len(touched)} touched, '
          f'fill removed {sum(removed.values())}, {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
