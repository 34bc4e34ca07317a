#!/usr/bin/env python3
"""Copy of the metal-only ECO's netlist with the first tie term's NOR2 spare made a NAND2, to test the proof."""
import re
import sys


def main():
    netlist_path, spares_used, output = sys.argv[1:4]
    spare = None
    for line in open(spares_used):
        fields = line.split()
        if len(fields) >= 3 and fields[0].startswith("eco_b_leaving") and fields[2] == "NOR2x1":
            spare = fields[1]
            break
    if spare is None:
        raise SystemExit("no NOR2 spare took a tie term")
    netlist = open(netlist_path).read()
    changed, count = re.subn(rf"^ NOR2x1_ASAP7_75t_L {re.escape(spare)} ", f" NAND2x1_ASAP7_75t_L {spare} ",
                             netlist, flags=re.M)
    if count != 1:
        raise SystemExit(f"found {count} instances of {spare} in {netlist_path}")
    open(output, "w").write(changed)
    print(f"{spare}: NOR2x1 made NAND2x1")


if __name__ == "__main__":
    main()
