"""Put the changed nets' wiring from the scratch route into the patched DEF.

Every other line of the patched DEF is kept as it is. The connections of each
changed net must be the same in both files, and the scratch route may use no
via that the patched DEF lacks.
"""
import argparse
import re
import sys


def section(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = text.index("\nEND %s" % name, start.end())
    return start.end(), end


def entries(body):
    """Net name to its whole entry, in the order of the section."""
    found = {}
    for chunk in re.split(r"\n(?=    - )", "\n" + body)[1:]:
        name = chunk.split()[1].replace("\\", "")
        found[name] = chunk
    return found


def connections(entry):
    head = entry.split("\n      +")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    scratch = open(args.scratch).read()
    changed = open(args.nets).read().split()

    vias_patched = patched[slice(*section(patched, "VIAS"))] if re.search(r"^VIAS ", patched, re.M) else ""
    vias_scratch = scratch[slice(*section(scratch, "VIAS"))] if re.search(r"^VIAS ", scratch, re.M) else ""
    if vias_scratch != vias_patched:
        sys.exit("splice: the scratch route defines vias that the patched DEF lacks")

    start, end = section(patched, "NETS")
    nets = entries(patched[start:end])
    routed = entries(scratch[slice(*section(scratch, "NETS"))])
    failures = 0
    for name in changed:
        if name not in nets or name not in routed:
            print("splice: net %s is missing from the %s DEF" % (name, "patched" if name not in nets else "scratch"))
            failures += 1
            continue
        if connections(nets[name]) != connections(routed[name]):
            print("splice: net %s connects other pins in the scratch route" % name)
            failures += 1
            continue
        if "+ ROUTED" not in routed[name]:
            print("splice: net %s has no wiring in the scratch route" % name)
            failures += 1
            continue
        nets[name] = routed[name]
    if failures:
        sys.exit("splice: %d nets failed" % failures)

    body = "".join("\n" + entry for entry in nets.values())[1:]
    with open(args.out, "w") as handle:
        handle.write(patched[:start] + body + patched[end:])
    print("splice: %d nets spliced into %s" % (len(changed), args.out))


if __name__ == "__main__":
    main()
