#!/usr/bin/env python3
"""Write or check the SHA-256 digests of the released base of each level.

Usage:
base_digests.py write BUILD DIGESTS RUN COMMIT
base_digests.py check BUILD DIGESTS LEVEL...

write reads the final DEF, GDS, LEF view and final netlist of both levels in
the build folder BUILD and writes their digests to DIGESTS, with the run and
commit that made the build. check compares the same files of each LEVEL in
BUILD with DIGESTS and fails on any that differs, is missing or is not listed.
"""
import hashlib
import os
import re
import sys

LEVELS = ("coil_group", "kspace_engine")


def files_of(level):
    return [f"{level}/final/final.def", f"{level}/gds/{level}.gds",
            f"{level}/views/{level}.lef", f"{level}/final/final.v"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(build, target, run, commit):
    lines = [
        f"# Released base of both levels: run {run}, commit {commit}, read from that run's build.",
        "# Written by make base-digests (scripts/base_digests.py). The respin's change stage",
        "# and make xor stop when the base that they read differs from these.",
    ]
    for level in LEVELS:
        for name in files_of(level):
            path = os.path.join(build, name)
            if not os.path.isfile(path):
                sys.exit(f"base_digests: no {path}")
            lines.append(f"{digest(path)}  {name}")
            print(f"base_digests: {name} read")
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"base_digests: wrote {len(lines) - 3} digests of run {run}, commit {commit}, to {target}")


def read_digests(path):
    released = {}
    source = "no run named"
    with open(path) as file:
        for number, line in enumerate(file, 1):
            named = re.match(r"# .*(run \S+, commit \w+)", line)
            if named:
                source = named.group(1)
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"FAIL base: line {number} of {path} is not a digest and a file name")
            released[fields[1]] = fields[0]
    return released, source


def check(build, digests, levels):
    if not os.path.isfile(digests):
        print(f"FAIL base: no digests in {digests}")
        return 1
    released, source = read_digests(digests)
    failures = 0
    for level in levels:
        for name in files_of(level):
            path = os.path.join(build, name)
            if name not in released:
                print(f"FAIL base: {name} has no digest in {digests}")
                failures += 1
            elif not os.path.isfile(path):
                print(f"FAIL base: {path} is missing")
                failures += 1
            elif digest(path) != released[name]:
                print(f"FAIL base: {path} differs from the released base ({source})")
                failures += 1
            else:
                print(f"PASS base: {path}")
    if failures:
        print(f"base_digests: {failures} of the base's files differ from the released base, "
              f"so no respin may be cut from it")
    return failures


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "write":
        write(*sys.argv[2:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "check":
        unknown = [level for level in sys.argv[4:] if level not in LEVELS]
        if unknown:
            sys.exit(f"base_digests: no level {unknown[0]}")
        sys.exit(1 if check(sys.argv[2], sys.argv[3], sys.argv[4:]) else 0)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
