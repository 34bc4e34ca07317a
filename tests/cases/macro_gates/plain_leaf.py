#!/usr/bin/env python3
"""Copy of a DEF in which one macro's clock buffer hangs on a plain register leaf of core_clk, not on its gate."""
import re
import sys

MACRO = "u_front_end.u_expander.u_stack.u_macro"
LEAF = re.compile(r"clknet_leaf_\d+_core_clk$")


def statements(lines):
    """Yield (first, last) line indices of each net in the NETS section."""
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            return
        elif inside:
            if start is None and line.lstrip().startswith("- "):
                start = number
            if start is not None and line.rstrip().endswith(";"):
                yield start, number
                start = None


def main():
    source, output = sys.argv[1:3]
    with open(source) as text:
        lines = text.readlines()
    masters = {}
    for line in lines:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED)", line)
        if match:
            masters[match.group(1)] = match.group(2)

    nets = {}
    for first, last in statements(lines):
        text = "".join(lines[first:last + 1])
        name = text.split()[1]
        nets[name] = (first, last, text)

    macro_net = next((name for name, (_, _, text) in nets.items() if f"( {MACRO} clk )" in text), None)
    if macro_net is None:
        sys.exit(f"no net reaches {MACRO} clk in {source}")
    pins = re.findall(r"\( (\S+) (\S+) \)", nets[macro_net][2])
    buffer = next((inst for inst, pin in pins if pin == "Y" and masters.get(inst, "").startswith("BUF")), None)
    if buffer is None:
        sys.exit(f"no buffer drives {MACRO} clk in {source}")
    gated_net = next(name for name, (_, _, text) in nets.items() if f"( {buffer} A )" in text)

    leaf = None
    for name, (_, _, text) in nets.items():
        if not LEAF.match(name):
            continue
        sinks = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text) if pin == "CLK"]
        if sinks and not any(masters.get(inst, "").startswith("ICG") for inst in sinks):
            leaf = name
            break
    if leaf is None:
        sys.exit(f"no plain register leaf of core_clk in {source}")

    first, last, _ = nets[gated_net]
    for number in range(first, last + 1):
        lines[number] = lines[number].replace(f" ( {buffer} A )", "", 1)
    first, _, _ = nets[leaf]
    lines[first] = lines[first].replace(f"- {leaf} ", f"- {leaf} ( {buffer} A ) ", 1)
    with open(output, "w") as out:
        out.writelines(lines)
    print(f"{buffer} of {MACRO} moved from {gated_net} to {leaf}")


if __name__ == "__main__":
    main()
