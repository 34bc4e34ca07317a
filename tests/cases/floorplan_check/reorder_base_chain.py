#!/usr/bin/env python3
"""Swap the second and third registers of chain 3 in a chain record."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    if line.startswith("chain 3 "):
        head, rest = line.split(" {", 1)
        names = ("{" + rest).split(" ")
        names[1], names[2] = names[2], names[1]
        lines[index] = head + " " + " ".join(names)
        break
else:
    sys.exit("no chain 3 in " + source)
open(target, "w").write("\n".join(lines) + "\n")
