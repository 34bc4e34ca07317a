#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off timing run, by path class."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

RECURRENCES = re.compile(r"\.u_lane\.(u_insert|u_window|u_sort\.u_merge)\.")
ARITHMETIC = re.compile(r"u_front_end\.(u_builder|u_xform|u_expander)|u_swath_ctrl\.(scanline_cycles|stat_)")
SRAM_DATA = re.compile(r"table_[ab]_captured|\.read_[ab]\$|u_macro/")
UNIT = re.compile(r"^(u_back_end\.g_lane\[\d+\]|u_back_end\.u_\w+|u_front_end|u_\w+)")

CLASSES = [
    ("port", "port paths"),
    ("recurrence", "ordering recurrences"),
    ("sram", "SRAM reads and their captured data"),
    ("across", "wires across the lane array"),
    ("arithmetic", "adder and multiplier chains"),
    ("other", "other"),
]


def is_port(name):
    return "/" not in name


def unit(name):
    found = UNIT.match(name)
    return found.group(1) if found else name


def classify(start, end):
    if is_port(start) or is_port(end):
        return "port"
    if RECURRENCES.search(start) or RECURRENCES.search(end):
        return "recurrence"
    if SRAM_DATA.search(start) or "u_macro/" in end:
        return "sram"
    if unit(start) != unit(end):
        return "across"
    if ARITHMETIC.search(start) or ARITHMETIC.search(end):
        return "arithmetic"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", nargs="+", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--worst", type=int, default=2, help="worst endpoints shown for each class")
    args = parser.parse_args()

    for path in map(Path, args.tsv):
        if not path.is_file():
            sys.exit(f"PATHS FAIL: {path} is missing")
        rows = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) < 7:
                sys.exit(f"PATHS FAIL: {path}:{number} has {len(fields)} fields: {line}")
            rows.append((float(fields[4]), fields[6], fields[5]))
        if not rows:
            sys.exit(f"PATHS FAIL: {path} holds no setup slack rows")

        failing = defaultdict(list)
        for slack, start, end in rows:
            if slack < 0:
                failing[classify(start, end)].append((slack, start, end))
        total = sum(len(paths) for paths in failing.values())
        print(f"{path}: {total} of {len(rows)} endpoints fail, worst {min(rows)[0] * 1000:.1f} ps, "
              f"TNS {sum(slack for slack, _, _ in rows if slack < 0):.3f} ns")
        for key, label in CLASSES:
            paths = sorted(failing.get(key, []))
            if not paths:
                continue
            print(f"  {label}: {len(paths)} endpoints, worst {paths[0][0] * 1000:.1f} ps, "
                  f"TNS {sum(slack for slack, _, _ in paths):.3f} ns")
            for slack, start, end in paths[:args.worst]:
                print(f"    {slack * 1000:7.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
