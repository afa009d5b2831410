#!/usr/bin/env python3
"""Write or check the SHA-256 digests of a release's base or respin.

Usage:
digests.py write SET BUILD DIGESTS --run RUN --commit COMMIT [--note TEXT] [--replace] LEVELS
digests.py check SET BUILD DIGESTS LEVELS

SET is base or respin, BUILD the folder that holds each level's build, and
LEVELS is --partitions NAME... --tops NAME.... write digests the files of the
set for every level and names the run and commit that made the build. It
stops when an entry that DIGESTS already holds would change, unless --replace
is given. check compares the same files with DIGESTS and fails on any that
differs, is missing or is not listed.
"""
import argparse
import hashlib
import os
import re
import sys

# The base holds every file that the respin's change stage, its frozen check and the XOR read
# from the base build, and the hand-off abstract and netlist. The respin holds its signed-off
# layout, and the partition's timing views that each top's change reads.
FILES = {
    "base": {
        "all": ["final/final.def", "final/final.odb", "clock/chains.txt", "gds/{level}.gds",
                "views/{level}.lef", "final/final.v"],
        "partition": [],
    },
    "respin": {
        "all": ["final/final.def", "gds/{level}.gds"],
        "partition": ["views/{level}_SS.lib", "views/{level}_FF.lib"],
    },
}

PURPOSE = {
    "base": ["The respin's change stage and make xor stop when the base that they read",
             "differs from these."],
    "respin": ["make check-respin compares a built respin with these."],
}


def files_of(kind, level, partition):
    names = FILES[kind]["all"] + (FILES[kind]["partition"] if partition else [])
    return [f"{level}/{name.format(level=level)}" for name in names]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_digests(path):
    released = {}
    source = "no run named"
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                named = re.match(r"# Released .*: (run \S+, commit \w+)", line)
                if named:
                    source = named.group(1)
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError(f"line {number} of {path} is not a digest and a file name")
            released[fields[1]] = fields[0]
    return released, source


def write(arguments, levels):
    previous = {}
    if os.path.isfile(arguments.digests):
        previous, _ = read_digests(arguments.digests)
    names = " and ".join(level for level, _ in levels)
    lines = [f"# Released {arguments.set} of {names}: run {arguments.run}, commit {arguments.commit}, "
             f"read from that run's build."]
    if arguments.note:
        lines.append(f"# {arguments.note}")
    lines.append(f"# Written by make {arguments.set}-digests (scripts/digests.py).")
    lines.extend(f"# {line}" for line in PURPOSE[arguments.set])
    header = len(lines)

    # digest each file and compare it with the entry that it replaces
    counts = {"kept": 0, "new": 0, "changed": 0}
    for level, partition in levels:
        for name in files_of(arguments.set, level, partition):
            path = os.path.join(arguments.build, name)
            if not os.path.isfile(path):
                sys.exit(f"digests: no {path}")
            value = digest(path)
            state = "new" if name not in previous else "kept" if previous[name] == value else "changed"
            counts[state] += 1
            print(f"digests: {name} {state}")
            lines.append(f"{value}  {name}")
    dropped = sorted(set(previous) - {line.split()[1] for line in lines[header:]})
    for name in dropped:
        print(f"digests: {name} dropped")
    if (counts["changed"] or dropped) and not arguments.replace:
        sys.exit(f"digests: {counts['changed']} entries of {arguments.digests} would change and "
                 f"{len(dropped)} would go; give --replace for a new release, nothing was written")

    with open(arguments.digests, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"digests: wrote {len(lines) - header} digests of run {arguments.run}, commit {arguments.commit}, "
          f"to {arguments.digests}: {counts['kept']} kept, {counts['new']} new, {counts['changed']} changed, "
          f"{len(dropped)} dropped")


def check(arguments, levels):
    kind = arguments.set
    if not os.path.isfile(arguments.digests):
        print(f"FAIL {kind}: no digests in {arguments.digests}")
        return 1
    try:
        released, source = read_digests(arguments.digests)
    except ValueError as error:
        print(f"FAIL {kind}: {error}")
        return 1
    failures = 0
    for level, partition in levels:
        for name in files_of(kind, level, partition):
            path = os.path.join(arguments.build, name)
            if name not in released:
                print(f"FAIL {kind}: {name} has no digest in {arguments.digests}")
                failures += 1
            elif not os.path.isfile(path):
                print(f"FAIL {kind}: {path} is missing")
                failures += 1
            elif digest(path) != released[name]:
                print(f"FAIL {kind}: {path} differs from the released {kind} ({source})")
                failures += 1
            else:
                print(f"PASS {kind}: {path}")
    if failures:
        print(f"digests: {failures} files differ from the released {kind}")
    return failures


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("set", choices=tuple(FILES))
    parser.add_argument("build")
    parser.add_argument("digests")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--tops", nargs="*", default=[])
    parser.add_argument("--run")
    parser.add_argument("--commit")
    parser.add_argument("--note")
    parser.add_argument("--replace", action="store_true")
    arguments = parser.parse_args()
    levels = [(level, True) for level in arguments.partitions] + [(level, False) for level in arguments.tops]
    if not levels:
        print(f"FAIL {arguments.set}: no level given")
        sys.exit(1)
    if arguments.action == "write":
        if not arguments.run or not arguments.commit:
            sys.exit("digests: give the run and commit of the build")
        write(arguments, levels)
    else:
        sys.exit(1 if check(arguments, levels) else 0)


if __name__ == "__main__":
    main()
