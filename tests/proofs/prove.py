#!/usr/bin/env python3
"""Prove a mutant of the RTL equivalent to the RTL under a proof wrapper."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
CELL_MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv"]
STATE_CELLS = {"$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff",
               "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$anyinit"}
VERDICTS = {
    "Networks are equivalent.": "PASS",
    "Networks are not equivalent.": "FAIL",
    "Networks are NOT EQUIVALENT.": "FAIL",
}


def report(name, message):
    print(f"proof {name}: {message}", flush=True)


def run(command, log, cwd, limit=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=limit, check=False)
    return result.returncode


# Mutated copy of the RTL

def mutate(name, patch, folder):
    target = folder / "mutant"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    shutil.copytree(REPOSITORY / "rtl", target / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(target), "-i", str(patch)],
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"proof {name}: the patch does not apply to rtl/: {result.stdout}{result.stderr}")
    changed = subprocess.run(["diff", "-rq", str(REPOSITORY / "rtl"), str(target / "rtl")],
                             capture_output=True, text=True, check=False).stdout.strip()
    if not changed:
        sys.exit(f"proof {name}: the patch changes nothing")
    report(name, f"mutated copy of rtl/ in {target}, {len(changed.splitlines())} file(s) changed")
    return target


# Miter of the two designs

def read_design(unit, root, files, boxes, label):
    sources = " ".join(str(REPOSITORY / model) for model in CELL_MODELS)
    sources += " " + " ".join(str((root if file.startswith("rtl/") else REPOSITORY) / file) for file in files)
    lines = [f"read_verilog -sv -lib {REPOSITORY / box}" for box in boxes]
    lines += [
        f"read_slang --top {unit} --ignore-assertions {sources}",
        f"hierarchy -top {unit}",
        "proc",
        "flatten",
        f"rename {unit} {label}",
    ]
    return lines


def build_miter(name, args, mutant, folder):
    script = read_design(args.unit, REPOSITORY, args.files, args.boxes, "gold")
    script += ["design -stash gold"]
    script += read_design(args.unit, mutant, args.files, args.boxes, "gate")
    script += [
        "design -copy-from gold -as gold gold",
        f"read_verilog -formal -sv {REPOSITORY / args.wrapper}",
        "hierarchy -top miter",
        "proc",
        "flatten",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "formalff -declockgate",
        "dffunmap",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "write_rtlil miter.il",
    ]
    (folder / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", "miter.ys"], folder / "miter.log", folder) != 0:
        sys.exit(f"proof {name}: the miter does not build, see {folder / 'miter.log'}")


# RTLIL rewrites: probes, shared boxes, one power-up state for both designs

class Rtlil:
    def __init__(self, text):
        self.lines = text.split("\n")

    def module(self, module):
        start = self.lines.index(f"module \\{module}")
        end = self.lines.index("end", start)
        return start, end

    def cells(self, start, end):
        index = start
        while index < end:
            found = re.match(r"  cell (\S+) (\S+)$", self.lines[index])
            if found:
                close = self.lines.index("  end", index)
                ports = {}
                parameters = {}
                for number in range(index + 1, close):
                    connect = re.match(r"    connect \\(\S+) (.*)$", self.lines[number])
                    if connect:
                        ports[connect.group(1)] = (number, connect.group(2))
                    parameter = re.match(r"    parameter \\(\S+) (.*)$", self.lines[number])
                    if parameter:
                        parameters[parameter.group(1)] = parameter.group(2)
                yield {"type": found.group(1), "name": found.group(2), "start": index, "end": close,
                       "ports": ports, "parameters": parameters}
                index = close
            index += 1

    def wires(self, start, end):
        found = {}
        attribute = {}
        for index in range(start, end):
            line = self.lines[index]
            pending = re.match(r"  attribute \\(\S+) (.*)$", line)
            if pending:
                attribute[pending.group(1)] = pending.group(2)
                continue
            wire = re.match(r"  wire (?:width (\d+) )?(?:offset \d+ )?(?:(input|output|inout) \d+ )?(?:signed )?(\S+)$", line)
            if wire:
                found[wire.group(3)] = {"width": int(wire.group(1) or 1), "direction": wire.group(2),
                                        "attributes": attribute}
            if not line.startswith("  attribute"):
                attribute = {}
        return found


def check_supports(name, folder, functions):
    """Each function cut's fan-in up to the flip-flops is exactly its support."""
    script = ["read_rtlil miter.il"]
    for number, entry in enumerate(functions):
        net = entry.split("=")[0]
        script.append(f"tee -q -o support{number}.txt select -list w:\\gold.{net} %ci*:-$dff %ci1:+$dff[Q] t:$dff %i")
        script.append(f"tee -q -o inputs{number}.txt select -list w:\\gold.{net} %ci*:-$dff i:* %i")
    (folder / "supports.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", "supports.ys"], folder / "supports.log", folder) != 0:
        sys.exit(f"proof {name}: the supports of the function cuts cannot be listed, see {folder / 'supports.log'}")
    for number, entry in enumerate(functions):
        net, support = entry.split("=")
        found = set()
        for line in (folder / f"support{number}.txt").read_text().split():
            register = re.match(r"miter/\$flatten\\gold\.\$driver\$(\S+)$", line)
            found.add(re.sub(r"(\[\d+\])+$", "", register.group(1)) if register else line)
        inputs = (folder / f"inputs{number}.txt").read_text().split()
        if found != set(support.split(",")) or inputs:
            sys.exit(f"proof {name}: function cut {net} reads {sorted(found)} and inputs {inputs}, not {support}")
    report(name, f"{len(functions)} function cuts, each reading its stated registers alone")


def whole_drivers(design, start, end, net):
    """Lines that drive the whole net: a cell output or a module connection."""
    found = []
    for index in range(start, end):
        line = design.lines[index]
        if re.match(r"    connect \\(Y|Q) " + re.escape(net) + "$", line):
            found.append(index)
        elif re.match(r"  connect " + re.escape(net) + " ", line):
            found.append(index)
    return found


def detach(design, index, net, detached):
    line = design.lines[index]
    if line.startswith("    connect"):
        design.lines[index] = line.replace(net, detached)
    else:
        design.lines[index] = "  connect " + detached + line[len("  connect " + net):]


def rewrite(name, folder, start_values, cuts, check_cuts, result, loose, two_phase, functions):
    design = Rtlil((folder / "miter.il").read_text())
    start, end = design.module("miter")
    wires = design.wires(start, end)
    cells = list(design.cells(start, end))
    added_wires = []
    added_cells = []
    added_attributes = {}
    cut_lines = set()
    connections = []
    removed = set()

    # check that every flip-flop sits on clk's rising edge once the clock
    # gates are enables, or on either edge in the two-phase model
    for cell in cells:
        if cell["type"] in STATE_CELLS and not (two_phase and cell["type"] == "$ff"):
            sys.exit(f"proof {name}: {cell['type']} {cell['name']} is left after the clock-gate rewrite")
        if cell["type"] == "$dff":
            clock = cell["ports"]["CLK"][1]
            rising = cell["parameters"].get("CLK_POLARITY") in ("1", "1'1")
            if clock != "\\clk" or not (rising or two_phase):
                sys.exit(f"proof {name}: {cell['name']} is clocked by {clock}, not by the rising edge of clk")

    # connect each probe wire of the wrapper to the net that it names
    probes = 0
    for wire, facts in wires.items():
        target = facts["attributes"].get("probe")
        if target is None:
            continue
        net = "\\" + target.strip('"')
        if net not in wires:
            sys.exit(f"proof {name}: probe {wire} names {net}, which the flat miter lacks")
        connections.append(f"  connect {wire} {net}")
        probes += 1

    # Blackbox cells of the two designs share one free output, and their
    # inputs must agree in every cycle that the wrapper checks.
    boxes = {}
    for module in re.findall(r"^module \\(\S+)$", "\n".join(design.lines), re.M):
        box_start, box_end = design.module(module)
        header = box_start
        while header > 0 and design.lines[header - 1].startswith("attribute"):
            header -= 1
        if "attribute \\blackbox 1" in design.lines[header:box_start]:
            ports = design.wires(box_start, box_end)
            boxes[module] = {port[1:]: facts for port, facts in ports.items()}
    gold_boxes = {cell["name"]: cell for cell in cells if cell["type"][1:] in boxes and cell["name"].startswith("\\gold.")}
    shared = 0
    for cell in cells:
        if cell["type"][1:] not in boxes or not cell["name"].startswith("\\gate."):
            continue
        twin = gold_boxes.get("\\gold." + cell["name"][len("\\gate."):])
        if twin is None:
            sys.exit(f"proof {name}: box {cell['name']} has no twin in the unmutated design")
        for port, facts in boxes[cell["type"][1:]].items():
            if port not in cell["ports"]:
                continue
            mine = cell["ports"][port][1]
            theirs = twin["ports"][port][1]
            width = facts["width"]
            if facts["direction"] == "output":
                connections.append(f"  connect {mine} {theirs}")
                added_cells.append(f"  cell $anyseq $proof$free${shared}${port}\n    parameter \\WIDTH {width}\n"
                                   f"    connect \\Y {theirs}\n  end")
            elif cell["name"][len("\\gate."):] not in loose:
                same = f"$proof$same${shared}${port}"
                added_wires.append(f"  wire {same}")
                added_cells.append(f"  cell $eq $proof$compare${shared}${port}\n    parameter \\A_SIGNED 0\n"
                                   f"    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
                                   f"    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                                   f"    connect \\A {theirs}\n    connect \\B {mine}\n    connect \\Y {same}\n  end")
                added_cells.append(f"  cell $assert $proof$inputs${shared}${port}\n    connect \\A {same}\n"
                                   f"    connect \\EN \\checking\n  end")
        removed.update((cell["start"], twin["start"]))
        shared += 1

    # A cut net is driven in both designs by one free value. Its twin nets
    # must first be shown equal in a proof of their own, which keeps the
    # wrapper's assumptions and checks nothing else.
    for number, net in enumerate(cuts):
        gold_net = "\\gold." + net
        gate_net = "\\gate." + net
        if gold_net not in wires or gate_net not in wires:
            sys.exit(f"proof {name}: cut {net} is not a net of both designs")
        width = wires[gold_net]["width"]
        if check_cuts:
            same = f"$proof$cut_same${number}"
            added_wires.append(f"  wire {same}")
            added_cells.append(f"  cell $eq $proof$cut_compare${number}\n    parameter \\A_SIGNED 0\n"
                               f"    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
                               f"    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                               f"    connect \\A {gold_net}\n    connect \\B {gate_net}\n    connect \\Y {same}\n  end")
            added_cells.append(f"  cell $assert $proof$cut_assert${number}\n    connect \\A {same}\n"
                               f"    connect \\EN 1'1\n  end")
            continue
        free = f"$proof$cut${number}"
        added_wires.append(f"  wire width {width} {free}")
        if two_phase:
            # a cut net follows rising-edge flip-flops, so it moves only after that edge
            added_wires.append(f"  wire width {width} {free}$next")
            added_cells.append(f"  cell $anyseq $proof$cut_value${number}\n    parameter \\WIDTH {width}\n"
                               f"    connect \\Y {free}$next\n  end")
            added_cells.append(f"  cell $dff $proof$cut_flop${number}\n    parameter \\CLK_POLARITY 1\n"
                               f"    parameter \\WIDTH {width}\n    connect \\CLK \\clk\n"
                               f"    connect \\D {free}$next\n    connect \\Q {free}\n  end")
        else:
            added_cells.append(f"  cell $anyseq $proof$cut_value${number}\n    parameter \\WIDTH {width}\n"
                               f"    connect \\Y {free}\n  end")
        for side_net in (gold_net, gate_net):
            drivers = whole_drivers(design, start, end, side_net)
            if len(drivers) != 1:
                sys.exit(f"proof {name}: cut {side_net} has {len(drivers)} whole drivers, not one")
            detached = f"$proof$cut_driver${number}${len(added_wires)}"
            added_wires.append(f"  wire width {width} {detached}")
            detach(design, drivers[0], side_net, detached)
            cut_lines.add(drivers[0])
            connections.append(f"  connect {side_net} {free}")
    # A function cut stands for combinational logic of known support: both
    # designs take one free value while their supports agree, and the mutant
    # an unrelated one otherwise. The logic itself, a multiplier here, drops
    # out of the proof.
    for number, entry in enumerate(functions):
        net, support = entry.split("=")
        gold_net = "\\gold." + net
        gate_net = "\\gate." + net
        inputs = support.split(",")
        for wire in [gold_net, gate_net] + ["\\gold." + item for item in inputs] + ["\\gate." + item for item in inputs]:
            if wire not in wires:
                sys.exit(f"proof {name}: function cut {entry} names {wire}, which the flat miter lacks")
        width = wires[gold_net]["width"]
        shared_value = f"$proof$function${number}"
        other_value = f"$proof$function_other${number}"
        alike = f"$proof$function_alike${number}"
        chosen = f"$proof$function_chosen${number}"
        added_wires += [f"  wire width {width} {shared_value}", f"  wire width {width} {other_value}",
                        f"  wire width {len(inputs)} {alike}", f"  wire width {width} {chosen}",
                        f"  wire {alike}$all"]
        for label, wire in (("value", shared_value), ("other", other_value)):
            added_cells.append(f"  cell $anyseq $proof$function_source_{label}${number}\n    parameter \\WIDTH {width}\n"
                               f"    connect \\Y {wire}\n  end")
        for index, item in enumerate(inputs):
            item_width = wires["\\gold." + item]["width"]
            added_cells.append(f"  cell $eq $proof$function_compare${number}${index}\n    parameter \\A_SIGNED 0\n"
                               f"    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH {item_width}\n"
                               f"    parameter \\B_WIDTH {item_width}\n    parameter \\Y_WIDTH 1\n"
                               f"    connect \\A \\gold.{item}\n    connect \\B \\gate.{item}\n"
                               f"    connect \\Y {alike} [{index}]\n  end")
        added_cells.append(f"  cell $reduce_and $proof$function_all${number}\n    parameter \\A_SIGNED 0\n"
                           f"    parameter \\A_WIDTH {len(inputs)}\n    parameter \\Y_WIDTH 1\n"
                           f"    connect \\A {alike}\n    connect \\Y {alike}$all\n  end")
        added_cells.append(f"  cell $mux $proof$function_mux${number}\n    parameter \\WIDTH {width}\n"
                           f"    connect \\A {other_value}\n    connect \\B {shared_value}\n"
                           f"    connect \\S {alike}$all\n    connect \\Y {chosen}\n  end")
        for side_net, source in ((gold_net, shared_value), (gate_net, chosen)):
            drivers = whole_drivers(design, start, end, side_net)
            if len(drivers) != 1:
                sys.exit(f"proof {name}: function cut {side_net} has {len(drivers)} whole drivers, not one")
            detached = f"$proof$function_driver${number}${len(added_wires)}"
            added_wires.append(f"  wire width {width} {detached}")
            detach(design, drivers[0], side_net, detached)
            cut_lines.add(drivers[0])
            connections.append(f"  connect {side_net} {source}")

    if check_cuts:
        for cell in cells:
            if cell["type"] == "$assert" or (cell["type"] == "$check" and cell["parameters"].get("FLAVOR") == '"assert"'):
                removed.add(cell["start"])

    # Both designs start from one power-up state: each flip-flop of the
    # mutant starts as its twin, and the unit's reset flops start in reset.
    flops = [cell for cell in cells if cell["type"] == "$dff"]
    started = 0
    gold_flops = {cell["ports"]["Q"][1]: cell for cell in flops if cell["ports"]["Q"][1].startswith("\\gold.")}
    pairs = 0
    for cell in flops:
        output = cell["ports"]["Q"][1]
        if not output.startswith("\\gate.") or cell["ports"]["Q"][0] in cut_lines:
            continue
        twin = gold_flops.get("\\gold." + output[len("\\gate."):])
        if twin is None or twin["parameters"]["WIDTH"] != cell["parameters"]["WIDTH"]:
            continue
        width = int(twin["parameters"]["WIDTH"])
        start_value = start_values.get(output[len("\\gate."):])
        if start_value is not None:
            for flop in (twin, cell):
                line, signal = flop["ports"]["Q"]
                wire = signal.split(" ")[0]
                if wire in wires:
                    added_attributes.setdefault(wire, f"  attribute \\init {width}'{start_value:0{width}b}")
            started += 1
            continue
        value = f"$proof$start${pairs}"
        added_wires.append(f"  wire width {width} {value}")
        added_cells.append(f"  cell $anyseq $proof$anyseq${pairs}\n    parameter \\WIDTH {width}\n"
                           f"    connect \\Y {value}\n  end")
        for side, flop in (("gold", twin), ("gate", cell)):
            raw = f"$proof${side}${pairs}"
            added_wires.append(f"  attribute \\init {width}'{'0' * width}\n  wire width {width} {raw}")
            line, signal = flop["ports"]["Q"]
            design.lines[line] = f"    connect \\Q {raw}"
            rising = flop["parameters"].get("CLK_POLARITY") in ("1", "1'1")
            window = "$proof$first" if rising else "$proof$before_fall"
            added_cells.append(f"  cell $mux $proof$start_{side}${pairs}\n    parameter \\WIDTH {width}\n"
                               f"    connect \\A {raw}\n    connect \\B {value}\n    connect \\S {window}\n"
                               f"    connect \\Y {signal}\n  end")
        pairs += 1
    added_wires.append("  wire $proof$first")
    added_cells.append("  cell $initstate $proof$initstate\n    connect \\Y $proof$first\n  end")

    # In the two-phase model clk rises at the first step and falls at the
    # second, so falling-edge flip-flops hold their start value one step more.
    added_wires.append("  attribute \\init 1'0\n  wire $proof$second")
    added_wires.append("  wire $proof$before_fall")
    added_cells.append("  cell $ff $proof$second_step\n    parameter \\WIDTH 1\n"
                       "    connect \\D $proof$first\n    connect \\Q $proof$second\n  end")
    added_cells.append("  cell $or $proof$before_fall_or\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                       "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                       "    connect \\A $proof$first\n    connect \\B $proof$second\n"
                       "    connect \\Y $proof$before_fall\n  end")

    body = []
    skip_until = None
    for index in range(start + 1, end):
        if skip_until is not None:
            if index <= skip_until:
                continue
            skip_until = None
        if index in removed:
            skip_until = design.lines.index("  end", index)
            while body and body[-1].startswith("  attribute"):
                body.pop()
            continue
        body.append(design.lines[index])
    missing = set(start_values) - {wire[len("\\gold."):] for wire in added_attributes}
    if missing:
        sys.exit(f"proof {name}: no flip-flop pair for the start values of {', '.join(sorted(missing))}")
    marked = []
    for line in body:
        wire = re.match(r"  wire (?:width \d+ )?(?:offset \d+ )?(\S+)$", line)
        if wire and wire.group(1) in added_attributes:
            marked.append(added_attributes[wire.group(1)])
        marked.append(line)
    lines = design.lines[:start + 1] + added_wires + marked + added_cells + connections + design.lines[end:]
    (folder / result).write_text("\n".join(lines))
    report(name, f"{probes} probes, {shared} box pairs sharing free outputs, {pairs} flip-flop pairs with "
                 f"one power-up state, {started} starting in reset, {len(flops) - 2 * (pairs + started)} of their own")


# AIGER model and the sequential proof

MODEL = """read_rtlil proof.il
hierarchy -top miter
proc
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast
opt_clean
delete */t:$print
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -map model.aim model.aig
"""


INDUCTION = """[options]
mode prove
depth {depth}

[engines]
smtbmc z3

[script]
read_rtlil {stem}.il
prep -top miter

[files]
{stem}.il
"""


def induction(name, folder, limit, stem, depth):
    (folder / f"{stem}.sby").write_text(INDUCTION.format(stem=stem, depth=depth))
    report(name, f"k-induction by SBY and smtbmc z3 to depth {depth}")
    begin = time.time()
    try:
        run(["sby", "-f", f"{stem}.sby"], folder / f"{stem}_sby.log", folder, limit)
    except subprocess.TimeoutExpired:
        return "FAIL", f"no verdict within {limit} s", time.time() - begin
    text = (folder / f"{stem}_sby.log").read_text()
    if "DONE (PASS, rc=0)" in text:
        return "PASS", "k-induction proved every assertion", time.time() - begin
    failed = [line.split("summary:")[-1].strip() for line in text.splitlines() if "failed" in line and "summary" in line]
    if "DONE (FAIL" in text:
        return "FAIL", failed[0] if failed else "counterexample", time.time() - begin
    return "FAIL", "no verdict: " + (text.strip().splitlines()[-1] if text.strip() else "empty log"), time.time() - begin


def prove(name, folder, limit, stem, two_phase):
    model = MODEL.replace("proof.il", f"{stem}.il").replace("model.a", f"{stem}.a")
    if two_phase:
        model = model.replace("async2sync", "clk2fflogic")
    (folder / f"{stem}.ys").write_text(model)
    if run(["yosys", "-q", "-s", f"{stem}.ys"], folder / f"{stem}_model.log", folder) != 0:
        sys.exit(f"proof {name}: no AIGER model, see {folder / f'{stem}_model.log'}")
    command = (f"read_aiger {stem}.aig; print_stats; fold; strash; print_stats; "
               "dprove -V 400 -B 5000000 -R 1000000 -T 1200 -v")
    report(name, f"{'cut nets' if stem == 'cuts' else 'sequential proof'} by ABC: {command.split('; ')[-1]}")
    begin = time.time()
    try:
        run(["yosys-abc", "-c", command], folder / f"{stem}_abc.log", folder, limit)
    except subprocess.TimeoutExpired:
        return "FAIL", f"no verdict within {limit} s", time.time() - begin
    text = (folder / f"{stem}_abc.log").read_text()
    for line, verdict in VERDICTS.items():
        if line in text:
            detail = [entry for entry in text.splitlines() if "was asserted in frame" in entry]
            return verdict, (detail[0].strip() if detail else line), time.time() - begin
    tail = [entry for entry in text.splitlines() if entry.strip()][-1:]
    return "FAIL", f"no verdict: {tail[0] if tail else 'empty log'}", time.time() - begin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--unit", required=True, help="module that both designs are read from")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL files of the unit, in order")
    parser.add_argument("--boxes", nargs="*", default=[], help="Verilog stubs of cells left as boxes")
    parser.add_argument("--start", nargs="*", default=[], help="NET=VALUE: reset flops of the unit and their value in reset")
    parser.add_argument("--cut", nargs="*", default=[], help="nets driven by one free value in both designs")
    parser.add_argument("--loose", nargs="*", default=[], help="boxes whose inputs the wrapper checks itself")
    parser.add_argument("--two-phase", action="store_true",
                        help="model both edges of clk, which the wrapper toggles on every step")
    parser.add_argument("--induction", type=int, default=0,
                        help="prove by k-induction to this depth, for wrappers that state their own lemmas")
    parser.add_argument("--function", nargs="*", default=[],
                        help="NET=SUPPORT,...: combinational nets replaced by a value that follows their support")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=3600, help="seconds for the proof engine")
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    report(args.name, f"unit {args.unit}, wrapper {args.wrapper}, patch {args.patch}")
    mutant = mutate(args.name, REPOSITORY / args.patch, folder)
    build_miter(args.name, args, mutant, folder)
    start_values = {}
    for entry in args.start:
        net, value = entry.split("=")
        start_values[net] = int(value, 0)
    if args.function:
        check_supports(args.name, folder, args.function)
    if args.cut:
        rewrite(args.name, folder, start_values, args.cut, True, "cuts.il", args.loose, args.two_phase, [])
        verdict, detail, seconds = prove(args.name, folder, args.limit, "cuts", args.two_phase)
        report(args.name, f"{verdict} for the equality of {len(args.cut)} cut nets: {detail} ({seconds:.0f} s)")
        if verdict != "PASS":
            (folder / "verdict.txt").write_text(f"FAIL {args.name}: cut nets differ or undecided: {detail}\n")
            print(f"FAIL proof {args.name}: the cut nets are not shown equal", flush=True)
            sys.exit(1)
    rewrite(args.name, folder, start_values, args.cut, False, "proof.il", args.loose, args.two_phase, args.function)
    if args.induction:
        verdict, detail, seconds = induction(args.name, folder, args.limit, "proof", args.induction)
    else:
        verdict, detail, seconds = prove(args.name, folder, args.limit, "proof", args.two_phase)
    (folder / "verdict.txt").write_text(f"{verdict} {args.name}: {detail}\n")
    print(f"{verdict} proof {args.name}: {detail} ({seconds:.0f} s)", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
