#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<mark>[(){},.;:#=])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name: (direction, msb, lsb)
        self.order = []
        self.instances = []    # (cell, name, {pin: [bit nets]}, start, end)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(), match.end()


def parse(text):
    """Modules of a netlist: ports with widths, instances with bit nets by pin."""
    items = list(tokens(text))
    modules = {}
    position = 0

    def statement_end(index):
        while items[index][1] != ";":
            index += 1
        return index

    def net_list(index):
        """Bit nets of one connection, most significant first, and the index after it."""
        nets = []
        if items[index][1] == "{":
            index += 1
            while items[index][1] != "}":
                if items[index][1] == ",":
                    index += 1
                    continue
                net, index = single(index)
                nets.append(net)
            return nets, index + 1
        if items[index][1] == ")":
            return nets, index
        net, index = single(index)
        return [net], index

    def single(index):
        kind, value, _, _ = items[index]
        if kind == "number":
            return "'" + value, index + 1
        if index + 1 < len(items) and items[index + 1][0] == "select":
            return value + items[index + 1][1].replace(" ", ""), index + 2
        return value, index + 1

    while position < len(items):
        if items[position][1] != "module":
            position += 1
            continue
        module = Module(items[position + 1][1])
        modules[module.name] = module
        position = statement_end(position) + 1
        while items[position][1] != "endmodule":
            word = items[position][1]
            start = items[position][2]
            if word in ("input", "output", "inout"):
                end = statement_end(position)
                msb = lsb = None
                names = []
                for kind, value, _, _ in items[position + 1:end]:
                    if kind == "select":
                        bounds = [int(part) for part in value.strip("[]").split(":")]
                        msb, lsb = bounds[0], bounds[-1]
                    elif kind == "name" and value not in ("wire", "logic", "reg"):
                        names.append(value)
                for name in names:
                    module.ports[name] = (word, msb, lsb)
                    module.order.append(name)
                position = end + 1
            elif word in ("wire", "assign", "supply0", "supply1", "tri"):
                if word == "assign":
                    sys.exit(f"scan_chains: {module.name} holds an assign, which this reader does not follow")
                position = statement_end(position) + 1
            else:
                cell = word
                name = items[position + 1][1]
                index = position + 2
                if items[index][1] == "#":
                    sys.exit(f"scan_chains: {name} has parameters, which a flat netlist does not hold")
                pins = {}
                index += 1
                while items[index][1] != ")":
                    if items[index][1] == ",":
                        index += 1
                        continue
                    pin = items[index + 1][1]
                    nets, index = net_list(index + 3)
                    pins[pin] = nets
                    index += 1
                end = statement_end(index)
                module.instances.append((cell, name, pins, start, items[end][3]))
                position = end + 1
        position += 1
    return modules


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def cell_models(files):
    """Output pins of every cell model, and the buffers and inverters among them."""
    outputs = {}
    passes = {}
    for path in files:
        text = open(path).read()
        for header in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            cell, body = header.groups()
            found = re.findall(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)",
                               body)
            outputs[cell] = {name.strip() for group in found for name in group.split(",")}
            single = re.fullmatch(r"\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;\s*output\s+\1\s*;\s*input\s+\2\s*;"
                                  r"\s*assign\s+\1\s*=\s*(~?)\s*\2\s*;\s*", body)
            if single:
                passes[cell] = (single.group(1), single.group(2), single.group(3) == "~")
    return outputs, passes


class Tracer:
    def __init__(self, module, models, blocks):
        outputs, self.passes = models
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.instance = {}
        for cell, name, pins, start, end in module.instances:
            self.instance[name] = (cell, pins, start, end)
            if cell in blocks:
                block = blocks[cell]
                for pin, nets in pins.items():
                    if block["module"].ports[pin][0] == "output":
                        for bit, net in zip(port_bits(block["module"], pin), nets):
                            self.driver[net] = (name, bit)
                continue
            if cell not in outputs:
                sys.exit(f"scan_chains: no model gives the pins of {cell}")
            for pin, nets in pins.items():
                if pin in outputs[cell] and nets:
                    self.driver[nets[0]] = (name, pin)

    def chain(self, index):
        """Flops from scan input to scan output, and whether the output is inverted."""
        start = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        flops = []
        inverted = False
        seen = set()
        while net != start:
            if net in seen or net not in self.driver:
                where = "loops back" if net in seen else "has no driver"
                sys.exit(f"scan_chains: chain {index} of {self.module.name} {where} at net {net}")
            seen.add(net)
            name, pin = self.driver[net]
            cell, pins, _, _ = self.instance[name]
            if cell in self.blocks:
                bit = int(re.search(r"\[(\d+)\]$", pin).group(1))
                inner = self.blocks[cell]["chains"][bit]
                flops[:0] = [f"{name}/{flop}" for flop in inner["flops"]]
                inverted ^= inner["inverted"]
                block_port = self.blocks[cell]["module"]
                position = port_bits(block_port, "scan_in").index(f"scan_in[{bit}]")
                net = pins["scan_in"][position]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.insert(0, name)
                inverted = not inverted
                net = pins["SI"][0]
            elif cell in self.passes and pin == self.passes[cell][0]:
                inverted ^= self.passes[cell][2]
                net = pins[self.passes[cell][1]][0]
            else:
                sys.exit(f"scan_chains: chain {index} of {self.module.name} passes through {cell} {name}")
            if net.startswith("scan_in[") and net != start:
                sys.exit(f"scan_chains: chain {index} of {self.module.name} starts at {net}")
        return {"flops": flops, "inverted": inverted}


def flow_report(path):
    """Chains of the flow's stitching report: the flop names in order."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        elif words and current is not None:
            chains[current].append(words[0].replace("\\", ""))
    return chains


def trace(netlist, top, models, report, blocks_given):
    modules = parse(open(netlist).read())
    known_cells = cell_models(models)
    blocks = {}
    for block_top, block_netlist, block_report in blocks_given:
        block_module = parse(open(block_netlist).read())[block_top]
        tracer = Tracer(block_module, known_cells, {})
        count = len(port_bits(block_module, "scan_in"))
        block_chains = [tracer.chain(index) for index in range(count)]
        compare(block_chains, flow_report(block_report), block_top)
        blocks[block_top] = {"module": block_module, "chains": block_chains}
    module = modules[top]
    tracer = Tracer(module, known_cells, blocks)
    count = len(port_bits(module, "scan_in"))
    chains = [tracer.chain(index) for index in range(count)]
    compare(chains, flow_report(report), top)
    return module, tracer, chains


def compare(chains, reported, level):
    """Hold each traced chain to the flow's report, where the report has it."""
    for index, chain in enumerate(chains):
        own = [flop for flop in chain["flops"] if "/" not in flop]
        if index not in reported:
            if own:
                sys.exit(f"scan_chains: {level} chain {index} holds flops that the flow's report lacks")
            continue
        if own != reported[index]:
            sys.exit(f"scan_chains: {level} chain {index} has {len(own)} flops in the netlist and "
                     f"{len(reported[index])} in the flow's report, or another order")


def write_chains(chains, path):
    with open(path, "w") as table:
        for index, chain in enumerate(chains):
            table.write(f"{index} {len(chain['flops'])} {int(chain['inverted'])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--report", required=True, help="the flow's chain report of this level")
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "REPORT"), help="a hardened block and its chains")
    parser.add_argument("--chains", help="write each chain's length and inversion here")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="write a copy of the netlist in which this chain skips one flop")
    parser.add_argument("--copy", help="where the broken copy goes")
    arguments = parser.parse_args()

    module, tracer, chains = trace(arguments.netlist, arguments.top, arguments.models,
                                   arguments.report, arguments.block)
    for index, chain in enumerate(chains):
        print(f"scan_chains: {arguments.top} chain {index}: {len(chain['flops'])} flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")
    if arguments.chains:
        write_chains(chains, arguments.chains)
        print(f"scan_chains: wrote {arguments.chains}")

    # reconnect one flop's scan input to the scan input of the flop before it
    if arguments.break_chain is not None:
        flops = [flop for flop in chains[arguments.break_chain]["flops"] if "/" not in flop]
        if len(flops) < 3:
            sys.exit(f"scan_chains: chain {arguments.break_chain} is too short to break inside the level")
        middle = len(flops) // 2
        victim, before = flops[middle], flops[middle - 1]
        text = open(arguments.netlist).read()
        connection = re.compile(r"\.SI\s*\(\s*(.*?)\s*\)", re.S)
        _, _, start, end = tracer.instance[before]
        bypass = connection.search(text[start:end]).group(1)
        _, _, start, end = tracer.instance[victim]
        statement, count = connection.subn(lambda match: f".SI({bypass} )", text[start:end])
        if count != 1:
            sys.exit(f"scan_chains: could not rewire the scan input of {victim}")
        open(arguments.copy, "w").write(text[:start] + statement + text[end:])
        print(f"scan_chains: wrote {arguments.copy}, in which {victim} takes its scan input from "
              f"{bypass}, so chain {arguments.break_chain} skips {before}")


main()
