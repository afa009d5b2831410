#!/usr/bin/env python3
"""Copy a DEF with one more buffer, named as no step of the flow names its cells.

The cell class count must fail on the copy. Usage:
stray_cell.py GOOD.def BAD.def
"""
import re
import sys

STRAY = "stray_buffer"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()

    # place it on the first row, at its origin
    row = re.search(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) ", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not row or not section:
        sys.exit(f"stray_cell: no ROW or COMPONENTS in {source}")
    x, y, orient = row.groups()
    count = int(section.group(1)) + 1
    entry = f"- {STRAY} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;\n"
    text = text[:section.start()] + f"COMPONENTS {count} ;\n" + entry + text[section.end():]

    with open(target, "w") as file:
        file.write(text)
    print(f"stray_cell: {STRAY} added at ({x}, {y}) in {target}, {count} components")


if __name__ == "__main__":
    main()
