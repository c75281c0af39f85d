#!/usr/bin/env python3
"""Document build check"""

import os
import re
import subprocess
import sys

try:
    import docutils
    import docutils.core
    from docutils import nodes
except ImportError as error:
    print(f"docs: cannot import docutils ({error}); install it with pip")
    print("docs: 0 files, 1 failed")
    sys.exit(1)

# Fixtures that must fail stay out of the default list
EXCLUDED = ("tests/docs/",)

# Report from warnings up and never stop early. Code blocks are not
# highlighted, because without Pygments each one would warn.
SETTINGS = {
    "report_level": 2,
    "halt_level": 5,
    "syntax_highlight": "none",
    "_disable_config": True,
}
MESSAGE = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<level>[A-Z]+)/\d\) (?P<text>.*)$", re.S)


class Collector:
    """Warning stream that keeps each message"""

    def __init__(self):
        self.messages = []

    def write(self, data):
        if data.strip():
            self.messages.append(data)

    def flush(self):
        pass


def committed_files():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    listing = subprocess.run(["git", "ls-files", "*.rst"], cwd=root, capture_output=True, text=True)
    if listing.returncode != 0:
        print(f"docs: git ls-files failed in {root}: {listing.stderr.strip()}")
        return []
    os.chdir(root)
    return [path for path in listing.stdout.split() if not path.startswith(EXCLUDED)]


def problems_of(path):
    found = []
    collector = Collector()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        document = docutils.core.publish_doctree(
            text, source_path=path, settings_overrides=dict(SETTINGS, warning_stream=collector))
    except Exception as error:  # a crash in the parser is a failure of the file
        return [f"{path}: parser stopped: {error}"]

    # Keep the first paragraph of each message, without the quoted source
    for message in collector.messages:
        match = MESSAGE.match(message.strip())
        if not match:
            found.append(f"{path}: {' '.join(message.split())}")
            continue
        first = " ".join(match["text"].split("\n\n")[0].split())
        line = f"{match['line']}:" if match["line"] else ""
        found.append(f"{match['source']}:{line} {match['level'].lower()}: {first}")

    # Look for pictures that are not in the tree
    folder = os.path.dirname(path)
    images = document.findall(nodes.image) if hasattr(document, "findall") else document.traverse(nodes.image)
    for image in images:
        uri = image["uri"]
        if "://" not in uri and not os.path.isfile(os.path.join(folder, uri)):
            line = f"{image.line}:" if image.line else ""
            found.append(f"{path}:{line} error: image {uri} not found")
    return found


def main():
    paths = sys.argv[1:] or committed_files()
    if not paths:
        print("docs: no reStructuredText file to check")
        print("docs: 0 files, 1 failed")
        return 1

    print(f"docs: docutils {docutils.__version__}, {len(paths)} files")
    failed = 0
    for number, path in enumerate(paths, 1):
        if not os.path.isfile(path):
            found = [f"{path}: file not found"]
        else:
            found = problems_of(path)
        status = "ok" if not found else f"FAIL, {len(found)} problem{'s' if len(found) > 1 else ''}"
        print(f"[{number}/{len(paths)}] {path}: {status}", flush=True)
        for problem in found:
            print(f"    {problem}")
        failed += bool(found)

    print(f"docs: {len(paths)} files, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
