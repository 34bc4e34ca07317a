#!/usr/bin/env python3
"""Copy of the final netlist with one scan chain broken, to test the scan check."""
import re
import sys

# reorder: registers 700 and 701 of chain 5 change places, so the chain keeps its length.
# cut: the scan input of register 300 of chain 9 is tied low.
REORDER_CHAIN, REORDER_POSITION = 5, 700
CUT_CHAIN, CUT_POSITION = 9, 300


def chain_registers(record, chain):
    for line in open(record):
        fields = line.split(" ", 4)
        if fields[:2] == ["chain", str(chain)]:
            return [re.sub(r"\\(.)", r"\1", name) for name in re.findall(r"\{([^}]*)\}", fields[4])]
    sys.exit(f"chain {chain} is not in {record}")


def instance_span(netlist, name):
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(.*?\);", netlist, re.M | re.S)
    if not match:
        sys.exit(f"register {name} is not in the netlist")
    return match.span()


def scan_input(netlist, name):
    start, end = instance_span(netlist, name)
    return re.search(r"\.SI\(([^()]*)\)", netlist[start:end]).group(1)


def connect_scan_input(netlist, name, net):
    start, end = instance_span(netlist, name)
    block = re.sub(r"\.SI\([^()]*\)", f".SI({net})", netlist[start:end])
    return netlist[:start] + block + netlist[end:]


def main():
    mode, netlist_path, record, output = sys.argv[1:5]
    netlist = open(netlist_path).read()

    if mode == "reorder":
        registers = chain_registers(record, REORDER_CHAIN)
        first, second, after = registers[REORDER_POSITION:REORDER_POSITION + 3]
        into_first, into_second, into_after = (scan_input(netlist, name) for name in (first, second, after))
        # The nets are rotated so that the chain runs ... second, first, after ...
        netlist = connect_scan_input(netlist, second, into_first)
        netlist = connect_scan_input(netlist, first, into_after)
        netlist = connect_scan_input(netlist, after, into_second)
        print(f"chain {REORDER_CHAIN}: {second} now comes before {first}")
    elif mode == "cut":
        name = chain_registers(record, CUT_CHAIN)[CUT_POSITION]
        netlist = connect_scan_input(netlist, name, "1'b0")
        print(f"chain {CUT_CHAIN}: scan input of {name} tied low")
    else:
        sys.exit(f"unknown mode {mode}")

    open(output, "w").write(netlist)


if __name__ == "__main__":
    main()
