#!/usr/bin/env python3
"""Copy a DEF with one logic cell moved one site (0.054 um) to the east.

The check of the released base must fail on the copy. Usage:
move_cell.py GOOD.def BAD.def
"""
import re
import sys

SITE = 54


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()

    # the first placed cell that is not fill, a tap or a decap
    placed = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
    for entry in placed.finditer(text):
        master = entry.group(3)
        if not any(kind in master for kind in ("FILLER", "TAPCELL", "DECAP")):
            break
    else:
        sys.exit(f"move_cell: no placed logic cell in {source}")
    x, y = int(entry.group(4)), int(entry.group(5))
    moved = f"{entry.group(1)}{x + SITE} {y}{entry.group(6)}"
    text = text[:entry.start()] + moved + text[entry.end():]

    with open(target, "w") as file:
        file.write(text)
    print(f"move_cell: {entry.group(2)} ({master}) moved from ({x}, {y}) to ({x + SITE}, {y}) in {target}")


if __name__ == "__main__":
    main()
