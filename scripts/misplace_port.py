#!/usr/bin/env python3
"""Copy a DEF with one port moved to the opposite edge of the die.

The floorplan check must fail on the copy. Usage:
misplace_port.py GOOD.def BAD.def PORT
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, port = sys.argv[1:]
    text = open(source).read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"misplace_port: no DIEAREA in {source}")
    left, bottom, right, top = (int(value) for value in die.groups())

    # the port's entry in PINS, up to its closing semicolon
    entry = re.search(r"^\s*- " + re.escape(port) + r" \+ NET .*?;", text, re.M | re.S)
    if not entry:
        sys.exit(f"misplace_port: no port {port} in {source}")
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry.group(0))
    if not placed:
        sys.exit(f"misplace_port: port {port} is not placed")
    kind, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)

    # mirror the location across the die, which puts it on the opposite edge
    flipped = {"N": "S", "S": "N", "E": "W", "W": "E"}.get(orient, orient)
    moved = f"+ {kind} ( {left + right - x} {bottom + top - y} ) {flipped}"
    bad = entry.group(0).replace(placed.group(0), moved)
    text = text[:entry.start()] + bad + text[entry.end():]

    with open(target, "w") as file:
        file.write(text)
    print(f"misplace_port: {port} moved from ({x}, {y}) to ({left + right - x}, {bottom + top - y}) in {target}")


if __name__ == "__main__":
    main()
