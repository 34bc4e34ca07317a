#!/usr/bin/env python3
"""Copy a netlist with one register-bank clock gate's enable delayed by a register on the gate's clock."""
import re
import sys

netlist, gate, out = sys.argv[1:4]
text = open(netlist).read()

name = re.escape("\\" + gate) + r"\s+" if not gate.startswith("\\") else re.escape(gate) + r"\s+"
match = re.search(rf"^\s*ICGx\w+\s+{name}\((?P<pins>.*?)\)\s*;", text, re.M | re.S)
if not match:
    sys.exit(f"no clock gate {gate}")
pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group("pins"), re.S))
enable, clock = pins["ENA"], pins["CLK"]

body, count = re.subn(r"\.ENA\s*\(\s*" + re.escape(enable) + r"\s*\)", ".ENA(late_bank_enable)", match.group(0))
if count != 1:
    sys.exit(f"could not reconnect the enable of {gate}")
cells = (f"  INVx1_ASAP7_75t_L late_bank_enable_invert (.A({enable}), .Y(late_bank_enable_n));\n"
         f"  DFFHQNx1_ASAP7_75t_L late_bank_enable_register (.CLK({clock}), .D(late_bank_enable_n), "
         ".QN(late_bank_enable));\n")
text = text[:match.start()] + "\n" + cells + body + text[match.end():]
header_end = re.search(r"^\s*module\s+\w+\s*\(.*?\);\n", text, re.M | re.S).end()
text = text[:header_end] + "  wire late_bank_enable_n;\n  wire late_bank_enable;\n" + text[header_end:]
open(out, "w").write(text)
print(f"{gate}: enable {enable} delayed one cycle of {clock}")
