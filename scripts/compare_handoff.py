#!/usr/bin/env python3
"""Hand-off read-back against sign-off."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 1.0
SPEF_HEADER = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")

FIGURE = re.compile(
    r"^read_handoff: (\w+) \S+ read, worst setup (-?[0-9.]+) ps, worst hold (-?[0-9.]+) ps at (\w+)$")
PORT = re.compile(r"^read_handoff: port (\S+) (input|output) hold (untimed|-?[0-9.]+)(?: ps)? at (\w+)$")
DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^}]*)\}\] -(min|max)\b.*?"
    r"(?:-reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}]*)\}\]$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_back(log):
    """Worst setup and hold, and each port's hold slack, of one read-back session."""
    if not log.is_file():
        fail(f"{log} missing")
        return None, {}
    figure = None
    ports = {}
    for line in log.read_text().splitlines():
        if line.startswith("read_handoff: port"):
            match = PORT.match(line)
            if not match:
                fail(f"{log}: unparsed line '{line}'")
                continue
            ports[match[1]] = (match[2], None if match[3] == "untimed" else float(match[3]))
        elif " read, worst setup" in line:
            match = FIGURE.match(line)
            if not match:
                fail(f"{log}: unparsed line '{line}'")
                continue
            figure = (float(match[2]), float(match[3]))
    if figure is None:
        fail(f"{log}: no worst setup and hold")
    return figure, ports


def resolved(sdc):
    """Reference pin of each clock and the least delay of each port bus in a resolved SDC."""
    references = {}
    minimum = {}
    if not sdc.is_file():
        fail(f"{sdc} missing")
        return references, minimum
    for line in sdc.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            fail(f"{sdc}: unparsed line '{line}'")
            continue
        direction, value, clock, side, pin, port = match.groups()
        if pin:
            references.setdefault(clock, set()).add(pin)
        if side == "min":
            bus = re.sub(r"\[\d+\]$", "", port)
            clocks, least = minimum.get(bus, (set(), float(value)))
            minimum[bus] = (clocks | {clock}, min(least, float(value)))
    return references, minimum


def nearest(tsv):
    """Sign-off's register nearest the mean arrival of each clock."""
    found = {}
    if not tsv.is_file():
        fail(f"{tsv} missing")
        return found
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "nearest":
            clock, pin = fields[1].split(",", 1)
            found[clock] = pin
    if not found:
        fail(f"{tsv}: no reference register")
    return found


def spef_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith(tuple(word.encode() for word in SPEF_HEADER)):
                digest.update(line)
    return digest.hexdigest()


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def ps(value):
    return "untimed" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="folder that holds LEVEL/handoff")
    parser.add_argument("signoff", type=Path, help="folder that holds each level's sign-off run")
    parser.add_argument("output", type=Path, help="tables, in reStructuredText")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL:RUN, RUN being the sign-off run's folder name")
    arguments = parser.parse_args()

    comparison = []
    insertion = []
    budgets = {}
    for entry in arguments.levels:
        level, _, run = entry.partition(":")
        run = run or level
        folder = arguments.handoff / level / "handoff"
        signoff = arguments.signoff / run
        print(f"compare-handoff: {level} against sign-off run {signoff}")
        try:
            figures = json.loads((signoff / "report.json").read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{signoff}/report.json unreadable: {error}")
            figures = {}

        for corner in CORNERS:
            ours = folder / f"{level}_{corner}.spef"
            theirs = signoff / "parasitics" / f"{corner}.spef"
            if not ours.is_file() or not theirs.is_file():
                fail(f"{level} {corner}: SPEF {ours if not ours.is_file() else theirs} missing")
            elif spef_sum(ours) != spef_sum(theirs):
                fail(f"{level} {corner}: hand-off SPEF differs from sign-off's extraction")
            else:
                print(f"compare-handoff: {level} {corner} SPEF equals sign-off's extraction")

        clocks = set()
        for mode in MODES:
            for corner in CORNERS:
                figure, ports = read_back(folder / "read" / f"{mode}_{corner}.log")
                references, minimum = resolved(folder / f"{level}_{mode}_{corner}.sdc")
                chosen = nearest(signoff / "timing" / mode / corner / "sta.tsv")
                row = [level, mode, corner]
                for index, side in enumerate(("setup", "hold")):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    theirs = figures.get(key)
                    if not isinstance(theirs, (int, float)):
                        fail(f"{level} {mode} {corner}: sign-off gives no {key}")
                        row += [f"{figure[index]:.2f}" if figure else "missing", "missing"]
                        continue
                    theirs *= 1000
                    if figure is None:
                        row += ["missing", f"{theirs:.2f}"]
                        continue
                    row += [f"{figure[index]:.2f}", f"{theirs:.2f}"]
                    if abs(figure[index] - theirs) > TOLERANCE_PS:
                        fail(f"{level} {mode} {corner}: {side} {figure[index]:.2f} ps read back, "
                             f"{theirs:.2f} ps at sign-off")
                same = bool(chosen) and all(references.get(clock) == {pin} for clock, pin in chosen.items())
                if not same:
                    fail(f"{level} {mode} {corner}: reference pins {references} where sign-off took {chosen}")
                row.append("same" if same else "differs")
                comparison.append(row)
                clocks.update(chosen)
                if mode == "func":
                    for bus, (clock, delay) in minimum.items():
                        if bus not in ports:
                            fail(f"{level} {mode} {corner}: no hold slack read for {bus}")
                            continue
                        direction, slack = ports[bus]
                        entry = budgets.setdefault((level, bus), [direction, clock, delay, {}])
                        entry[3][corner] = slack

        for clock in sorted(clocks):
            row = [level, f"``{clock}``"]
            for corner in CORNERS:
                key = f"clock_arrival_{clock}_func_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)):
                    fail(f"{level}: sign-off gives no {key}")
                    row.append("missing")
                else:
                    row.append(f"{value * 1000:.1f}")
            insertion.append(row)

    budget_rows = {}
    for (level, bus), (direction, clock, delay, slacks) in sorted(budgets.items()):
        clock = ", ".join(f"``{name}``" for name in sorted(clock))
        budget_rows.setdefault(level, []).append([f"``{bus}``", direction, clock, f"{delay:.0f}"]
                                                 + [ps(slacks.get(corner)) for corner in CORNERS])

    text = "\n".join([
        table("Worst slack in ps, read back and at sign-off",
              ["Level", "Mode", "Corner", "Setup, read back", "Setup, sign-off", "Hold, read back",
               "Hold, sign-off", "Reference pins"], comparison),
        table("Mean clock insertion delay in ps",
              ["Level", "Clock"] + list(CORNERS), insertion),
    ] + [
        table(f"Minimum delays and port hold slack of {level} in ps, func",
              ["Port", "Direction", "Clock", "Minimum delay"] + [f"Hold slack, {corner}" for corner in CORNERS], rows)
        for level, rows in budget_rows.items()
    ])
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(text)
    verdict = "FAIL" if failures or not comparison else "PASS"
    print(f"{verdict} compare-handoff: {len(comparison)} mode and corner pairs, {len(failures)} failures, "
          f"tables in {arguments.output}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
