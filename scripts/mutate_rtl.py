#!/usr/bin/env python3
"""Copy the RTL with one mutant from a table, and print the run that must catch it"""

import argparse
import shutil
import sys
from pathlib import Path


def read_table(path):
    lines = [line.rstrip("\n") for line in path.read_text().splitlines() if line.strip()]
    if len(lines) < 4:
        raise ValueError(f"{path}: needs a file line, find:, replace: and run:, has {len(lines)} lines")
    entry = {"file": lines[0].strip()}
    for line in lines[1:]:
        key, separator, value = line.partition(": ")
        if not separator or key not in ("find", "replace", "run", "note"):
            raise ValueError(f"{path}: unparsed line '{line}'")
        entry[key] = value
    for key in ("find", "replace", "run"):
        if not entry.get(key):
            raise ValueError(f"{path}: no {key}")
    if entry["find"] == entry["replace"]:
        raise ValueError(f"{path}: replace equals find")
    if not entry["run"].replace("_", "").isalnum():
        raise ValueError(f"{path}: run '{entry['run']}' is not a case name")
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("rtl")
    parser.add_argument("out")
    args = parser.parse_args()

    # read the mutant
    try:
        entry = read_table(Path(args.table))
    except (OSError, ValueError) as error:
        print(f"mutate: {error}", file=sys.stderr)
        return 1
    rtl = Path(args.rtl)
    relative = Path(entry["file"])
    if relative.parts[0] != rtl.name:
        print(f"mutate: {entry['file']} is not under {rtl.name}/", file=sys.stderr)
        return 1
    source = rtl.joinpath(*relative.parts[1:])
    if not source.is_file():
        print(f"mutate: no file {source}", file=sys.stderr)
        return 1

    # change exactly one place
    text = source.read_text()
    count = text.count(entry["find"])
    if count != 1:
        print(f"mutate: '{entry['find']}' occurs {count} times in {source}, not once", file=sys.stderr)
        return 1
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    target = out.joinpath(*relative.parts[1:])
    target.write_text(text.replace(entry["find"], entry["replace"]))
    print(f"mutate: {entry['file']}: '{entry['find']}' -> '{entry['replace']}'", file=sys.stderr)
    print(entry["run"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
