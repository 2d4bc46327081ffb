#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)

BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, -1, -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise SyntaxError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"expected '{expected}' at character {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def integer(self):
        return int(self.take()[1])

    def expression(self):
        """Return the bits of an expression, most significant first."""
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return ["<constant>"]
        if value == ")":
            return []
        self.take()
        name = value
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            if self.peek()[1] == ":":
                self.take()
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse(tokenize(self.text))

    def parse(self, tokens):
        parser = Parser(tokens)
        modules = 0
        while parser.peek()[0] is not None:
            if parser.take()[1] != "module":
                continue
            modules += 1
            self.top = parser.take()[1]
            parser.skip_to(";")
            while parser.peek()[1] != "endmodule":
                self.statement(parser)
            parser.take()
        if modules != 1:
            raise SyntaxError(f"expected one flat module, found {modules}")

    def statement(self, parser):
        keyword = parser.peek()[1]
        if keyword in ("input", "output", "inout"):
            parser.take()
            width = None
            if parser.peek()[1] == "[":
                parser.take()
                high = parser.integer()
                parser.take(":")
                low = parser.integer()
                parser.take("]")
                width = (high, low)
            while True:
                name = parser.take()[1]
                if width is None:
                    self.ports[name] = keyword
                else:
                    step = -1 if width[0] >= width[1] else 1
                    for index in range(width[0], width[1] + step, step):
                        self.ports[f"{name}[{index}]"] = keyword
                if parser.take()[1] == ";":
                    return
        if keyword in ("wire", "supply0", "supply1", "tri"):
            parser.skip_to(";")
            return
        if keyword == "assign":
            parser.take()
            target = parser.expression()
            parser.take("=")
            source = parser.expression()
            parser.take(";")
            self.aliases.extend(zip(source, target))
            return

        cell = parser.take()[1]
        if parser.peek()[1] == "#":
            parser.take()
            parser.take("(")
            depth = 1
            while depth:
                symbol = parser.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name_token = parser.take()
        parser.take("(")
        pins = {}
        spans = {}
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.take()[1]
            opening = parser.take("(")
            pins[pin] = parser.expression()
            closing = parser.take(")")
            spans[pin] = (opening[3], closing[2])
            if parser.peek()[1] == ",":
                parser.take()
        parser.take(")")
        parser.take(";")
        self.instances[name_token[1]] = {"cell": cell, "pins": pins, "spans": spans}


def read_directions(paths):
    """Pin directions of every cell model, from its port declarations."""
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions[module.group(1)] = {pin: kind for kind, pin in declaration.findall(module.group(2))}
    return directions


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.problems = []
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.drivers[port].append(("port", port))
            else:
                self.loads[port].append(("port", port))
        for source, target in netlist.aliases:
            self.loads[source].append(("alias", target))
            self.drivers[target].append(("alias", source))
        for name, instance in netlist.instances.items():
            pins = directions.get(instance["cell"])
            if pins is None:
                continue
            for pin, bits in instance["pins"].items():
                kind = pins.get(pin)
                if kind is None:
                    self.problems.append(f"{name}: {instance['cell']} has no pin {pin}")
                    continue
                for bit in bits:
                    if bit == "<constant>":
                        continue
                    if kind == "output":
                        self.drivers[bit].append((name, pin))
                    else:
                        self.loads[bit].append((name, pin))

    def cell(self, name):
        return self.netlist.instances[name]["cell"]

    def net(self, name, pin):
        bits = self.netlist.instances[name]["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def forward(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, inversions))
                elif name == "alias":
                    pending.append((pin, inversions))
                elif pin == "A" and BUFFER.match(self.cell(name)):
                    pending.append((self.net(name, "Y"), inversions))
                elif pin == "A" and INVERTER.match(self.cell(name)):
                    pending.append((self.net(name, "Y"), inversions + 1))
                elif pin == "SI" and SCAN_FLOP.match(self.cell(name)):
                    reached.append((name, pin, inversions))
        return reached

    def backward(self, net, through_gates):
        """The port that drives a net through buffers, inverters and, for clocks, clock gates."""
        inversions = 0
        path = set()
        while net not in path:
            path.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (f"<{len(drivers)} drivers on {net}>", inversions)
            name, pin = drivers[0]
            if name == "port":
                return (pin, inversions)
            if name == "alias":
                net = pin
                continue
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.net(name, "A")
            elif INVERTER.match(cell):
                net = self.net(name, "A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            else:
                return (f"<{cell} {name}>", inversions)
        return (f"<loop at {net}>", inversions)


def trace(graph, chains, max_length):
    flops = {name for name, instance in graph.netlist.instances.items() if SCAN_FLOP.match(instance["cell"])}
    # Spare flops (release 1.3) stay out of the chains, with SE tied low, until a
    # metal-only change wires them in (integration notes, section Spare cells).
    # A used spare, with SE off its tie net, is checked as any other flop.
    spares = {name for name in flops if name.startswith("spare_")
              and re.fullmatch(r"spare_\w+_tie_\d+", graph.net(name, "SE") or "")}
    if spares:
        print(f"scan chains: {len(spares)} spare flops (spare_*) left out of the chain and enable checks")
    flops -= spares
    owner = {}
    results = []
    errors = list(graph.problems)

    for net, drivers in graph.drivers.items():
        if len(drivers) > 1:
            errors.append(f"net {net} has {len(drivers)} drivers")

    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        members = []
        parity = 0
        net = start
        failure = None
        while failure is None:
            reached = graph.forward(net)
            if not reached:
                where = members[-1] if members else start
                failure = f"ends at {where}, which reaches no scan input"
                break
            if len(reached) > 1:
                targets = ", ".join(f"{name}/{pin}" for name, pin, _ in reached[:4])
                failure = f"forks after {members[-1] if members else start} into {targets}"
                break
            name, pin, inversions = reached[0]
            parity ^= inversions & 1
            if name == "port":
                if pin != end:
                    failure = f"reaches {pin}"
                break
            if name in owner:
                failure = f"meets {name}, already in chain {owner[name]}"
                break
            owner[name] = chain
            members.append(name)
            output = "QN" if "QN" in graph.netlist.instances[name]["pins"] else "Q"
            parity ^= 1 if output == "QN" else 0
            net = graph.net(name, output)
            if net is None:
                failure = f"{name} has no {output} connection"
        if failure is None and not members:
            failure = "holds no flop"
        if failure is None and len(members) > max_length:
            failure = f"holds {len(members)} flops, more than {max_length}"

        clocks = sorted({graph.backward(graph.net(name, "CLK"), True)[0] for name in members})
        if failure is None and len(clocks) != 1:
            failure = f"mixes {len(clocks)} clocks, such as {', '.join(clocks[:3])}"
        if failure is not None:
            errors.append(f"chain {chain} {failure}")
        results.append({"chain": chain, "members": members, "parity": parity,
                        "clocks": clocks, "broken": failure is not None})

    unchained = sorted(flops - set(owner))
    if unchained:
        errors.append(f"{len(unchained)} scan flops are in no chain, such as {', '.join(unchained[:3])}")

    for name in sorted(flops):
        source, inversions = graph.backward(graph.net(name, "SE"), False)
        if source != "scan_en" or inversions % 2:
            errors.append(f"{name}/SE is driven by {source}, not scan_en")
            break
    for name, instance in sorted(graph.netlist.instances.items()):
        if not CLOCK_GATE.match(instance["cell"]):
            continue
        source, inversions = graph.backward(graph.net(name, "SE"), False)
        if source != "scan_en" or inversions % 2:
            errors.append(f"clock gate {name}/SE is driven by {source}, not scan_en")
    return results, errors


def compare_description(path, results):
    """Hold the trace to the chain file that the stitching step wrote."""
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = defaultdict(list)
            for line in handle:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                rows[int(fields["chain"])].append((int(fields["position"]), fields["register"], int(fields["inverted"])))
    except (OSError, KeyError, ValueError) as error:
        return [f"chain file {path} can't be read ({error})"]

    errors = []
    for result in results:
        chain = result["chain"]
        described = sorted(rows.pop(chain, []))
        if not described:
            errors.append(f"chain {chain} is missing from {path}")
            continue
        registers = [name for _, name, _ in described[:-1]]
        traced = [name.lstrip("\\") for name in result["members"]]
        if registers != traced:
            position = next((i for i, pair in enumerate(zip(registers, traced)) if pair[0] != pair[1]),
                            min(len(registers), len(traced)))
            errors.append(f"chain {chain} leaves {path} at position {position} "
                          f"({len(traced)} flops traced, {len(registers)} listed)")
        elif described[-1][2] != result["parity"]:
            errors.append(f"chain {chain} has parity {result['parity']}, {path} gives {described[-1][2]}")
    for chain in sorted(rows):
        errors.append(f"{path} lists chain {chain}, which the netlist lacks")
    return errors


def write_stubs(netlist, directions, path):
    """Modules for cells without a model: empty ones for physical cells, and each
    size of clock gate as a wrapper around the one modelled gate."""
    gates = [cell for cell in directions if CLOCK_GATE.match(cell)]
    missing = defaultdict(int)
    for instance in netlist.instances.values():
        if instance["cell"] not in directions:
            missing[instance["cell"]] += len(instance["pins"])
    unmodelled = []
    text = ""
    for cell in sorted(missing):
        if CLOCK_GATE.match(cell) and gates:
            pins = directions[gates[0]]
            ports = ", ".join(f"{kind} logic {pin}" for pin, kind in pins.items())
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            text += f"module {cell} ({ports});\n  {gates[0]} gate ({connections});\nendmodule\n\n"
            directions[cell] = dict(pins)
        elif missing[cell] == 0:
            text += f"module {cell};\nendmodule\n\n"
            directions[cell] = {}
        else:
            unmodelled.append(cell)
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    return unmodelled


def break_chain(netlist, results, chain, path):
    """Write a copy in which one flop of the chain reads its own D on SI, as before stitching."""
    members = results[chain]["members"]
    victim = netlist.instances[members[len(members) // 2]]
    si_start, si_end = victim["spans"]["SI"]
    d_start, d_end = victim["spans"]["D"]
    text = netlist.text[:si_start] + netlist.text[d_start:d_end] + netlist.text[si_end:]
    with open(path, "w") as handle:
        handle.write(text)
    return members[len(members) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--chains", help="chain file of the stitching step, to compare with the trace")
    parser.add_argument("--table", help="chain table for the testbench ($readmemh)")
    parser.add_argument("--report", help="one line a chain")
    parser.add_argument("--stubs", help="modules for physical cells and clock gate sizes")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="write a netlist with one SI of CHAIN moved to its flop's D")
    parser.add_argument("--broken-netlist")
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    netlist = Netlist(arguments.netlist)
    chains = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chains == 0 or chains != sum(1 for port in netlist.ports if port.startswith("scan_out[")):
        print(f"scan chains: {arguments.netlist} has no matching scan_in and scan_out buses")
        return 1
    unmodelled = write_stubs(netlist, directions, arguments.stubs)
    graph = Graph(netlist, directions)
    results, errors = trace(graph, chains, arguments.max_length)
    errors.extend(f"cell {cell} has no model" for cell in unmodelled)

    if arguments.chains:
        errors.extend(compare_description(arguments.chains, results))

    if arguments.break_chain is not None:
        if results[arguments.break_chain]["broken"] or len(results[arguments.break_chain]["members"]) < 3:
            print(f"scan chains: chain {arguments.break_chain} can't be broken for the test")
            return 1
        victim = break_chain(netlist, results, arguments.break_chain, arguments.broken_netlist)
        print(f"scan chains: {arguments.broken_netlist} has {victim}/SI on its own D")
        return 0

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for result in results:
                length = 0 if result["broken"] else len(result["members"])
                handle.write(f"{length:x}\n{result['parity']:x}\n")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("chain\tclock\tflops\tparity\tfirst\tlast\n")
            for result in results:
                members = result["members"] or ["-"]
                clock = ",".join(result["clocks"]) or "-"
                handle.write(f"{result['chain']}\t{clock}\t{len(result['members'])}\t{result['parity']}\t"
                             f"{members[0]}\t{members[-1]}\n")

    lengths = [len(result["members"]) for result in results]
    print(f"scan chains: {chains} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    for error in errors[:40]:
        print(f"scan chains: {error}")
    if len(errors) > 40:
        print(f"scan chains: {len(errors) - 40} more problems")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
