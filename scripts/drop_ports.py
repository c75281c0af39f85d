#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's header and body
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.M | re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Take the ports off the header
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    new_header = "module %s (%s);" % (args.top, ",\n    ".join(kept))

    # Declare each port as a wire of the same width, so its drivers stay
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {args.top}")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[end:])
    print(f"drop_ports: {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
