#!/usr/bin/env python3
# Flow and sign-off slack by endpoint

import argparse
import re
import statistics
import sys

# mode, check, corner and side of each comparison
CASES = [
    ("func", "setup", "SS", "max"),
    ("func", "hold", "FF", "min"),
    ("shift", "setup", "SS", "max"),
    ("shift", "hold", "FF", "min"),
]

ENDPOINT = re.compile(r"^(\S+) \([^)]*\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$")
HEADER = re.compile(r"^((max|min)_delay/\S+ group .+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


class Unreadable(Exception):
    pass


def read_flow(path):
    """Slack in ps of each endpoint in a report_checks -format end report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    slacks = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or HEADER.match(line):
            continue
        match = ENDPOINT.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
        pin, slack = match.group(1), float(match.group(4))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise Unreadable(f"{path}: no endpoint")
    return slacks


def read_signoff(path, side):
    """Slack in ps of each endpoint on one side of sign-off's timing facts (sta.tsv)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: cut short, no closing line")
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 6:
            raise Unreadable(f"{path}:{number}: unparsed slack line")
        pin, slack = fields[5], float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise Unreadable(f"{path}: no {side} slack")
    return slacks


def histogram(differences):
    """Count of differences in 1 ps bins, as one line."""
    bins = {}
    for difference in differences:
        low = int(difference // 1)
        bins[low] = bins.get(low, 0) + 1
    return "  ".join(f"[{low:+d},{low + 1:+d}) {bins[low]}" for low in sorted(bins))


def compare(level, flow_dir, signoff_dir, mode, check, corner, side, count):
    """Print one comparison; return its summary line and whether it passed."""
    name = f"{level} {mode} {check} {corner}"
    flow = read_flow(f"{flow_dir}/endpoints_{mode}_{check}_{corner}.rpt")
    signoff = read_signoff(f"{signoff_dir}/timing/{mode}/{corner}/sta.tsv", side)

    # the worst endpoints of each side, matched by pin
    chosen = sorted(signoff, key=signoff.get)[:count]
    chosen += [pin for pin in sorted(flow, key=flow.get)[:count] if pin not in chosen]
    unmatched = [pin for pin in chosen if pin not in flow or pin not in signoff]
    pairs = [(pin, signoff[pin], flow[pin]) for pin in chosen if pin in flow and pin in signoff]

    print(f"{name}: {len(chosen)} endpoints, the {count} worst of each side")
    print(f"  {'endpoint':<56} {'sign-off':>9} {'flow':>9} {'flow-so':>8}")
    for pin, signoff_slack, flow_slack in sorted(pairs, key=lambda pair: pair[1]):
        print(f"  {pin:<56} {signoff_slack:9.2f} {flow_slack:9.2f} {flow_slack - signoff_slack:+8.2f}")
    for pin in unmatched:
        side_missing = "flow" if pin not in flow else "sign-off"
        print(f"  {pin:<56} not in the {side_missing} report")

    if unmatched:
        return f"FAIL {name}: {len(unmatched)} of {len(chosen)} endpoints unmatched ({', '.join(unmatched[:3])})", False
    differences = [flow_slack - signoff_slack for _, signoff_slack, flow_slack in pairs]
    print(f"  difference, flow minus sign-off: {histogram(differences)}")
    line = (f"PASS {name}: {len(pairs)} endpoints, flow minus sign-off mean {statistics.mean(differences):+.2f} ps, "
            f"largest {max(differences):+.2f}, smallest {min(differences):+.2f}; worst slack "
            f"sign-off {min(signoff.values()):+.2f}, flow {min(flow.values()):+.2f}")
    return line, True


def main():
    parser = argparse.ArgumentParser(description="Compares the flow's endpoint slack with sign-off's.")
    parser.add_argument("level")
    parser.add_argument("flow_dir", help="the final stage's folder, with its endpoints_*.rpt")
    parser.add_argument("signoff_dir", help="the --out folder of a sign-off timing run of the same layout")
    parser.add_argument("--count", type=int, default=50)
    options = parser.parse_args()

    summary = []
    passed = True
    for mode, check, corner, side in CASES:
        try:
            line, good = compare(options.level, options.flow_dir, options.signoff_dir, mode, check, corner, side,
                                 options.count)
        except Unreadable as error:
            line, good = f"FAIL {options.level} {mode} {check} {corner}: {error}", False
        print(line)
        summary.append(line)
        passed = passed and good

    print()
    print("\n".join(summary))
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} timing-scatter {options.level}: {sum(line.startswith('PASS') for line in summary)} of "
          f"{len(summary)} comparisons matched")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
