#!/usr/bin/env python3
"""Machine paths in committed files"""

import os
import re
import subprocess
import sys

# Fixtures that must fail stay out of the default list
EXCLUDED = ("tests/paths/",)

# Install, build and home folders of a machine, as absolute paths that do not
# continue a word or a variable ($PDK_ROOT/..., build/tmp/...)
MACHINE_PATH = re.compile(
    r"(?<![\w.~$/})\]-])/(?:var|opt|work|root|home|tmp|mnt|srv|scratch|nfs|usr/local)(?![\w.-])\S*")

# Allowed forms and why. The slashes are bracketed so that this file does
# not fail its own check.
ALLOWED = [
    # The sign-off command's install, which the constraints source
    (re.compile(r"^[/]opt[/]signoff(?:[/]\S*)?$"), None),
    # The system's temporary folder as a run-time setting of a script
    (re.compile(r"^[/]tmp$"), re.compile(r"\bTMPDIR=[/]tmp(?:\s|$)")),
]
SCRIPT = re.compile(r"(\.(sh|mk|tcl|py)$|(^|/)Makefile$|^\.ci/)")


def committed_files():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    listing = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True)
    if listing.returncode != 0:
        print(f"machine_paths: git ls-files failed in {root}: {listing.stderr.strip()}")
        return []
    os.chdir(root)
    return [path for path in listing.stdout.splitlines() if not path.startswith(EXCLUDED)]


def allowed(path, line, found):
    for form, context in ALLOWED:
        if not form.match(found):
            continue
        if context is None:
            return True
        if SCRIPT.search(path) and context.search(line):
            return True
    return False


def findings_of(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if b"\0" in data:
        return None
    text = data.decode("utf-8", errors="replace")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in MACHINE_PATH.finditer(line):
            name = match.group().rstrip("`'\",;:)]}.")
            if not allowed(path, line, name):
                found.append(f"{path}:{number}: {name}")
    return found


def main():
    paths = sys.argv[1:] or committed_files()
    if not paths:
        print("machine_paths: no file to check")
        print("machine_paths: 0 files, 1 failed")
        return 1

    print(f"machine_paths: {len(paths)} files")
    folders = {}
    for path in paths:
        folders.setdefault(path.split("/")[0] + "/" if "/" in path else "./", []).append(path)

    # Scan folder by folder
    failed = 0
    skipped = 0
    for folder, members in folders.items():
        folder_failed = 0
        for path in members:
            if not os.path.isfile(path):
                print(f"{path}: file not found")
                folder_failed += 1
                continue
            found = findings_of(path)
            if found is None:
                skipped += 1
                continue
            for finding in found:
                print(finding)
            folder_failed += bool(found)
        print(f"machine_paths: {folder} {len(members)} files, {folder_failed} failed", flush=True)
        failed += folder_failed

    print(f"machine_paths: {skipped} binary files not read")
    print(f"machine_paths: {len(paths)} files, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
