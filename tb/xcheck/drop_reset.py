#!/usr/bin/env python3
"""Copy the RTL with the reset of one register taken out."""

import re
import shutil
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py OUTDIR FILE REGISTER")
    outdir, source, register = sys.argv[1:]

    # copy the whole source tree, so that only the one line differs
    shutil.rmtree(f"{outdir}/rtl", ignore_errors=True)
    shutil.copytree("rtl", f"{outdir}/rtl")

    # find the register's constant assignment inside an if on a reset
    lines = open(source).read().split("\n")
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*('[01]|\d+'[bdh][0-9a-fA-F_]+|'\{[^}]*\})\s*;")
    in_reset = False
    found = []
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(.*\breset\b", line):
            in_reset = True
        elif re.search(r"\b(end|else)\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            found.append(number)
    if len(found) != 1:
        sys.exit(f"drop_reset: {len(found)} reset assignments of {register} in {source}, not one")

    removed = lines.pop(found[0])
    open(f"{outdir}/{source}", "w").write("\n".join(lines))
    print(f"drop_reset: {outdir}/{source} line {found[0] + 1} taken out: {removed.strip()}")


main()
