#!/usr/bin/env python3
"""Disturbance of an ECO layout against its base: standard cells added, removed, moved or resized, and the
clock tree, macros, pins and outline, which must not change."""
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|DECAP|FILLER)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CLOCK_SINK_PINS = {"CLK", "clk"}


def read_def(path):
    """Components, macros, clock-tree cells, clock sinks, pins and die area of a DEF."""
    layout = {"cells": {}, "clock_cells": set(), "clock_sinks": set(), "pins": {}, "die": None}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                layout["die"] = line.strip()
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = word
                statement = ""
                continue
            if word == "END" and section and line.split()[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    layout["cells"][name] = (master, int(x), int(y), orient)
            elif section in ("PINS", "NETS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "PINS":
                    name = statement.split()[1]
                    layout["pins"][name] = " ".join(statement.split()[2:])
                elif "+ USE CLOCK" in statement:
                    connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        if inst == "PIN":
                            continue
                        if pin in CLOCK_SINK_PINS:
                            layout["clock_sinks"].add((inst, pin))
                        else:
                            layout["clock_cells"].add(inst)
                statement = ""
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=int, default=300, help="standard cells that may change")
    parser.add_argument("--macros", default="fakeram", help="start of every macro master's name")
    args = parser.parse_args()

    base = read_def(args.base)
    eco = read_def(args.eco)
    if not base["cells"] or not eco["cells"]:
        print("DISTURBANCE FAIL: a DEF without components")
        return 1

    def kind(master):
        if master.startswith(args.macros):
            return "macro"
        if PHYSICAL_ONLY.match(master):
            return "physical"
        return "cell"

    counts = {"added": [], "removed": [], "moved": [], "resized": []}
    macros = []
    for name, (master, x, y, orient) in eco["cells"].items():
        if kind(master) == "physical":
            continue
        old = base["cells"].get(name)
        if old is None:
            (macros if kind(master) == "macro" else counts["added"]).append(name)
            continue
        if kind(master) == "macro":
            if old != (master, x, y, orient):
                macros.append(name)
            continue
        if old[0] != master:
            counts["resized"].append(name)
        if old[1:] != (x, y, orient):
            counts["moved"].append(name)
    for name, (master, *_) in base["cells"].items():
        if kind(master) != "physical" and name not in eco["cells"]:
            (macros if kind(master) == "macro" else counts["removed"]).append(name)

    # The clock tree: every cell on a clock net other than its sinks, in either layout
    clock_cells = base["clock_cells"] | eco["clock_cells"]
    clock_changed = sorted(name for name in clock_cells
                           if base["cells"].get(name) != eco["cells"].get(name))
    sinks_added = eco["clock_sinks"] - base["clock_sinks"]
    sinks_removed = base["clock_sinks"] - eco["clock_sinks"]

    total = sum(len(names) for names in counts.values())
    added_by_master = {}
    for name in counts["added"]:
        master = eco["cells"][name][0]
        added_by_master[master] = added_by_master.get(master, 0) + 1

    print(f"{'change':<24}{'cells':>8}")
    for what, names in counts.items():
        print(f"{'standard cells ' + what:<24}{len(names):>8}")
    print(f"{'total':<24}{total:>8}   (limit {args.limit})")
    print(f"{'clock-tree cells changed':<24}{len(clock_changed):>8}")
    print(f"{'clock sinks added':<24}{len(sinks_added):>8}")
    print(f"{'clock sinks removed':<24}{len(sinks_removed):>8}")
    print(f"{'macros changed':<24}{len(macros):>8}")
    by_master = ", ".join(f"{master} {count}" for master, count in sorted(added_by_master.items()))
    print(f"Added by master: {by_master}")
    for what in ("removed", "moved", "resized"):
        if counts[what]:
            print(f"{what.capitalize()}: " + " ".join(counts[what][:20]))

    misses = []
    if total > args.limit:
        misses.append(f"{total} standard cells changed, over the limit of {args.limit}")
    if clock_changed:
        misses.append(f"clock-tree cells changed: {' '.join(clock_changed[:10])}")
    if sinks_removed:
        misses.append(f"clock sinks removed: {' '.join(f'{i}/{p}' for i, p in sorted(sinks_removed)[:10])}")
    if macros:
        misses.append(f"macros changed: {' '.join(macros[:10])}")
    if base["die"] != eco["die"]:
        misses.append(f"die area changed: {base['die']} to {eco['die']}")
    pins_changed = sorted(name for name in base["pins"].keys() | eco["pins"].keys()
                          if base["pins"].get(name) != eco["pins"].get(name))
    if pins_changed:
        misses.append(f"pins changed: {' '.join(pins_changed[:10])}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"DISTURBANCE FAIL: {len(misses)} misses")
        return 1
    print(f"DISTURBANCE PASS: {total} standard cells changed of {args.limit}, clock tree and macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
