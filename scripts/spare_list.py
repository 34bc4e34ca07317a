#!/usr/bin/env python3
"""Spare cells of a routed layout, for later metal-only changes: place, tie cell, and for flops the clock
leaf and chain position."""
import argparse
import re
import sys
from pathlib import Path


def read_def(path):
    """Components and the pins of every net, from a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    for line in Path(path).open():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += words
        if words[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                              match.group(5))
        else:
            match = re.match(r"- (\S+)", text)
            if not match:
                raise SystemExit(f"SPARE LIST FAIL: unreadable net statement: {text[:80]}")
            head = text.split(" + ", 1)[0]
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not components or not nets:
        raise SystemExit(f"SPARE LIST FAIL: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="scan chain record of the layout")
    parser.add_argument("--pattern", default="spare_", help="prefix of spare instance names")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    net_of = {}
    nets_of_inst = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            nets_of_inst.setdefault(inst, []).append(net)
    tie_of_net = {}
    for (inst, pin), net in net_of.items():
        if inst.startswith(args.pattern) and components.get(inst, ("",))[0].startswith("TIE"):
            tie_of_net[net] = inst

    chain_position = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) < 5 or fields[0] != "chain":
            raise SystemExit(f"SPARE LIST FAIL: unreadable chain record line: {line[:80]}")
        members = fields[4:]
        for index, name in enumerate(members):
            chain_position[name.replace("\\", "")] = (int(fields[1]), index + 1, len(members))

    rows = []
    counts = {}
    for name in sorted(components):
        if not name.startswith(args.pattern):
            continue
        master, x, y, orientation = components[name]
        if master.startswith("TIE"):
            continue
        # A spare that a change has taken has no tied input left, and is listed as used.
        inputs = [net for net in nets_of_inst.get(name, []) if net in tie_of_net]
        tie = tie_of_net[inputs[0]] if inputs else "used"
        leaf = chain = "-"
        if master.startswith("SDF"):
            leaf = net_of.get((name, "CLK"), "-")
            if name not in chain_position:
                raise SystemExit(f"SPARE LIST FAIL: spare flop {name} is in no scan chain")
            number, position, length = chain_position[name]
            chain = f"{number}:{position}/{length}"
        rows.append(f"{name} {master} {x / args.dbu:.3f} {y / args.dbu:.3f} {orientation} {tie} {leaf} {chain}")
        counts[master, tie == "used"] = counts.get((master, tie == "used"), 0) + 1
    if not rows:
        raise SystemExit(f"SPARE LIST FAIL: no instance named {args.pattern}* in {args.def_file}")

    with open(args.out, "w") as out:
        out.write("# instance cell x_um y_um orientation tie_cell clock_leaf chain:position/length\n")
        out.write("\n".join(rows) + "\n")
    for master, used in sorted(counts):
        print(f"{counts[master, used]:5d} {master}" + (" used" if used else ""))
    print(f"SPARE LIST PASS: {len(rows)} spares in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
