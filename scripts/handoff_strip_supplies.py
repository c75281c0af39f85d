#!/usr/bin/env python3
"""Supply pins of a netlist checked and taken off, for equivalence with the RTL."""

import argparse
import re
import sys

# A pin name, plain or escaped, and what it connects to, without nesting
CONNECTION = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+\s|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()
    supplies = set(arguments.supplies)

    try:
        with open(arguments.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print("supplies: %s" % error)
        return 1
    print("supplies: %s, supplies %s" % (arguments.netlist, " ".join(sorted(supplies))))

    # Split into statements; write_verilog puts no semicolon in a name
    statements = text.split(";")
    output = []
    modules = 0
    top_ports = set()
    instances = 0
    unsupplied = []
    removed = 0
    declarations = 0
    for statement in statements:
        words = statement.split()
        if not words:
            output.append(statement)
            continue
        if words[0] == "endmodule" and len(words) > 1 and words[1] == "module":
            words = words[1:]
        first = words[0]
        if first == "module":
            found = re.match(r"(\s*)module\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                print("supplies: unread module header: %s" % statement.strip()[:80])
                return 1
            modules += 1
            ports = [port.strip() for port in found.group(3).split(",")]
            if found.group(2) == arguments.top:
                top_ports = set(ports)
            kept = [port for port in ports if port not in supplies]
            output.append("%smodule %s (%s)" % (found.group(1), found.group(2), ",\n    ".join(kept)))
            continue
        if first in ("input", "output", "inout", "wire", "supply0", "supply1"):
            names = [name.strip() for name in " ".join(words[1:]).split(",")]
            if set(names) <= supplies:
                declarations += 1
                continue
            output.append(statement)
            continue
        if first in KEYWORDS or first.startswith("endmodule"):
            output.append(statement)
            continue
        found = INSTANCE.match(statement)
        if not found:
            print("supplies: unread statement: %s" % statement.strip()[:80])
            return 1
        instances += 1
        connections = CONNECTION.findall(found.group(3))
        nets = {net.strip() for _, net in connections}
        missing = supplies - nets
        if missing:
            unsupplied.append("%s (%s) lacks %s" % (found.group(2).strip(), found.group(1).strip(), " ".join(sorted(missing))))
        kept = ["." + pin + "(" + net + (" " if net.startswith("\\") else "") + ")"
                for pin, net in connections if net.strip() not in supplies]
        removed += len(connections) - len(kept)
        lead = re.match(r"\s*", statement).group(0)
        output.append("%s%s %s (%s)" % (lead, found.group(1), found.group(2), ",\n    ".join(kept)))

    passed = 0
    failed = 0

    def result(name, ok, line):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print("supplies: %-12s %s  %s" % (name, "pass" if ok else "FAIL", line))

    result("ports", supplies <= top_ports, "%s has supply ports %s"
           % (arguments.top, " ".join(sorted(supplies & top_ports)) or "none"))
    result("instances", instances > 0 and not unsupplied, "%d instances, %d without both supplies%s"
           % (instances, len(unsupplied), (": " + "; ".join(unsupplied[:5])) if unsupplied else ""))
    print("supplies: %d supply connections and %d declarations taken off, %d modules" % (removed, declarations, modules))
    if failed:
        print("%d passed, %d failed" % (passed, failed))
        return 1
    with open(arguments.output, "w") as out:
        out.write(";".join(output))
    print("supplies: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
