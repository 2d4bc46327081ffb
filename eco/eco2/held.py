"""Compare the ECO's final DEF with its start: only the plan's nets may differ.

Every section but NETS must be equal line for line (cells, places, pins, supply
wiring, fill). In NETS, each net that the change plan does not name must keep
its entry exactly, wires included; each net that it names must connect the
pins that the plan gives.
"""
import argparse
import re
import sys


def sections(text):
    """Section name to its body, and the header before the first section."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|REGIONS|GROUPS|BLOCKAGES|NONDEFAULTRULES) \d+ ;\n(.*?)^END \1",
                             text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    header = text[:text.index("\nCOMPONENTS")]
    found["HEADER"] = "\n".join(line for line in header.split("\n") if not line.startswith(("#", "VERSION")))
    return found


def group_members(body):
    found = {}
    for chunk in re.split(r"\n(?=    - )", "\n" + body)[1:]:
        words = chunk.replace("\\", "").split()
        found[words[1]] = sorted(words[2:])
    return found


def net_entries(body):
    found = {}
    for chunk in re.split(r"\n(?=    - )", "\n" + body)[1:]:
        found[chunk.split()[1].replace("\\", "")] = chunk.strip()
    return found


def connections(entry):
    head = entry.split("\n      +")[0]
    return sorted((cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = {}
    for line in open(args.changes):
        if line.startswith("#") or line.startswith("cell\t") or not line.strip():
            continue
        cell, pin, start, change = line.rstrip("\n").split("\t")[:4]
        plan[(cell, pin)] = (start, change)
    plan_nets = {net for start, change in plan.values() for net in (start, change) if net != "-"}

    start = sections(open(args.start).read())
    final = sections(open(args.final).read())
    lines = []
    failures = 0
    for name in sorted(set(start) | set(final)):
        if name == "NETS":
            continue
        if name == "GROUPS":
            # the database keeps a group's members in an order of its own
            same = group_members(start.get(name, "")) == group_members(final.get(name, ""))
        else:
            same = start.get(name) == final.get(name)
        lines.append("%s  section %s" % ("PASS" if same else "FAIL", name))
        failures += not same

    before = net_entries(start["NETS"])
    after = net_entries(final["NETS"])
    moved = sorted(name for name in set(before) & set(after) if before[name] != after[name] and name not in plan_nets)
    new = sorted(set(after) - set(before))
    lost = sorted(set(before) - set(after))
    unplanned = [name for name in new if name not in plan_nets]
    lines.append("%s  held nets: %d of %d keep their entries, wires included; changed outside the plan: %s"
                 % ("FAIL" if moved else "PASS", len(set(before) & set(after)) - len(moved) - len(plan_nets & set(after)),
                    len(before), " ".join(moved[:10]) or "none"))
    lines.append("%s  nets added: %s; removed: %s" % ("FAIL" if unplanned or lost else "PASS", " ".join(new) or "none",
                                                       " ".join(lost) or "none"))
    failures += bool(moved) + bool(unplanned or lost)

    pins_after = {}
    for name, entry in after.items():
        for cell_pin in connections(entry):
            pins_after[cell_pin] = name
    wrong = []
    for (cell, pin), (start_net, change) in sorted(plan.items()):
        if pins_after.get((cell, pin), "-") != change:
            wrong.append("%s/%s on %s" % (cell, pin, pins_after.get((cell, pin), "-")))
    lines.append("%s  plan: %d pins on their planned nets%s" % ("FAIL" if wrong else "PASS", len(plan) - len(wrong),
                                                                "; " + ", ".join(wrong[:10]) if wrong else ""))
    failures += bool(wrong)
    rerouted = sorted(name for name in plan_nets & set(after) if before.get(name) != after[name])
    lines.append("note: %d planned nets differ from the start: %s" % (len(rerouted), " ".join(rerouted)))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
