#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "spares"))
import spares  # noqa: E402

SHOWN = 12


def read_changes(path):
    """Rows of the change plan as dicts; '-' becomes None."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[:5] == ["cell", "pin", "start", "change", "part"]:
                continue
            if len(words) != 5:
                raise SystemExit(f"change plan: a row of {len(words)} columns: {line.strip()}")
            cell, pin, start, change, part = words
            rows.append({"cell": cell, "pin": pin, "start": None if start == "-" else start,
                         "change": None if change == "-" else change, "part": part})
    seen = set()
    for row in rows:
        key = (row["cell"], row["pin"])
        if key in seen:
            raise SystemExit(f"change plan: {row['cell']}/{row['pin']} is named twice")
        seen.add(key)
    return rows


def pin_nets(layout):
    """(instance or 'PIN', pin) -> net."""
    connections = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            connections[(inst, pin)] = net
    return connections


def rewire(source, target, moves):
    """Copies a DEF, moving each (cell, pin) of moves from its old net to its new one in the
    NETS section alone; None is no net. A new net is added at the end of the section, unrouted."""
    old_of = {(cell, pin): old for cell, pin, old, new in moves}
    new_of = {(cell, pin): new for cell, pin, old, new in moves}
    adds = {}
    for cell, pin, old, new in moves:
        if new is not None:
            adds.setdefault(new, []).append((cell, pin))
    escaped = {}
    removed = set()
    added = set()

    current = None

    def drop(match):
        key = (spares.unescape(match.group(1)), match.group(2))
        if key in old_of and old_of[key] == current:
            removed.add(key)
            return ""
        return match.group(0)

    with open(source) as handle:
        lines = handle.readlines()
    section = None
    connecting = False
    present = set()
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            section = "comps"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "comps" and line.startswith("    - "):
            word = line.split()[1]
            escaped[spares.unescape(word)] = word
        elif section == "nets":
            if line.startswith("    - "):
                current = spares.unescape(line.split()[1])
                present.add(current)
                connecting = True
            if connecting:
                head, plus, tail = line.partition(" + ")
                ends = head.rstrip().endswith(";")
                head = re.sub(r"\( (\S+) (\S+) \) ?", drop, head)
                if line.startswith("    - ") and current in adds:
                    prefix = "    - " + line.split()[1]
                    extra = "".join(f"( {escaped.get(c, c)} {p} ) " for c, p in adds[current])
                    head = prefix + " " + extra + head[len(prefix):].lstrip(" ")
                    added.update(adds[current])
                lines[number] = head.rstrip(" ") + plus + tail if plus else head
                if plus or ends:
                    connecting = False
    missing_nets = [net for net in adds if net not in present]
    if missing_nets:
        end = max(i for i, line in enumerate(lines) if line.startswith("END NETS"))
        new_lines = []
        for net in missing_nets:
            pins = " ".join(f"( {escaped.get(c, c)} {p} )" for c, p in adds[net])
            new_lines.append(f"    - {net} {pins} + USE SIGNAL ;\n")
            added.update(adds[net])
        lines[end:end] = new_lines
        for i, line in enumerate(lines):
            if line.startswith("NETS "):
                count = int(line.split()[1])
                lines[i] = f"NETS {count + len(missing_nets)} ;\n"
                break
    lost = [key for key in old_of if old_of[key] is not None and key not in removed]
    unplaced = [key for key in new_of if new_of[key] is not None and key not in added]
    with open(target, "w") as handle:
        handle.writelines(lines)
    return lost, unplaced


def spare_plan_check(def_file, lefs, plan):
    """The release 1.3 check, unchanged, with its output relabelled."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = spares.check(argparse.Namespace(def_file=def_file, lef=lefs, plan=plan))
    failures = 0
    for line in output.getvalue().splitlines():
        if line.startswith("spare check: "):
            continue
        failures += line.startswith("FAIL")
        print(line)
    return status, failures


def check(args):
    rows = read_changes(args.changes)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    def shown(items, text):
        for item in items[:SHOWN]:
            fail(text(item))
        if len(items) > SHOWN:
            fail(f"{len(items) - SHOWN} more like the above")

    masters = spares.read_lef(args.lef)
    start = spares.Def(args.start, nets=True)
    layout = spares.Def(args.def_file, nets=True)
    before = pin_nets(start)
    after = pin_nets(layout)
    planned = {(row["cell"], row["pin"]): row for row in rows}

    # the plan against the spare layout
    wrong = [row for row in rows if before.get((row["cell"], row["pin"])) != row["start"]]
    absent = sorted({row["cell"] for row in rows if row["cell"] not in start.comps})
    open_inputs = [row for row in rows if row["change"] is None and row["cell"] in start.comps
                   and masters.get(start.comps[row["cell"]][0], {"pins": {}})["pins"].get(row["pin"]) == "INPUT"]
    shown(wrong, lambda row: f"plan: {row['cell']}/{row['pin']} is on {before.get((row['cell'], row['pin']), '-')} "
                             f"in the spare layout, the change plan starts it on {row['start'] or '-'}")
    shown(absent, lambda cell: f"plan: {cell} is not in the spare layout")
    shown(open_inputs, lambda row: f"plan: {row['cell']}/{row['pin']} is an input that the change plan leaves open")
    if not wrong and not absent and not open_inputs:
        print(f"PASS  plan: {len(rows)} rows on {len({row['cell'] for row in rows})} cells, each starting on its "
              f"net in the spare layout")

    # cells: none added, removed, resized or moved
    added = sorted(set(layout.comps) - set(start.comps))
    removed = sorted(set(start.comps) - set(layout.comps))
    changed = sorted(name for name in set(start.comps) & set(layout.comps)
                     if start.comps[name] != layout.comps[name])
    shown(added, lambda name: f"cells: {name} is not in the spare layout")
    shown(removed, lambda name: f"cells: {name} of the spare layout is missing")
    shown(changed, lambda name: f"cells: {name} is {' '.join(map(str, layout.comps[name]))}, in the spare layout "
                                f"{' '.join(map(str, start.comps[name]))}")
    if not added and not removed and not changed:
        print(f"PASS  cells: {len(layout.comps)} components, each of the spare layout's master, place and orientation")

    # every planned pin on its change net
    astray = [row for row in rows if after.get((row["cell"], row["pin"])) != row["change"]]
    shown(astray, lambda row: f"change: {row['cell']}/{row['pin']} is on "
                              f"{after.get((row['cell'], row['pin']), '-')}, the change plan puts it on "
                              f"{row['change'] or '-'}")
    if not astray:
        print(f"PASS  changes: the change plan's {len(rows)} pins are each on their change net")

    # every other pin on its net of the spare layout
    keys = (set(before) | set(after)) - set(planned)
    moved = sorted(key for key in keys if before.get(key) != after.get(key))
    shown(moved, lambda key: f"connection: {key[0]}/{key[1]} is on {after.get(key, '-')}, the spare layout has "
                             f"{before.get(key, '-')}")
    if not moved:
        print(f"PASS  connections: the other {len(keys)} pin connections are those of the spare layout")

    # nets: only the plan's new ones added, none lost
    new_nets = {row["change"] for row in rows if row["change"] and row["change"] not in start.nets}
    extra_nets = sorted(set(layout.nets) - set(start.nets) - new_nets)
    missing_nets = sorted(new_nets - set(layout.nets))
    targets = {row["change"] for row in rows}
    emptied = {net for net in start.nets if net not in targets
               and all(key in planned for key in start.nets[net])}
    lost_nets = sorted(net for net in set(start.nets) - set(layout.nets) if net not in emptied)
    shown(extra_nets, lambda net: f"nets: {net} is neither in the spare layout nor in the change plan")
    shown(missing_nets, lambda net: f"nets: {net} of the change plan is not in the layout")
    shown(lost_nets, lambda net: f"nets: {net} of the spare layout is missing")
    if not extra_nets and not missing_nets and not lost_nets:
        print(f"PASS  nets: {len(new_nets)} new nets, those of the change plan ({' '.join(sorted(new_nets))})")

    # the spare plan on a copy with the change plan undone
    used = sorted({row["cell"] for row in rows if row["cell"].startswith("spare_")})
    os.makedirs(args.work, exist_ok=True)
    undone = os.path.join(args.work, "undone.def")
    lost, unplaced = rewire(args.def_file, undone, [(row["cell"], row["pin"], row["change"], row["start"])
                                                    for row in rows])
    shown(lost, lambda key: f"undo: {key[0]}/{key[1]} is not on its change net in the layout")
    shown(unplaced, lambda key: f"undo: {key[0]}/{key[1]} could not be put back on its start net")
    print(f"spare plan, on {undone} (the layout with the change plan's {len(rows)} rows undone):")
    status, found = spare_plan_check(undone, args.lef, args.plan)
    if status:
        fail(f"spare plan: {found} {'finding' if found == 1 else 'findings'} with the change plan undone")
    else:
        print(f"PASS  spare plan: every spare held to the spare plan, the {len(used)} used spares with the change "
              f"plan undone")
    parts = {}
    for row in rows:
        if row["cell"].startswith("spare_"):
            parts.setdefault(row["part"], set()).add(row["cell"])
    for part in sorted(parts):
        print(f"used  {part}: {' '.join(sorted(parts[part]))}")

    if failures:
        print(f"eco2 spare check: FAIL, {len(failures)} {'finding' if len(failures) == 1 else 'findings'}")
        return 1
    print(f"eco2 spare check: PASS, {len(used)} spares used as planned, every other spare as in the spare plan")
    return 0


def write_list(args):
    rows = read_changes(args.changes)
    part_of = {}
    for row in rows:
        if row["cell"].startswith("spare_"):
            part_of[row["cell"]] = row["part"]
    temporary = args.out + ".base"
    spares.write_list(argparse.Namespace(def_file=args.def_file, lef=args.lef, plan=args.plan, out=temporary))
    listed = set()
    with open(temporary) as handle, open(args.out, "w") as out:
        out.write("# Spare cells of release 1.4, generated by eco/eco2/spare_check.py list from the ECO 2 layout's "
                  "final DEF.\n")
        out.write("# x and y are the lower left corner in um; pins gives each signal pin=net, '-' for none. A free\n")
        out.write("# spare has its inputs on tie nets, its outputs open and, for a flop's CLK, its core_clk leaf net.\n")
        out.write("# used gives the part of ECO 2 that a spare serves, '-' for a free spare.\n")
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "name":
                out.write("\t".join(words + ["used"]) + "\n")
                continue
            listed.add(words[0])
            out.write("\t".join(words + [part_of.get(words[0], "-")]) + "\n")
    os.remove(temporary)
    unknown = sorted(set(part_of) - listed)
    if unknown:
        os.remove(args.out)
        raise SystemExit(f"list: used spares not in the spare plan: {unknown}")
    print(f"list: {len(listed)} spare and tie cells, {len(part_of)} used, into {args.out}")
    return 0


def apply(args):
    rows = read_changes(args.changes)
    lost, unplaced = rewire(args.def_file, args.out, [(row["cell"], row["pin"], row["start"], row["change"])
                                                      for row in rows])
    for cell, pin in lost:
        print(f"apply: {cell}/{pin} is not on its start net")
    for cell, pin in unplaced:
        print(f"apply: {cell}/{pin} could not be put on its change net")
    if lost or unplaced:
        return 1
    print(f"apply: {len(rows)} rows of the change plan written into {args.out} (connections only)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of release 1.4: the check against the spare and change "
                                                 "plans, and the list.")
    parser.add_argument("command", choices=["check", "list", "apply"])
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO 2 layout's DEF (apply: the spare layout's)")
    parser.add_argument("--changes", required=True, help="the change plan (TSV)")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--plan", help="the spare plan (JSON)")
    parser.add_argument("--start", help="the spare layout's DEF")
    parser.add_argument("--work", help="folder for the copy with the change plan undone")
    parser.add_argument("--out", help="list or DEF to write")
    args = parser.parse_args()
    needed = {"check": ["lef", "plan", "start", "work"], "list": ["lef", "plan", "out"], "apply": ["out"]}
    for name in needed[args.command]:
        if not getattr(args, name):
            parser.error(f"{args.command} needs --{name}")
    return {"check": check, "list": write_list, "apply": apply}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
