#!/usr/bin/env python3
"""Masks that differ between two layouts' layer digests"""

import argparse
import sys


def read_digests(path):
    base, layers = None, {}
    with open(path) as digest_file:
        for line in digest_file:
            words = line.split()
            if words[:1] == ["base_sha256"]:
                base = words[1]
            elif words[:1] == ["layer_sha256"] and len(words) == 4:
                layers[words[1]] = (words[2], words[3])
    if base is None or not layers:
        raise SystemExit(f"mask_changes: {path} has no base or layer digests")
    return base, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="layer digests of the start, from scripts/base_layers.py")
    parser.add_argument("after", help="layer digests of the changed layout")
    parser.add_argument("--allow", required=True, help="mask names that may change, comma-separated")
    parser.add_argument("--report", help="table of every layer, written here")
    args = parser.parse_args()

    allowed = set(args.allow.split(","))
    base_before, before = read_digests(args.before)
    base_after, after = read_digests(args.after)
    failures = []
    rows = []
    for layer in sorted(set(before) | set(after), key=lambda text: tuple(int(part) for part in text.split("/"))):
        name = (before.get(layer) or after.get(layer))[0]
        if layer not in before:
            state = "added"
        elif layer not in after:
            state = "removed"
        elif before[layer][1] == after[layer][1]:
            state = "same"
        else:
            state = "changed"
        rows.append((layer, name, state))
        print(f"mask {layer:7s} {name:10s} {state}")
        if state != "same" and name not in allowed:
            failures.append(f"{name} ({layer}) {state}, outside {','.join(sorted(allowed))}")
    if base_before != base_after:
        failures.append(f"base layers differ: {base_before[:16]} against {base_after[:16]}")
    print(f"mask_changes: base layers {'equal' if base_before == base_after else 'DIFFER'}, "
          f"{base_after[:16]}")
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"# Masks of {args.after} against {args.before}, written by scripts/mask_changes.py\n")
            report.write(f"base_sha256 {base_before} {base_after}\n")
            for layer, name, state in rows:
                report.write(f"{layer} {name} {state}\n")
    changed = sorted({name for _, name, state in rows if state != "same"})
    print(f"mask_changes: changed {', '.join(changed) or 'none'}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
