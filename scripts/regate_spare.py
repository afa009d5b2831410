#!/usr/bin/env python3
"""Copy a DEF with one spare flop's clock pin moved to another clock net.

The spare check must fail on the copy when the flop is reserved for the late
change and the net is a gated leaf. Usage:
regate_spare.py GOOD.def BAD.def FLOP NET
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, flop, net = sys.argv[1:5]
    text = open(source).read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"regate_spare: no NETS in {source}")
    body = nets.group(1)

    # take the clock pin off its net
    pin = f"( {flop} CLK )"
    if body.count(pin) != 1:
        sys.exit(f"regate_spare: {pin} found {body.count(pin)} times")
    body = body.replace(pin, "", 1)

    # and put it on the named net, after the net's name
    head = re.compile(r"^(\s*- " + re.escape(net) + r")(\s)", re.M)
    if len(head.findall(body)) != 1:
        sys.exit(f"regate_spare: net {net} found {len(head.findall(body))} times")
    body = head.sub(lambda match: f"{match.group(1)} {pin}{match.group(2)}", body, count=1)

    open(target, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
    print(f"regate_spare: {flop}/CLK moved to {net} in {target}")


if __name__ == "__main__":
    main()
