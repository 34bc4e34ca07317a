#!/usr/bin/env python3
"""Check that the spares of one type that the metal-only stage took stay where the base placed them and are wired."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, names):
    """Place of each named component, and every connection of the nets that reach one of them."""
    places = {}
    nets = {}
    section = None
    net = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and match.group(1) in names:
                    places[match.group(1)] = match.groups()[1:]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    in_pins = True
                    stripped = stripped[2 + len(net):]
                if not in_pins:
                    continue
                pins_text = stripped.split("+", 1)[0]
                if "+" in stripped or ";" in stripped:
                    in_pins = False
                for instance, pin in CONNECTION.findall(pins_text):
                    nets.setdefault(net, []).append((instance, pin))
    reached = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if instance in names:
                reached[(instance, pin)] = (name, pins)
    return places, reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("patched_def")
    parser.add_argument("spares_used")
    parser.add_argument("--type", required=True)
    args = parser.parse_args()

    taken = {}
    with open(args.spares_used) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[2] == args.type:
                taken[fields[1]] = (float(fields[3]), float(fields[4]))
    if not taken:
        print(f"MISS no {args.type} spare in {args.spares_used}")
        return 1

    names = set(taken)
    base_places, base_pins = read_def(args.base_def, names)
    places, pins = read_def(args.patched_def, names)
    misses = 0
    for name in sorted(names):
        if name not in base_places or name not in places:
            print(f"MISS {name}: not in both layouts")
            misses += 1
            continue
        master, status, x, y, orient = places[name]
        if places[name] != base_places[name]:
            print(f"MISS {name}: at {places[name]}, placed at {base_places[name]} in the base")
            misses += 1
        elif abs(int(x) / 1000 - taken[name][0]) > 0.0005 or abs(int(y) / 1000 - taken[name][1]) > 0.0005:
            print(f"MISS {name}: recorded at {taken[name]}, at ({x}, {y}) in the layout")
            misses += 1
        else:
            print(f"PLACED {name} {master} {status} ( {x} {y} ) {orient}, as in the base")
        base_output = base_pins.get((name, "Y"))
        if base_output:
            print(f"MISS {name}: its output was already on {base_output[0]} in the base")
            misses += 1
        for pin in ("A", "Y"):
            if (name, pin) not in pins:
                print(f"MISS {name}/{pin}: on no net")
                misses += 1
                continue
            net, connections = pins[(name, pin)]
            others = [f"{instance}/{other}" for instance, other in connections if instance != name]
            if not others:
                print(f"MISS {name}/{pin}: alone on {net}")
                misses += 1
                continue
            print(f"CONNECTED {name}/{pin} on {net} with {', '.join(others[:3])}")
    print(f"SPARES IN PLACE: {len(names)} {args.type}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
