#!/usr/bin/env python3
"""Copy of a netlist with one gate near a register given another function, to test the equivalence proof."""
import re
import sys
from collections import deque

# Partners have the same pins and a different function.
PARTNERS = {
    "AND": "OR", "OR": "AND",
    "NAND": "NOR", "NOR": "NAND",
    "AO": "OA", "OA": "AO",
    "AOI": "OAI", "OAI": "AOI",
    "XOR": "XNOR", "XNOR": "XOR",
}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN"}
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CELL_NAME = re.compile(r"^([A-Z]+)(\d*)(x\w+)_(ASAP7_75t_\w+)$")


def cell_partner(cell, library):
    match = CELL_NAME.match(cell)
    if not match or match.group(1) not in PARTNERS:
        return None
    family, inputs, _, flavor = match.groups()
    other = f"{PARTNERS[family]}{inputs}"
    choices = sorted(name for name in library if name.startswith(other + "x") and name.endswith(flavor))
    return choices[0] if choices else None


def main():
    netlist_path, register, output = sys.argv[1:4]
    netlist = open(netlist_path).read()

    # Instances and the driver of each net
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(netlist):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.span(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name
    library = {cell for cell, _, _ in instances.values()}

    # Register by its RTL name, with any mapping suffix
    found = [name for name in instances if name.lstrip("\\").split("$")[0] == register]
    if len(found) != 1:
        sys.exit(f"expected one register {register}, found {len(found)}")
    cell, pins, _ = instances[found[0]]
    if "D" not in pins:
        sys.exit(f"{found[0]} ({cell}) has no D pin")

    # Nearest gate with a partner in the D cone, breadth first and stopping at registers and macros
    queue = deque([pins["D"].strip()])
    seen = set()
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins, span = instances[name]
        partner = cell_partner(cell, library)
        if partner:
            break
        if "D" in pins or cell.startswith("fakeram"):
            continue
        queue.extend(net.strip() for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    else:
        sys.exit(f"no gate with a partner cell in the D cone of {register}")

    start, end = span
    open(output, "w").write(netlist[:start] + partner + netlist[end:])
    print(f"{name}: {cell} -> {partner}, {len(seen)} gates from the D input of {register}")


if __name__ == "__main__":
    main()
