#!/usr/bin/env python3
"""Copy of a routed DEF in which one M3 wire of the first untouched net stands one routing track to the east."""
import re
import sys

TRACKS = re.compile(r"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER M3 ;")
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M3 \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \)\s*(?:;\s*)?)$")


def main():
    source, touched_list, output = sys.argv[1:4]
    with open(touched_list) as names:
        touched = {line.strip() for line in names if line.strip()}
    step = None
    in_nets = False
    net = None
    moved = None
    with open(source, newline="") as text, open(output, "w", newline="") as out:
        for line in text:
            if step is None:
                match = TRACKS.match(line)
                if match:
                    step = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and moved is None:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                elif net not in touched and step:
                    match = WIRE.match(line)
                    if match:
                        moved = net
                        line = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
            out.write(line)
    if moved is None:
        sys.exit(f"no untouched net with a vertical M3 wire in {source}")
    print(f"{moved}: one M3 wire moved by {step} to the east")


if __name__ == "__main__":
    main()
