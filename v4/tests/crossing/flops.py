"""Flop table of the port modules for the crossing bench, from Yosys JSON."""

import argparse
import json
import sys


def flop_variables(netlist, module):
    design = json.load(open(netlist))["modules"][module]
    names = {}
    for name, net in design["netnames"].items():
        if net["hide_name"]:
            continue
        if net.get("offset", 0) != 0 or net.get("upto", 0):
            sys.exit(f"{netlist}: {name} is not declared [n:0]")
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index, len(net["bits"])))

    variables = {}
    for cell_name, cell in design["cells"].items():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                sys.exit(f"{netlist}: a bit of {cell_name} has no name")
            # the deepest name is the variable of the block that assigns the flop
            name, index, width = max(names[bit], key=lambda entry: entry[0].count("."))
            variables.setdefault(name, [width, set()])[1].add(index)

    for name, (width, bits) in variables.items():
        if len(bits) != width:
            sys.exit(f"{netlist}: {name} has {len(bits)} flop bits of {width}, and a part cannot be forced")
    return {name: width for name, (width, bits) in sorted(variables.items())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=3, action="append", metavar=("JSON", "MODULE", "INSTANCE"), required=True)
    parser.add_argument("--old", default="copy_old")
    parser.add_argument("--new", default="copy_new")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    table = []
    for netlist, module, instance in arguments.netlist:
        variables = flop_variables(netlist, module)
        if not variables:
            sys.exit(f"{netlist}: no flops in {module}")
        print(f"{module}: {len(variables)} variables, {sum(variables.values())} flop bits")
        table += [(f"{instance}.{name}", width) for name, width in variables.items()]

    first = []
    position = 0
    for name, width in table:
        first.append(position)
        position += width

    lines = [
        f"localparam int FLOP_BITS = {position};",
        f"localparam int FLOP_VARIABLES = {len(table)};",
        "localparam int FLOP_FIRST [FLOP_VARIABLES] = '{" + ", ".join(map(str, first)) + "};",
        "localparam int FLOP_WIDTH [FLOP_VARIABLES] = '{" + ", ".join(str(width) for name, width in table) + "};",
        "string flop_name [FLOP_VARIABLES] = '{" + ", ".join(f'"{name}"' for name, width in table) + "};",
        "logic [FLOP_BITS-1:0] flop_load;",
        "",
        "task automatic sample_flops(output logic [FLOP_BITS-1:0] old_bits, output logic [FLOP_BITS-1:0] new_bits);",
    ]
    for (name, width), start in zip(table, first):
        lines.append(f"  old_bits[{start} +: {width}] = {arguments.old}.{name};")
        lines.append(f"  new_bits[{start} +: {width}] = {arguments.new}.{name};")
    lines += ["endtask", "", "task load_flops();"]
    for (name, width), start in zip(table, first):
        lines.append(f"  force {arguments.new}.{name} = flop_load[{start} +: {width}];")
    for name, width in table:
        lines.append(f"  release {arguments.new}.{name};")
    lines.append("endtask")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
