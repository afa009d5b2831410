#!/usr/bin/env python3
"""Worst paths of sign-off"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = (("setup", "setup.rpt"), ("hold", "hold.rpt"))

ROW = re.compile(r"^(?:\s*\d+\s+[-0-9.]+\s+)?\s*(?:[-0-9.]+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^]\s+)?(.*)$")


class Unreadable(Exception):
    pass


def worst_path(text, name):
    """Start, end, slack and the launch side of the path with the least slack in a report"""
    worst = None
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0].strip()
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match or not slack:
            raise Unreadable(f"{name}: a path without endpoint or slack")
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        path = (float(slack.group(1)), start, match.group(1), group.group(1) if group else "",
                block.split("data arrival time")[0])
        if worst is None or path[0] < worst[0]:
            worst = path
    if worst is None:
        raise Unreadable(f"{name}: no path")
    return worst


def largest_stage(launch, name):
    """The launch side's largest single delay, after the clock has reached the startpoint"""
    lines = launch.splitlines()
    rows = []
    for line in lines:
        match = ROW.match(line)
        if match and match.group(4).strip():
            rows.append((float(match.group(1)), match.group(4).strip()))
    if not rows:
        raise Unreadable(f"{name}: no delay lines")

    # the data path begins at the external delay of an input or at a register's clock pin
    begin = 0
    for index, (_, description) in enumerate(rows):
        if description.startswith("input external delay") or re.search(r"/CLK \(|/CLK$", description):
            begin = index
    delay, description = max(rows[begin:], key=lambda row: row[0])
    return delay, description


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode and corner")
    parser.add_argument("signoff", help="sign-off folder of one level (holds timing/MODE/CORNER)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--period", type=float, default=0.709)
    options = parser.parse_args()

    failed = 0
    print(f"{'level':<22} {'mode':<6} {'corner':<6} {'side':<6} {'slack ps':>9}  start -> end; largest stage")
    for mode in MODES:
        for corner in CORNERS:
            for side, report in SIDES:
                path = Path(options.signoff) / "timing" / mode / corner / report
                try:
                    if not path.is_file():
                        raise Unreadable(f"{path}: missing")
                    slack, start, end, group, launch = worst_path(path.read_text(), path)
                    delay, description = largest_stage(launch, path)
                except Unreadable as error:
                    print(f"FAIL {options.level} {mode} {corner} {side}: {error}")
                    failed += 1
                    continue
                share = delay / options.period * 100
                print(f"{options.level:<22} {mode:<6} {corner:<6} {side:<6} {slack * 1000:>9.1f}  "
                      f"{start} -> {end} ({group}); {description} {delay * 1000:.1f} ps ({share:.0f}% of the period)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
