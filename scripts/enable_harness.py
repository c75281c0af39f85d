#!/usr/bin/env python3
"""Miter of two flattened versions of a unit, as a formal harness"""

import argparse
import json
import re


def ports(path, name):
    module = json.load(open(path))['modules'][name]
    return {port: (info['direction'], len(info['bits'])) for port, info in module['ports'].items()}


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '


def local(name):
    return re.sub(r'\W', '_', name)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('gold')
parser.add_argument('gate')
parser.add_argument('-o', '--output', required=True)
parser.add_argument('--reset', action='append', default=[], help='input held low in the first ticks')
parser.add_argument('--ticks', type=int, default=1, help='reset ticks')
parser.add_argument('--qualify', action='append', default=[], help='PORT=VALID: compare PORT only with VALID high')
parser.add_argument('--clock', action='append', default=['clk'])
arguments = parser.parse_args()

gold = ports(arguments.gold, 'gold')
gate = ports(arguments.gate, 'gate')
if gold != gate:
    only = sorted(set(gold.items()) ^ set(gate.items()))
    raise SystemExit(f'harness: the versions differ at their ports: {only[:6]}')
qualify = dict(item.split('=') for item in arguments.qualify)
for port, valid in qualify.items():
    if port not in gold or valid not in gold:
        raise SystemExit(f'harness: no port {port} or {valid}')
for reset in arguments.reset:
    if reset not in gold:
        raise SystemExit(f'harness: no reset {reset}')

inputs = [port for port, (direction, _) in gold.items() if direction == 'input']
outputs = [port for port, (direction, _) in gold.items() if direction == 'output']
lines = ['// Miter of a unit, release 1.2 against the current RTL', '', 'module harness (']
lines.append(',\n'.join(f'  input logic [{gold[port][1] - 1}:0] {local(port)}' for port in inputs))
lines += [');', '']

# Count the reset ticks
lines += ['  logic [7:0] ticks = 0;', '  logic       compare;', '',
          '  always_ff @(posedge clk) begin', '    if (ticks != 8\'hff) ticks <= ticks + 1;', '  end', '',
          f'  assign compare = ticks >= {arguments.ticks};', '']
for reset in arguments.reset:
    lines.append(f'  always_comb if (!compare) assume (!{local(reset)});')
lines.append('')

# Instantiate both versions on the same inputs
for version in ('gold', 'gate'):
    for port in outputs:
        lines.append(f'  logic [{gold[port][1] - 1}:0] {version}_{local(port)};')
    connections = [f'    .{escaped(port)}({local(port)})' for port in inputs]
    connections += [f'    .{escaped(port)}({version}_{local(port)})' for port in outputs]
    lines += [f'  {version} u_{version} (', ',\n'.join(connections), '  );', '']

# Compare every output after the reset ticks, data only with its valid
for port in outputs:
    name = local(port)
    condition = 'compare'
    if port in qualify:
        valid = local(qualify[port])
        condition = f'compare && gold_{valid} != 0 && gate_{valid} != 0'
    lines.append(f'  always_comb if ({condition}) same_{name}: assert (gold_{name} == gate_{name});')
lines += ['', 'endmodule', '']
open(arguments.output, 'w').write('\n'.join(lines))
print(f'harness: {len(inputs)} inputs, {len(outputs)} outputs compared, {len(qualify)} of them with a valid')
