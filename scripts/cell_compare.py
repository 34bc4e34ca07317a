#!/usr/bin/env python3
"""Compare flat gate-level netlists cell by cell, per module and per cell type."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
TOP_LABEL = "(top)"


def read_liberty(paths):
    """Pin directions of every cell, and which cells are plain combinational gates."""
    directions = {}
    combinational = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for match, following in zip(cells, cells[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            groups = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body))
            pins = {}
            for group, after in zip(groups, groups[1:] + [None]):
                section = body[group.end():after.start() if after else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section)
                if direction:
                    pins.setdefault(group.group(1), direction.group(1))
            directions[match.group(1)] = pins
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body)
            if not sequential and pins:
                combinational.add(match.group(1))
    return directions, combinational


def net_bits(expression):
    """The nets of one pin connection, a single net or a concatenation."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    bits = []
    for part in re.split(r",(?![^\[]*\])", expression):
        part = part.strip()
        if not part or re.match(r"^\d*'[bdhoBDHO]", part):
            continue
        bits.append(re.sub(r"\s+", "", part.lstrip("\\")))
    return bits


def read_netlist(path, directions):
    """Instances as (type, name, {pin: [nets]}) and the output port nets of the top module."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    output_nets = set()
    unknown = Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("output"):
            declaration = re.match(r"output\s+(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in declaration.group(4).split(","):
                name = re.sub(r"\s+", "", name.lstrip().lstrip("\\"))
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        output_nets.add(f"{name}[{bit}]")
                output_nets.add(name)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "assign", "reg"):
            continue
        cell_type, name = match.group(1), match.group(2).lstrip("\\")
        if cell_type not in directions:
            unknown[cell_type] += 1
        pins = {pin: net_bits(expression) for pin, expression in CONNECTION.findall(statement[match.end():])}
        instances.append((cell_type, name, pins))
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    if text.count("endmodule") != 1:
        sys.exit(f"{path}: expected one flat module, found {text.count('endmodule')}")
    if unknown:
        sys.exit(f"{path}: cell types missing from the Liberty files: {', '.join(sorted(unknown))}")
    return instances, output_nets


def module_of(name):
    name = name.split("$", 1)[0]
    return tuple(name.split(".")[:-1])


def common_prefix(first, second):
    length = 0
    for one, other in zip(first, second):
        if one != other:
            break
        length += 1
    return first[:length]


def attribute(instances, output_nets, directions, combinational):
    """Module of every instance: its own name where it has a hierarchy prefix, else the common module of the
    registers, macros and ports that its output reaches through gates."""
    loads = defaultdict(list)
    for index, (cell_type, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            direction = directions[cell_type].get(pin)
            if direction is None:
                sys.exit(f"pin {pin} of {cell_type} has no direction in the Liberty files")
            if direction != "output":
                for net in nets:
                    loads[net].append(index)

    labels = [None] * len(instances)
    anonymous = []
    for index, (cell_type, name, _) in enumerate(instances):
        if cell_type in combinational and "." not in name.split("$", 1)[0]:
            anonymous.append(index)
        else:
            labels[index] = module_of(name)

    # Gates in reverse order of their logic depth, so that every load is labelled first
    fanout_gates = defaultdict(set)
    pending = {}
    for index in anonymous:
        outputs = [net for pin, nets in instances[index][2].items()
                   if directions[instances[index][0]][pin] == "output" for net in nets]
        readers = {load for net in outputs for load in loads[net] if labels[load] is None}
        pending[index] = len(readers)
        for reader in readers:
            fanout_gates[reader].add(index)
    ready = deque(index for index, count in pending.items() if count == 0)
    while ready:
        index = ready.popleft()
        cell_type, _, pins = instances[index]
        label = None
        for pin, nets in pins.items():
            if directions[cell_type][pin] != "output":
                continue
            for net in nets:
                sinks = [labels[load] for load in loads[net]]
                if net in output_nets:
                    sinks.append(())
                for sink in sinks:
                    label = sink if label is None else common_prefix(label, sink)
        labels[index] = label if label is not None else ("(unloaded)",)
        for gate in fanout_gates[index]:
            pending[gate] -= 1
            if pending[gate] == 0:
                ready.append(gate)
    loops = [index for index in anonymous if labels[index] is None]
    if loops:
        sys.exit(f"{len(loops)} gates lie on combinational loops, such as {instances[loops[0]][1]}")
    return labels


def label_text(label, depth):
    part = label[:depth]
    return ".".join(part) if part else TOP_LABEL


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="NAME=NETLIST, the first is the reference")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels of a module row")
    parser.add_argument("--within", default="", help="only modules under this prefix")
    parser.add_argument("--types", action="store_true", help="a row per module and cell type")
    parser.add_argument("--rows", type=int, default=40, help="rows with the largest change")
    parser.add_argument("--strip", default=r"_ASAP7_\w+$", help="pattern taken off cell type names")
    arguments = parser.parse_args()

    directions, combinational = read_liberty(arguments.liberty)
    names = []
    counts = []
    for item in arguments.netlists:
        name, _, path = item.partition("=")
        if not path:
            name, path = item, item
        instances, output_nets = read_netlist(path, directions)
        labels = attribute(instances, output_nets, directions, combinational)
        count = Counter()
        for (cell_type, _, _), label in zip(instances, labels):
            module = label_text(label, arguments.depth)
            if arguments.within and not module.startswith(arguments.within):
                continue
            cell = re.sub(arguments.strip, "", cell_type)
            count[(module, cell if arguments.types else "")] += 1
        names.append(name)
        counts.append(count)
        print(f"{name}: {path}: {len(instances)} instances, {sum(count.values())} counted", file=sys.stderr)

    keys = set().union(*counts)
    reference = counts[0]

    def spread(key):
        values = [count[key] for count in counts]
        return max(values) - min(values)

    rows = sorted(keys, key=lambda key: (-spread(key), key))[:arguments.rows]
    width = max([len("module")] + [len(key[0]) for key in rows])
    type_width = max([4] + [len(key[1]) for key in rows]) if arguments.types else 0
    header = f"{'module':<{width}}" + (f"  {'cell':<{type_width}}" if arguments.types else "")
    header += "".join(f"  {name:>10}" for name in names) + "".join(f"  {'d ' + name:>10}" for name in names[1:])
    print(header)
    for key in rows:
        line = f"{key[0]:<{width}}" + (f"  {key[1]:<{type_width}}" if arguments.types else "")
        line += "".join(f"  {count[key]:>10}" for count in counts)
        line += "".join(f"  {count[key] - reference[key]:>+10}" for count in counts[1:])
        print(line)
    total = f"{'total':<{width}}" + (f"  {'':<{type_width}}" if arguments.types else "")
    total += "".join(f"  {sum(count.values()):>10}" for count in counts)
    total += "".join(f"  {sum(count.values()) - sum(reference.values()):>+10}" for count in counts[1:])
    print(total)


if __name__ == "__main__":
    main()
