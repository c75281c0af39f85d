#!/usr/bin/env python3
"""Copy a flat netlist with one known fault, to see a check fail on it.

--bypass FLOP takes a scan flop out of its chain, which makes the chain one
flop shorter. --swap INSTANCE=CELL gives an instance another cell of the same
pins, such as sg13g2_nand2_1 for sg13g2_nor2_1, which changes the logic.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        yield match


def pins(match):
    return {pin: net.strip() for pin, net in PIN.findall(match.group(4))}


# Names as the layout reports them, with escaped brackets, or as in the netlist
def find(text, name):
    name = name.replace("\\", "")
    for match in instances(text):
        if match.group(3).strip().lstrip("\\") == name:
            return match
    sys.exit(f"bad_netlist: no instance {name}")


def bypass(text, flop):
    target = pins(find(text, flop))
    chain_in, chain_out = target.get("SCD"), target.get("Q")
    if not chain_in or not chain_out:
        sys.exit(f"bad_netlist: {flop} is no scan flop")

    # Feed the next flop of the chain from this flop's scan input
    for match in instances(text):
        if pins(match).get("SCD") == chain_out:
            body = PIN.sub(lambda pin: f".SCD({chain_in})" if pin.group(1) == "SCD" else pin.group(0), match.group(4))
            print(f"bad_netlist: {match.group(3).strip()} now takes SCD from {chain_in}, so {flop} is out of its chain")
            return text[:match.start(4)] + body + text[match.end(4):]
    sys.exit(f"bad_netlist: no scan flop follows {flop}, it ends its chain")


def swap(text, spec):
    name, cell = spec.split("=")
    match = find(text, name)
    print(f"bad_netlist: {name} changed from {match.group(2)} to {cell}")
    return text[:match.start(2)] + cell + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bypass")
    parser.add_argument("--swap")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.bypass:
        text = bypass(text, args.bypass)
    if args.swap:
        text = swap(text, args.swap)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
