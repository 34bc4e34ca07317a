#!/usr/bin/env python3
"""Copy of the metal-only ECO's netlist with the spare that took one patch cell given another cell type."""
import re
import sys


def main():
    netlist_path, spares_used, patch_cell, new_type, output = sys.argv[1:6]
    spare = old_type = None
    for line in open(spares_used):
        fields = line.split()
        if len(fields) >= 3 and re.fullmatch(patch_cell, fields[0]):
            spare, old_type = fields[1], fields[2]
            break
    if spare is None:
        raise SystemExit(f"no spare took a patch cell like {patch_cell}")
    netlist = open(netlist_path).read()
    pattern = rf"^ {old_type}_(ASAP7_75t_\w+) {re.escape(spare)} "
    changed, count = re.subn(pattern, lambda match: f" {new_type}_{match.group(1)} {spare} ", netlist, flags=re.M)
    if count != 1:
        raise SystemExit(f"found {count} instances of {spare} in {netlist_path}")
    open(output, "w").write(changed)
    print(f"{spare} ({fields[0]}): {old_type} made {new_type}")


if __name__ == "__main__":
    main()
