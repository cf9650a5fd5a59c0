#!/usr/bin/env python3
"""Final DEF of each released layout held to the sha256 prefix in the digest list."""

import argparse
import hashlib
import re
import sys

ENTRY = re.compile(r"(\S+) ([0-9a-f]{12,64}) (\S+)$")


def read_list(path):
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = ENTRY.match(line)
            if not match:
                raise ValueError(f"{path} line {number}: not NAME DIGEST FILE: {line}")
            entries.append(match.groups())
    if not entries:
        raise ValueError(f"{path}: no entry")
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the listed file of entry NAME")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL list: {error}")
        print("check-digests: FAIL")
        return 1

    names = [name for name, _, _ in entries]
    replaced = {}
    for item in args.replace:
        name, _, path = item.partition("=")
        if name not in names or not path:
            print(f"FAIL replace: {item} names no entry of {args.list}")
            print("check-digests: FAIL")
            return 1
        replaced[name] = path

    passed = True
    for name, wanted, path in entries:
        path = replaced.get(name, path)
        try:
            found = sha256(path)
        except OSError as error:
            print(f"FAIL {name}: {path}: {error.strerror}")
            passed = False
            continue
        if found.startswith(wanted):
            print(f"PASS {name}: {path} sha256 {found[:12]}")
        else:
            print(f"FAIL {name}: {path} sha256 {found[:12]}, expected {wanted}")
            passed = False
    print(f"check-digests: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
