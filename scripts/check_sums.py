#!/usr/bin/env python3
# ===========================================================================
# check_sums.py : rebuilt files against recorded SHA-256 sums
# ===========================================================================
"""Compare files under a folder with a list of recorded SHA-256 sums."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--root", required=True)
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(Path(args.sums).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            print("check_sums: FAIL %s line %d is not a sum and a path" % (args.sums, number))
            return 1
        entries.append(fields)
    if not entries:
        print("check_sums: FAIL %s lists no file" % args.sums)
        return 1

    failed = 0
    for recorded, name in entries:
        path = Path(args.root) / name
        if not path.is_file():
            print("check_sums: FAIL %s is missing" % path)
            failed += 1
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != recorded:
            print("check_sums: FAIL %s is %s, recorded %s" % (name, digest[:16], recorded[:16]))
            failed += 1
    if failed:
        print("check_sums: FAIL %d of %d files differ from %s" % (failed, len(entries), args.sums))
        return 1
    print("check_sums: PASS %d files under %s equal %s" % (len(entries), args.root, args.sums))
    return 0


if __name__ == "__main__":
    sys.exit(main())
