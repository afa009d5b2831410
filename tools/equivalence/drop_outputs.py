#!/usr/bin/env python3
"""Copy a flat netlist with some outputs turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # take the ports out of the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs: {source} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # declare each as a wire, so that its driver stays
    for port in sorted(ports):
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is not an output of {source}")

    open(target, "w").write(text)
    print(f"drop_outputs: {target} written without {' '.join(sorted(ports))}")


main()
