#!/usr/bin/env python3
"""Copy a DEF with one instance pin moved onto the net of another pin.

Usage: rewire_pin.py GOOD.def BAD.def INSTANCE PIN OTHER_INSTANCE OTHER_PIN
The pin INSTANCE/PIN leaves its net and joins the net of OTHER_INSTANCE/OTHER_PIN.
"""
import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    source, target, instance, pin, other, other_pin = sys.argv[1:7]
    text = open(source).read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"rewire_pin: no NETS in {source}")
    body = nets.group(1)

    # take the pin off its net
    moved = f"( {instance} {pin} )"
    if body.count(moved) != 1:
        sys.exit(f"rewire_pin: {moved} found {body.count(moved)} times")
    body = body.replace(moved, "", 1)

    # and put it beside the other pin, on that pin's net
    anchor = f"( {other} {other_pin} )"
    if body.count(anchor) != 1:
        sys.exit(f"rewire_pin: {anchor} found {body.count(anchor)} times")
    net = re.findall(r"^\s*- (\S+)", body[:body.index(anchor)], re.M)[-1]
    body = body.replace(anchor, f"{anchor} {moved}", 1)

    open(target, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
    print(f"rewire_pin: {instance}/{pin} moved to net {net} of {other}/{other_pin} in {target}")


if __name__ == "__main__":
    main()
