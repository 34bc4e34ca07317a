#!/usr/bin/env python3
"""Copy of the final netlist in which the register behind trap_valid holds its value and ignores reset."""
import re
import sys

REGISTER = "u_back_end.u_trap_merge.output_valid"


def main():
    netlist_path, output = sys.argv[1:3]
    netlist = open(netlist_path).read()

    pattern = r"^\s*\w+\s+" + re.escape("\\" + REGISTER) + r"\$\S*\s+\(.*?\);"
    match = re.search(pattern, netlist, re.M | re.S)
    if not match:
        sys.exit(f"register {REGISTER} is not in {netlist_path}")
    block = match.group(0)
    qn_net = re.search(r"\.QN\(([^()]*)\)", block).group(1)

    # An inverter from QN back to D makes the register keep whatever it holds, an unknown start included.
    held = re.sub(r"\.D\([^()]*\)", ".D(reset_check_hold)", block)
    inverter = f"\n INVx1_ASAP7_75t_L reset_check_inverter (.A({qn_net}),\n    .Y(reset_check_hold));"
    netlist = netlist[:match.start()] + held + inverter + netlist[match.end():]
    netlist = re.sub(r"^(\s*wire\s)", r" wire reset_check_hold;\n\1", netlist, count=1, flags=re.M)

    open(output, "w").write(netlist)
    print(f"{REGISTER} holds its value and ignores reset")


if __name__ == "__main__":
    main()
