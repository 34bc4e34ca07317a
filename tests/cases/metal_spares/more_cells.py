#!/usr/bin/env python3
"""Copy of a metal-only patch that asks for more tie-break MAJ cells beside the first site."""
import re
import sys


def main():
    patch_path, output, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(patch_path).read()
    match = re.search(r"^  \{\{(eco_tie_first_\d+)\} (MAJx2_ASAP7_75t_L) \{(.*)\}\}$", text, re.M)
    if not match:
        raise SystemExit(f"no tie-break MAJ cell in {patch_path}")
    name, master, pins = match.groups()
    extra = []
    nets = []
    for index in range(count):
        pin_list = pins.rsplit("{Y}", 1)[0] + f"{{Y}} {{eco_extra_{index}}}"
        extra.append(f"  {{{{eco_extra_cell_{index}}} {master} {{{pin_list}}}}}")
        nets.append(f"{{eco_extra_{index}}}")
    text = text.replace("set eco_cells {\n", "set eco_cells {\n" + "\n".join(extra) + "\n", 1)
    text = re.sub(r"^set eco_nets \{", "set eco_nets {" + " ".join(nets) + " ", text, count=1, flags=re.M)
    open(output, "w").write(text)
    print(f"{count} more {master} beside {name}")


if __name__ == "__main__":
    main()
