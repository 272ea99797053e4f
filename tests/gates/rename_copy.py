#!/usr/bin/env python3
# ============================================================================
# rename_copy.py : copy of a design with prefixed module names
# ============================================================================

import argparse
import os
import re
import sys

DEFINITION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True, help="folder of the renamed files")
    parser.add_argument("--list", required=True, help="file list of the renamed copy")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    texts = {path: open(path).read() for path in args.files}
    names = set()
    for text in texts.values():
        names.update(DEFINITION.findall(text))
    if not names:
        sys.exit("no module or package found")

    # Longest first, so that no name is renamed inside a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")

    os.makedirs(args.output, exist_ok=True)
    written = []
    for path, text in texts.items():
        target = os.path.join(args.output, os.path.basename(path))
        if target in written:
            sys.exit(f"two files named {os.path.basename(path)}")
        open(target, "w").write(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(target)
    open(args.list, "w").write("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
