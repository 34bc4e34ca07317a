#!/usr/bin/env python3
"""Copies a supply-pin netlist with the ground pin of its first flip-flop left open, and prints that cell's name."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# The first scan flop's statement, up to its closing semicolon
flop = re.search(r"^ SDFH\w+ (\S+)\s*\(.*?;", text, re.M | re.S)
if not flop or ".VSS(VSS)" not in flop.group(0):
    sys.exit(f"{source}: no scan flop with its ground pin on VSS")
cut = flop.group(0).replace(".VSS(VSS)", ".VSS()")
with open(target, "w") as file:
    file.write(text[:flop.start()] + cut + text[flop.end():])
print(flop.group(1).lstrip("\\"))
