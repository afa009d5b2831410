#!/usr/bin/env python3
"""Write or check the SHA-256 digests of the partition's views that the tops read.

Usage:
view_digests.py write BUILD DIGESTS SOURCE
view_digests.py check BUILD DIGESTS REVISION...

Each revision has two sets of views, the layout's and sign-off's, each an
abstract and a Liberty view of each corner. write reads both sets of both
revisions in the build folder BUILD and writes their digests to DIGESTS, with
SOURCE (the run or build that made them) in its header. check compares the
files of each REVISION (base or respin) in BUILD with DIGESTS and fails on any
that differs, is missing or is not listed.
"""
import hashlib
import os
import sys

REVISIONS = {"base": "", "respin": "respin/"}
SETS = ("views", "signoff_views")
FILES = ("coil_group.lef", "coil_group_SS.lib", "coil_group_TT.lib", "coil_group_FF.lib")


def files_of(revision):
    prefix = REVISIONS[revision]
    return [f"{prefix}coil_group/{folder}/{name}" for folder in SETS for name in FILES]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(build, target, source):
    lines = [
        f"# Partition views that the tops read, both revisions: {source}.",
        "# Written by make view-digests (scripts/view_digests.py). The top's stages, its",
        "# hand-off and its sign-off stop when a view that they read differs from these.",
    ]
    for revision in REVISIONS:
        for name in files_of(revision):
            path = os.path.join(build, name)
            if not os.path.isfile(path):
                sys.exit(f"view_digests: no {path}")
            lines.append(f"{digest(path)}  {name}")
            print(f"view_digests: {name} read")
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"view_digests: wrote {len(lines) - 3} digests to {target}")


def read_digests(path):
    listed = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"FAIL views: line {number} of {path} is not a digest and a file name")
            listed[fields[1]] = fields[0]
    return listed


def check(build, digests, revisions):
    if not os.path.isfile(digests):
        print(f"FAIL views: no digests in {digests}")
        return 1
    listed = read_digests(digests)
    failures = 0
    for revision in revisions:
        for name in files_of(revision):
            path = os.path.join(build, name)
            if name not in listed:
                print(f"FAIL views: {name} has no digest in {digests}")
                failures += 1
            elif not os.path.isfile(path):
                print(f"FAIL views: {path} is missing")
                failures += 1
            elif digest(path) != listed[name]:
                print(f"FAIL views: {path} differs from its digest")
                failures += 1
            else:
                print(f"PASS views: {path}")
    print(f"view_digests: {failures} of {len(revisions) * len(SETS) * len(FILES)} views differ or are missing")
    return failures


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write(*sys.argv[2:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "check":
        unknown = [revision for revision in sys.argv[4:] if revision not in REVISIONS]
        if unknown:
            sys.exit(f"view_digests: no revision {unknown[0]}")
        sys.exit(1 if check(sys.argv[2], sys.argv[3], sys.argv[4:]) else 0)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
