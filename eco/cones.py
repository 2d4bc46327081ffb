#!/usr/bin/env python3
"""Difference of two flat netlists of one design, register by register.

Each endpoint (a register's data input, a clock gate's enable, a memory input or
an output port) is simulated over 6,144 random patterns of its cone's boundary
(register outputs, input ports and memory outputs), which are named alike in both
netlists. An endpoint whose patterns differ, or that only the new netlist has,
is changed. The new netlist's cones of the changed endpoints are written as the
ECO plan that the layout script applies. A net of a cone that equals a net of the
routed database on every pattern, and on eight more families of them, and that
depends on the same boundaries, is taken from the database and not copied; the equivalence check of the final netlist
with the new one proves the result.
"""
import argparse
import gzip
import hashlib
import pathlib
import random
import re
import sys

WIDTH = 3 * 2048
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram|DHL|DLL)")


def groups(text, keyword):
    """Name and body of each group KEYWORD (NAME) { ... } at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?(\w+)\"?\s*\)\s*\{" % keyword, text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def liberty_functions(paths):
    """Input pins and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in groups(text, "cell"):
            inputs, outputs = [], {}
            for pin_name, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction and direction.group(1) == "output" and function:
                    outputs[pin_name] = function.group(1)
            if outputs and not SEQUENTIAL.match(name):
                cells[name] = (inputs, outputs)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(text.strip(), function, "eval")


def parse_netlist(path):
    """Ports and instances (master, name, {pin: net}) of a flat netlist."""
    text = pathlib.Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = {}
    for direction, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            else:
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return module, ports, instances


def register_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.module, self.ports, self.instances = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.output_pins(master, pins)
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)
        self.keys = {register_key(name): name for name, (master, _) in self.instances.items()
                     if SEQUENTIAL.match(master)}

    def output_pins(self, master, pins):
        if master in self.cells:
            return [pin for pin in self.cells[master][1] if pin in pins]
        return [pin for pin in pins if pin in ("QN", "Q", "GCLK") or pin.startswith("rd_out")]

    def boundary(self, net):
        """The name of a cone boundary that drives net, or None for a gate."""
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        source = self.driver.get(net)
        if source is None:
            return "undriven:" + net
        name, pin = source
        master = self.instances[name][0]
        if SEQUENTIAL.match(master):
            return "cell:%s/%s" % (register_key(name), pin)
        return None

    def endpoints(self):
        """Endpoint name to the net that it reads."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not SEQUENTIAL.match(master):
                continue
            outputs = set(self.output_pins(master, pins))
            for pin, net in pins.items():
                if pin not in outputs and pin != "CLK" and not pin.startswith("clk"):
                    found["%s/%s" % (register_key(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found["port:" + port] = port
        return found


FAMILY = ""


def pattern_of(name):
    """A third of the patterns uniform, a third with one bit in 16 set, a third with one in 16 clear."""
    source = random.Random(name + FAMILY)
    third = WIDTH // 3
    words = [source.getrandbits(third) for _ in range(9)]
    sparse = words[1] & words[2] & words[3] & words[4]
    dense = words[5] | words[6] | words[7] | words[8]
    return (words[0] | sparse << third | dense << 2 * third) & MASK


def simulate(netlist, net, memo, compiled):
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        boundary = netlist.boundary(current)
        if boundary is not None:
            memo[current] = pattern_of(boundary)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.instances[name]
        inputs = netlist.cells[master][0]
        missing = [pins[p] for p in inputs if p in pins and pins[p] not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {p: memo[pins[p]] for p in inputs if p in pins}
        values["MASK"] = MASK
        memo[current] = eval(compiled[(master, pin)], {}, values) & MASK
        stack.pop()
    return memo[net]


def support(netlist, net, memo):
    """The cone boundaries that net depends on."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        boundary = netlist.boundary(current)
        if boundary is not None:
            memo[current] = frozenset([boundary])
            stack.pop()
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.instances[name]
        inputs = [pins[p] for p in netlist.cells[master][0] if p in pins]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*(memo[n] for n in inputs))
        stack.pop()
    return memo[net]


def cone(netlist, net, stops=()):
    """Gates of the cone behind net, in the order that drives each before its loads, up to the nets in stops."""
    gates, order, stack = set(), [], [(net, False)]
    while stack:
        current, done = stack.pop()
        if netlist.boundary(current) is not None or current in stops:
            continue
        name = netlist.driver[current][0]
        if done:
            if name not in order:
                order.append(name)
            continue
        if name in gates:
            continue
        gates.add(name)
        stack.append((current, True))
        master, pins = netlist.instances[name]
        for pin in netlist.cells[master][0]:
            if pin in pins:
                stack.append((pins[pin], False))
    return order


def tcl(value):
    """A Tcl dict or list literal of value."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl(k), tcl(v)) for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        sys.exit("cones: %r can't be written as a Tcl word" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="netlist of the frozen design")
    parser.add_argument("--reference", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", help="netlist of the routed database, whose nets the copied cones may reuse")
    parser.add_argument("--plan", required=True, help="ECO plan to write, as a Tcl dict")
    parser.add_argument("--report", required=True, help="count to write (text)")
    args = parser.parse_args()

    cells = liberty_functions(args.liberty)
    compiled = {}
    for master, (_, outputs) in cells.items():
        for pin, function in outputs.items():
            compiled[(master, pin)] = python_expression(function)
    release = Netlist(args.release, cells)
    reference = Netlist(args.reference, cells)
    for netlist in (release, reference):
        unknown = sorted({m for m, p in netlist.instances.values() if p and not SEQUENTIAL.match(m) and m not in cells})
        if unknown:
            sys.exit("cones: no function for %s" % ", ".join(unknown))

    old_ends, new_ends = release.endpoints(), reference.endpoints()
    old_memo, new_memo = {}, {}
    changed, new, removed = [], [], sorted(set(old_ends) - set(new_ends))
    for endpoint, net in sorted(new_ends.items()):
        if endpoint not in old_ends:
            new.append(endpoint)
        elif simulate(reference, net, new_memo, compiled) != simulate(release, old_ends[endpoint], old_memo, compiled):
            changed.append(endpoint)

    new_registers = sorted({e.split("/")[0] for e in new if not e.startswith("port:")})
    changed_registers = sorted({e.split("/")[0] for e in changed if not e.startswith("port:")})
    gates = []
    for endpoint in changed + new:
        for gate in cone(reference, new_ends[endpoint]):
            if gate not in gates:
                gates.append(gate)
    count_gates = len(gates)

    # The copy stops at each net of the cones that a net of the routed database
    # equals on every pattern, and takes that net instead. Constants are copied.
    reused = {}
    if args.routed:
        routed = Netlist(args.routed, cells)
        unknown = sorted({m for m, p in routed.instances.values() if p and not SEQUENTIAL.match(m) and m not in cells})
        if unknown:
            sys.exit("cones: no function for %s" % ", ".join(unknown))
        routed_memo, by_pattern = {}, {}
        for net in sorted(routed.driver):
            if routed.boundary(net) is None and net not in routed.ports:
                by_pattern.setdefault(simulate(routed, net, routed_memo, compiled), net)
        for gate in gates:
            master, pins = reference.instances[gate]
            for pin in reference.output_pins(master, pins):
                value = simulate(reference, pins[pin], new_memo, compiled)
                if value not in (0, MASK) and value in by_pattern:
                    reused[pins[pin]] = by_pattern[value]

        # each pair must depend on the same boundaries, and agree on eight more
        # families of patterns
        reference_support, routed_support = {}, {}
        reused = {net: other for net, other in reused.items()
                  if support(reference, net, reference_support) == support(routed, other, routed_support)}
        global FAMILY
        for family in range(1, 9):
            FAMILY = "#%d" % family
            reference_memo, routed_memo = {}, {}
            reused = {net: other for net, other in reused.items()
                      if simulate(reference, net, reference_memo, compiled) == simulate(routed, other, routed_memo, compiled)}
        FAMILY = ""
        gates = []
        for endpoint in changed + new:
            if new_ends[endpoint] in reused:
                continue
            for gate in cone(reference, new_ends[endpoint], reused):
                if gate not in gates:
                    gates.append(gate)

    # the plan names each boundary, so the layout script finds it by register name
    nets = {}
    for gate in gates:
        master, pins = reference.instances[gate]
        for pin, net in pins.items():
            nets.setdefault(net, "net:" + reused[net] if net in reused else reference.boundary(net))
    registers = []
    for key in new_registers:
        name = reference.keys[key]
        master, pins = reference.instances[name]
        registers.append({"name": name, "master": master, "pins": pins,
                          "clock_peers": sorted(register_key(other) for other, (m, p) in reference.instances.items()
                                                if SEQUENTIAL.match(m) and p.get("CLK") == pins["CLK"]
                                                and register_key(other) not in new_registers)})
        for net in pins.values():
            nets.setdefault(net, "net:" + reused[net] if net in reused else reference.boundary(net))
    for change in changed:
        net = new_ends[change]
        if net in reused:
            nets.setdefault(net, "net:" + reused[net])
    plan = {
        "changed": [{"endpoint": e, "net": new_ends[e]} for e in changed],
        "new_registers": registers,
        "gates": [{"name": g, "master": reference.instances[g][0], "pins": reference.instances[g][1]} for g in gates],
        "boundaries": {net: source for net, source in nets.items() if source is not None},
    }
    pathlib.Path(args.plan).write_text("set plan " + tcl(plan) + "\n")

    count = len(new_registers) + len(changed_registers) + count_gates
    lines = [
        "release netlist   %s: %d cells" % (args.release, len(release.instances)),
        "reference netlist %s: %d cells" % (args.reference, len(reference.instances)),
        "endpoints compared %d, %d patterns each" % (len(new_ends), WIDTH),
        "new registers     %d" % len(new_registers),
        "changed registers %d" % len(changed_registers),
        "changed ports     %d" % len([e for e in changed if e.startswith("port:")]),
        "removed endpoints %d" % len(removed),
        "cone gates        %d" % count_gates,
        "count             %d" % count,
        "target            cells_added <= %d, cells_removed <= %d, nets_rerouted <= %d, cells_moved = 0"
        % (2 * count, 2 * count, 2 * count),
        "copied gates      %d, %d cone nets taken from the routed netlist%s"
        % (len(gates), len(reused), "" if args.routed else " (no routed netlist given)"),
        "",
        "new:",
    ] + ["  " + e for e in new_registers] + ["changed:"] + ["  " + e for e in changed] \
      + ["removed:"] + ["  " + e for e in removed]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))


if __name__ == "__main__":
    main()
