#!/usr/bin/env python3
"""Compares two build folders file by file, for a rebuild that must give the same outputs.

Logs and the sign-off and CI folders are left out, and GDS files are compared without their write dates. The exit
status is 1 if a file differs that is neither of an expected kind (stamps, run times, file lists, synthesis logs)
nor named by --allow.
"""
import argparse
import fnmatch
import hashlib
import os
import struct
import sys

SKIP_DIRS = {"signoff", "ci"}
# Files that name the checkout's path, a run's time or the scripts' own content, and so differ between any two
# checkouts
EXPECTED = {
    "stamp": ["*.stamp"],
    "run time": ["*_time.txt"],
    "file list": ["*/rtl.txt"],
    "synthesis log": ["*/synth/log.txt", "*/synth/results.txt", "*/trial/log.txt", "*/trial/results.txt"],
}


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (0x0102, 0x0502):  # BGNLIB and BGNSTR hold two dates
            record = record[:4] + b"\0" * (length - 4)
        digest.update(record)
        offset += length
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def walk(root):
    found = {}
    for folder, dirs, names in os.walk(root):
        dirs[:] = sorted(d for d in dirs if d not in SKIP_DIRS)
        for name in names:
            path = os.path.join(folder, name)
            if os.path.islink(path) or name.endswith(".log"):
                continue
            found[os.path.relpath(path, root)] = path
    return found


def kind_of(relative, allowed):
    for kind, patterns in EXPECTED.items():
        if any(fnmatch.fnmatch(relative, pattern) for pattern in patterns):
            return kind
    if any(fnmatch.fnmatch(relative, pattern) for pattern in allowed):
        return "allowed"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference")
    parser.add_argument("rebuild")
    parser.add_argument("--allow", action="append", default=[],
                        help="a pattern of files that may differ, with the reason given in the record")
    args = parser.parse_args()
    for root in (args.reference, args.rebuild):
        if not os.path.isdir(root):
            print(f"FAIL compare_builds: {root} is not a folder")
            return 1
    first, second = walk(args.reference), walk(args.rebuild)
    common = sorted(set(first) & set(second))
    if not common:
        print("FAIL compare_builds: no file in both folders")
        return 1
    differing, unexpected = {}, []
    for relative in common:
        try:
            same = file_digest(first[relative]) == file_digest(second[relative])
        except ValueError as error:
            print(f"FAIL compare_builds: {error}")
            return 1
        if not same:
            kind = kind_of(relative, args.allow)
            differing.setdefault(kind or "unexpected", []).append(relative)
            if kind is None:
                unexpected.append(relative)
    identical = len(common) - sum(len(files) for files in differing.values())
    print(f"compare_builds: {len(common)} files compared (logs left out), {identical} identical, GDS compared "
          f"without their write dates")
    for kind in sorted(differing):
        print(f"  {len(differing[kind])} differ, {kind}:")
        for relative in differing[kind]:
            print(f"    {relative}")
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    print(f"  {len(only_first)} only in {args.reference}, {len(only_second)} only in {args.rebuild}")
    for relative in only_first + only_second:
        print(f"    {relative}")
    if unexpected:
        print(f"FAIL compare_builds: {len(unexpected)} files differ beyond stamps, run times, file lists and logs")
        return 1
    print("PASS compare_builds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
