#!/usr/bin/env python3
# ============================================================================
# check_release_digests.py : released layouts against their recorded sums
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path

from gds_digest import digest as gds_digest


def file_digest(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def read_record(path):
    releases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL release_digests: {path}:{number} has {len(fields)} fields, not 5")
        releases.append(fields)
    if not releases:
        sys.exit(f"FAIL release_digests: no release in {path}")
    return releases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    failed = 0
    for release, folder, def_sum, netlist_sum, gds_sum in read_record(Path(args.record)):
        flow = Path(args.root) / folder
        found = []
        for name, expected, measure in (("6_final.def", def_sum, file_digest),
                                        ("6_final.v", netlist_sum, file_digest),
                                        ("6_final.gds", gds_sum, gds_digest)):
            path = flow / name
            if not path.is_file():
                print(f"FAIL release_digests: release {release} has no {path}")
                failed += 1
                continue
            try:
                value = measure(path)
            except ValueError as error:
                print(f"FAIL release_digests: release {release}: {error}")
                failed += 1
                continue
            if value != expected:
                print(f"FAIL release_digests: release {release} {path} is {value}, recorded {expected}")
                failed += 1
            found.append(value[:8])
        if len(found) == 3:
            print(f"FIGURE release_{release}_digests {' '.join(found)}")
    if failed:
        print(f"FAIL release_digests: {failed} files differ from the record or cannot be read")
        return 1
    print("PASS release_digests every released layout rebuilds byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
