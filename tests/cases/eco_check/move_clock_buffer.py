#!/usr/bin/env python3
"""Copy of a routed DEF in which the first clock-tree buffer stands one placement site to the east."""
import re
import sys

SITE = 54


def main():
    source, output = sys.argv[1:3]
    moved = None
    with open(source) as text, open(output, "w") as out:
        for line in text:
            if moved is None:
                match = re.match(r"(\s*- (clkbuf_\S+) \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \).*)$", line, re.S)
                if match:
                    moved = match.group(2)
                    line = f"{match.group(1)}{int(match.group(3)) + SITE}{match.group(4)}"
            out.write(line)
    if moved is None:
        sys.exit(f"no clock-tree buffer in {source}")
    print(f"{moved} moved by one site")


if __name__ == "__main__":
    main()
