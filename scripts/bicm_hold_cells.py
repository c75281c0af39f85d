#!/usr/bin/env python3
"""Hold cells on the BICM input trunks"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: bicm_hold_cells.py FINAL.def")
        return 2
    path = sys.argv[1]
    print("bicm-hold-cells: reading %s" % path, flush=True)
    text = open(path).read()

    # Masters of the components, and the pins of each net
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)(?= |\n)", text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")], re.M))
    start = text.find("\nNETS")
    if not masters or start < 0:
        print("bicm-hold-cells: FAIL, no components or nets in %s" % path)
        return 1
    nets, net_of = {}, {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( [^)]*\))+)", text[start:], re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1)] = terms
        for inst, pin in terms:
            net_of[(inst, pin)] = match.group(1)

    # Follow each BICM input through buffers and delay cells to its registers
    roots = [net for net, terms in nets.items() if any(inst == "PIN" and pin.startswith("bicm_") for inst, pin in terms)]
    if not roots:
        print("bicm-hold-cells: FAIL, no BICM input in %s" % path)
        return 1
    holds = set()
    for root in roots:
        queue, seen = [root], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if pin == "A" and masters.get(inst, "").startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    if inst.startswith("hold"):
                        holds.add(inst)
                    if (inst, "X") in net_of:
                        queue.append(net_of[(inst, "X")])

    # Count them by master
    kinds = {}
    for inst in holds:
        kinds[masters[inst]] = kinds.get(masters[inst], 0) + 1
    for master in sorted(kinds):
        print("  %-24s %4d" % (master, kinds[master]))
    print("bicm-hold-cells: %d hold cells on %d BICM input nets" % (len(holds), len(roots)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
