#!/usr/bin/env python3
"""Checks the hand-off views of the block against its netlist and against each other."""

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

import klayout.db

misses = 0


def report(ok, item, detail):
    global misses
    print(f"{'PASS' if ok else 'MISS'} {item}: {detail}")
    if not ok:
        misses += 1


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare(item, found, expected):
    """Reports a miss for every name that one side has and the other lacks, or that differs in value."""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    differ = {name for name in set(found) & set(expected) if found[name] != expected[name]}
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing ({listed(missing)})")
    if extra:
        problems.append(f"{len(extra)} not in the netlist ({listed(extra)})")
    if differ:
        problems.append(f"{len(differ)} with another direction "
                        f"({listed(f'{name} {found[name]}, not {expected[name]}' for name in differ)})")
    report(not problems, item, "; ".join(problems) if problems else f"{len(expected)} ports")


# Netlist

def netlist_ports(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(module.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if high == "":
                ports[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


TOKEN = re.compile(r"\\\S+|[^\s(){},;.]+|[(){},;.]")


def netlist_cells(path, top):
    """Returns {instance: (master, {pin: connection})} and the assign statements of module top."""
    with open(path) as file:
        text = file.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.find("\nendmodule", start.end())
    cells = {}
    assigns = set()
    for statement in text[start.end():end].split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "inout", "wire") or tokens[0] == "(":
            continue
        if tokens[0] == "assign":
            assigns.add(" ".join(tokens[1:]))
            continue
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        at = 3
        while at < len(tokens) and tokens[at] == ".":
            pin = tokens[at + 1]
            depth = 0
            close = at + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                if depth == 0:
                    break
                close += 1
            pins[pin] = " ".join(tokens[at + 3:close])
            at = close + 1
            if at < len(tokens) and tokens[at] == ",":
                at += 1
        if tokens[2] != "(" or at != len(tokens) - 1 or tokens[at] != ")":
            raise SystemExit(f"{path}: cannot read the statement of {name}")
        cells[name] = (master, pins)
    return cells, assigns


def compare_netlists(plain, supplied, library):
    """Reports how the supply-pin netlist differs from the plain one, beyond its supply pins and decaps."""
    plain_cells, plain_assigns = plain
    cells, assigns = supplied
    missing = set(plain_cells) - set(cells)
    extra = set(cells) - set(plain_cells)
    # Cells without a signal pin (decaps) appear in the supply-pin netlist only.
    with_signals = {name for name in extra if library.get(cells[name][0], {}).get("signals", True)}
    other_master = {name for name in set(plain_cells) & set(cells) if plain_cells[name][0] != cells[name][0]}
    other_pins = set()
    for name in set(plain_cells) & set(cells) - other_master:
        supplies = library.get(cells[name][0], {}).get("supplies", {})
        signal_pins = {pin: net for pin, net in cells[name][1].items() if pin not in supplies}
        if signal_pins != plain_cells[name][1]:
            other_pins.add(name)
    problems = []
    if missing:
        problems.append(f"{len(missing)} cells missing ({listed(missing)})")
    if with_signals:
        problems.append(f"{len(with_signals)} cells with signal pins added ({listed(with_signals)})")
    if other_master:
        problems.append(f"{len(other_master)} cells of another master ({listed(other_master)})")
    if other_pins:
        problems.append(f"{len(other_pins)} cells connected otherwise ({listed(other_pins)})")
    if assigns != plain_assigns:
        problems.append(f"{len(assigns ^ plain_assigns)} assignments differ")
    added = {}
    for name in extra - with_signals:
        added[cells[name][0]] = added.get(cells[name][0], 0) + 1
    masters = listed(f"{master} {count}" for master, count in added.items())
    detail = (f"{len(plain_cells)} cells and {len(assigns)} assignments the same, and "
              f"{len(extra)} cells without signal pins added ({masters})")
    report(not problems, "supply-pin netlist against netlist", "; ".join(problems) if problems else detail)

    lacking = []
    rails = {"POWER": "VDD", "GROUND": "VSS"}
    for name, (master, pins) in cells.items():
        if master not in library:
            lacking.append(f"{name} of unknown master {master}")
            continue
        for pin, use in library[master]["supplies"].items():
            if pins.get(pin) != rails[use]:
                lacking.append(f"{name} {pin}")
    report(not lacking, "supply-pin netlist supplies",
           f"{len(cells)} cells, every supply pin on VDD or VSS" if not lacking
           else f"{len(lacking)} cells lack a supply ({listed(lacking)})")


# LEF

def lef_library(paths):
    """Supply pins and whether any signal pin exists, for every macro of the LEF files."""
    library = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = library.setdefault(words[1], {"supplies": {}, "signals": False})
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro["supplies"][pin] = words[1]
                elif words[:2] == ["END", pin]:
                    macro["signals"] |= pin not in macro["supplies"]
                    pin = None
    return library


def lef_macro(path, top):
    with open(path) as file:
        lines = [line.split("#")[0].split() for line in file]
    macro = {"size": None, "pins": {}, "obstructions": set()}
    found = False
    pin = None
    in_obstruction = False
    for words in lines:
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            found = True
        elif not found:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set()}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            if in_obstruction:
                macro["obstructions"].add(words[1])
            elif pin is not None:
                pin["layers"].add(words[1])
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == top:
                break
        elif words == ["END"]:
            in_obstruction = False
    if not found:
        raise SystemExit(f"{path}: no MACRO {top}")
    return macro


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, at):
    """Parses statements from tokens[at] to the closing brace; returns (attributes, groups, next index)."""
    attributes = {}
    groups = []
    while at < len(tokens) and tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            end = tokens.index(";", at)
            attributes[name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
            continue
        if tokens[at + 1] != "(":
            raise ValueError(f"unexpected '{tokens[at + 1]}' after '{name}'")
        end = tokens.index(")", at)
        arguments = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
        at = end + 1
        if at < len(tokens) and tokens[at] == "{":
            group_attributes, subgroups, at = liberty_group(tokens, at + 1)
            groups.append((name, arguments, group_attributes, subgroups))
            at += 1
        else:
            attributes[name] = arguments
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    return attributes, groups, at


def liberty_cell(path, top):
    with open(path) as file:
        tokens = liberty_tokens(file.read())
    _, groups, _ = liberty_group(tokens, 0)
    library = next((group for group in groups if group[0] == "library"), None)
    if library is None:
        raise SystemExit(f"{path}: no library group")
    bus_types = {}
    for name, arguments, attributes, _ in library[3]:
        if name == "type":
            bus_types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == [top]), None)
    if cell is None:
        raise SystemExit(f"{path}: no cell {top}")

    pins = {}

    def arcs_of(subgroups):
        arcs = set()
        tree = {}
        for name, _, attributes, tables in subgroups:
            if name != "timing":
                continue
            kind = attributes.get("timing_type", "combinational")
            arcs.add((attributes.get("related_pin", ""), kind))
            if kind.endswith("clock_tree_path"):
                values = [table[2].get("values") for table in tables if table[0] == "cell_rise"]
                tree[kind] = values[0][0] if values and values[0] else None
        return arcs, tree

    def add_pin(name, attributes, subgroups, inherited):
        arcs, tree = arcs_of(subgroups)
        pins[name] = {
            "direction": attributes.get("direction", inherited.get("direction")),
            "clock": attributes.get("clock") == "true",
            "arcs": arcs | inherited.get("arcs", set()),
            "tree": tree,
        }

    for name, arguments, attributes, subgroups in cell[3]:
        if name == "pin":
            add_pin(arguments[0], attributes, subgroups, {})
        elif name == "bus":
            arcs, _ = arcs_of(subgroups)
            inherited = {"direction": attributes.get("direction"), "arcs": arcs}
            bits = [group for group in subgroups if group[0] == "pin"]
            for _, bit_arguments, bit_attributes, bit_subgroups in bits:
                add_pin(bit_arguments[0], bit_attributes, bit_subgroups, inherited)
            if not bits:
                first, last = bus_types[attributes["bus_type"]]
                for bit in range(min(first, last), max(first, last) + 1):
                    add_pin(f"{arguments[0]}[{bit}]", {}, [], inherited)
    return pins


# SPEF

def spef_ports_and_nets(path):
    names = {}
    ports = {}
    nets = set()
    connected = set()
    design = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif line.startswith("*P "):
                key = line.split()[1]
                connected.add(names.get(key, key).replace("\\", ""))
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip() and not line.startswith("*"):
                words = line.split()
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
            elif section == "ports" and line.startswith("*") and line.split()[0] in names:
                words = line.split()
                ports[names[words[0]].replace("\\", "")] = words[1]
            elif line.strip() and section == "names" and not line.startswith("*"):
                section = None
    return design, ports, nets, connected


# Configuration facts

def tcl_setting(path, name):
    with open(path) as file:
        match = re.search(rf"^set {name} (.+)$", file.read(), re.M)
    if not match:
        raise SystemExit(f"{path}: no setting {name}")
    return match.group(1).strip("{} ").split()


def allowed(config, what):
    names = []
    for entry in config.get("allow", []):
        if entry["what"] == what:
            names += entry["names"]
    return names


def matches(name, patterns):
    return any(name == pattern or fnmatch.fnmatchcase(name, pattern) or name.startswith(pattern + "[")
               for pattern in patterns)


def read_signoff(path, variant):
    """A sign-off configuration with the allowed lists of every file that it includes."""
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_signoff(include.replace("$variant", variant), variant)
        config["allow"] = config.get("allow", []) + included.get("allow", [])
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--revision", required=True,
                        help="base, eco or fast: the $variant of the sign-off configuration's includes")
    parser.add_argument("--lef", help="LEF to check in place of the folder's own")
    parser.add_argument("--pg-netlist", help="supply-pin netlist to check in place of the folder's own")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--settings", default="flow/config")
    parser.add_argument("--signoff", default="signoff/ocarina_frc.toml")
    arguments = parser.parse_args()
    folder = arguments.dir
    top = arguments.top

    def view(suffix):
        return os.path.join(folder, f"{top}{suffix}")

    with open(arguments.design) as file:
        clocks = [clock["port"] for clock in json.load(file)["clocks"]]
    signoff = read_signoff(arguments.signoff, arguments.revision)

    # Netlist
    ports = netlist_ports(view(".v"), top)
    report(len(ports) > 0, "netlist ports", f"{len(ports)} in module {top}")
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

    # LEF
    lef_path = arguments.lef or view(".lef")
    macro = lef_macro(lef_path, top)
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare("LEF pins against netlist ports", {name: pin["direction"] for name, pin in signal_pins.items()},
            {name: directions[direction] for name, direction in ports.items()})
    pin_layers = set(tcl_setting(arguments.settings, "pin_layer_horizontal")
                     + tcl_setting(arguments.settings, "pin_layer_vertical"))
    off_layer = [name for name, pin in signal_pins.items() if not pin["layers"] or pin["layers"] - pin_layers]
    report(not off_layer, "LEF pin layers", f"all on {listed(pin_layers)}" if not off_layer
           else f"{len(off_layer)} elsewhere ({listed(off_layer)})")
    top_layer = tcl_setting(arguments.settings, "grid_top_layer")[0]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        ok = pin is not None and pin["use"] == use and top_layer in pin["layers"]
        report(ok, f"LEF supply pin {supply}",
               f"{use} on {listed(pin['layers'])}" if pin else "missing")
    report(macro["size"] is not None and bool(macro["obstructions"]), "LEF outline and obstructions",
           f"{macro['size']}, obstructions on {listed(macro['obstructions'], 20)}")

    # Supply-pin netlist
    pg_path = arguments.pg_netlist or view("_pg.v")
    pg_ports = netlist_ports(pg_path, top)
    compare("LEF pins against supply-pin netlist ports",
            {name: pin["direction"] for name, pin in macro["pins"].items()},
            {name: directions[direction] for name, direction in pg_ports.items()})
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise SystemExit("PLATFORM_DIR is not set: run the check from make")
    lef_files = []
    for flavor in tcl_setting(arguments.settings, "threshold_flavors"):
        lef_files += sorted(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_*.lef")))
    lef_files += [os.path.join(platform, "lef", f"{master}.lef")
                  for master in tcl_setting("flow/setup.tcl", "macro_masters")]
    compare_netlists(netlist_cells(view(".v"), top), netlist_cells(pg_path, top), lef_library(lef_files))

    # GDS
    layout = klayout.db.Layout()
    layout.read(view(".gds"))
    top_cells = layout.top_cells()
    box = top_cells[0].dbbox() if len(top_cells) == 1 else None
    outline = (box.left, box.bottom, round(box.width(), 3), round(box.height(), 3)) if box else None
    names = [cell.name for cell in top_cells]
    report(names == [top] and outline == (0, 0, *macro["size"]), "GDS top cell and outline",
           f"{', '.join(names)}, {outline} against the LEF's {macro['size']}")

    # Liberty
    no_arcs = set(clocks) | set(allowed(signoff, "constant_output")) | set(allowed(signoff, "unread_input"))
    # The functional mode holds scan_en and test_mode by case analysis, and test_mode low holds scan_out low.
    held = {name for name in ports if matches(name, ["scan_en", "test_mode", "scan_out"])}
    # core_rst_n is asynchronous, and the constraints cut its hold check.
    no_hold = {"core_rst_n"}
    cells = {}
    for corner in arguments.corners:
        pins = liberty_cell(view(f"_{corner}.lib"), top)
        cells[corner] = pins
        compare(f"Liberty {corner} pins against netlist ports",
                {name: pin["direction"] for name, pin in pins.items()}, ports)
        not_clock = [clock for clock in clocks if not pins.get(clock, {}).get("clock")]
        report(not not_clock, f"Liberty {corner} clock pins",
               listed(clocks) if not not_clock else f"not marked as clocks: {listed(not_clock)}")

        lacking = []
        for name, direction in ports.items():
            if name not in pins or matches(name, no_arcs) or name in held:
                continue
            kinds = {kind for related, kind in pins[name]["arcs"] if related in clocks}
            if direction == "input":
                needed = {"setup_rising"} | (set() if name in no_hold else {"hold_rising"})
            else:
                needed = {"rising_edge"}
            if needed - kinds:
                lacking.append(f"{name} ({', '.join(sorted(needed - kinds))})")
        timed = sum(1 for name in ports if name in pins and not matches(name, no_arcs) and name not in held)
        report(not lacking, f"Liberty {corner} clock arcs",
               f"{timed} ports with setup and hold or clock-to-output" if not lacking
               else f"{len(lacking)} ports lack arcs: {listed(lacking)}")

        for clock in clocks:
            tree = pins.get(clock, {}).get("tree", {})
            figures = {kind: tree.get(kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")}
            ok = all(figures.values())
            detail = ", ".join(f"{kind.split('_')[0]} {values.split(',')[0]} ps"
                               for kind, values in figures.items() if values)
            report(ok, f"Liberty {corner} {clock} insertion delay",
                   f"{detail} at the smallest input slew" if ok else "no clock tree arcs")

    if len(cells) > 1:
        first, *others = arguments.corners
        for corner in others:
            differ = [name for name in cells[first]
                      if name in cells[corner] and cells[first][name]["arcs"] != cells[corner][name]["arcs"]]
            report(not differ, f"Liberty arcs {first} against {corner}",
                   "the same on every pin" if not differ else f"differ on {listed(differ)}")

    # SPEF
    spef_ports = {}
    spef_nets = {}
    letters = {"input": "I", "output": "O", "inout": "B"}
    for corner in arguments.corners:
        design, found, nets, connected = spef_ports_and_nets(view(f"_{corner}.spef"))
        report(design == top, f"SPEF {corner} design", f"{design}")
        compare(f"SPEF {corner} ports against netlist ports", found,
                {name: letters[direction] for name, direction in ports.items()})
        unextracted = set(ports) - connected
        report(not unextracted, f"SPEF {corner} port nets",
               f"{len(nets)} nets, every port on one of them" if not unextracted
               else f"{len(unextracted)} ports on no extracted net ({listed(unextracted)})")
        spef_ports[corner] = found
        spef_nets[corner] = nets
    first, *others = arguments.corners
    for corner in others:
        same = spef_ports[first] == spef_ports[corner] and spef_nets[first] == spef_nets[corner]
        report(same, f"SPEF {first} against {corner}", "the same nets and ports" if same
               else f"{len(spef_nets[first] ^ spef_nets[corner])} nets and "
                    f"{len(set(spef_ports[first].items()) ^ set(spef_ports[corner].items()))} ports differ")

    # SDC
    work = os.path.join(folder, "work")
    os.makedirs(work, exist_ok=True)
    for mode in arguments.modes:
        sdc = view(f"_{mode}.sdc")
        with open(sdc) as file:
            text = file.read()
        needs = [word for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival") if word in text]
        report(not needs, f"SDC {mode} stands alone", "no sign-off procedure" if not needs
               else f"still names {listed(needs)}")
        environment = dict(os.environ, CHECK_NETLIST=view(".v"), CHECK_SDC=sdc, FLOW_BUILD=work)
        run = subprocess.run(shlex.split(arguments.timer) + ["scripts/check_handoff.tcl"], env=environment,
                             capture_output=True, text=True)
        log = run.stdout + run.stderr
        with open(os.path.join(work, f"check_sdc_{mode}.log"), "w") as file:
            file.write(log)
        reading = log.split("SDC READ BEGIN", 1)[-1].split("SDC READ END", 1)[0]
        warnings = [line.strip() for line in reading.splitlines() if re.search(r"warning|error|fail", line, re.I)]
        clean = run.returncode == 0 and "SDC READ END" in log and not warnings
        clock_line = next((line for line in log.splitlines() if line.startswith("Clocks:")), "")
        if clean:
            detail = f"read on the netlist without a warning; {clock_line}"
        else:
            detail = f"exit {run.returncode}: {listed(warnings or log.strip().splitlines()[-3:], 3)}"
        report(clean, f"SDC {mode} on the netlist", detail)

    # Manifest
    manifest = os.path.join(folder, "manifest.txt")
    with open(manifest) as file:
        rows = [line.split() for line in file if line.strip() and not line.startswith("#")]
    wrong = []
    for name, size, digest in rows:
        path = os.path.join(folder, name)
        if not os.path.exists(path) or os.path.getsize(path) != int(size):
            wrong.append(name)
            continue
        with open(path, "rb") as file:
            if hashlib.file_digest(file, "sha256").hexdigest() != digest:
                wrong.append(name)
    views = ([f"{top}{suffix}" for suffix in (".gds", ".lef", ".v", "_pg.v")]
             + [f"{top}_{corner}{suffix}" for corner in arguments.corners for suffix in (".lib", ".spef")]
             + [f"{top}_{mode}.sdc" for mode in arguments.modes])
    unlisted = set(views) - {row[0] for row in rows}
    report(not wrong and not unlisted, "manifest", f"{len(rows)} files, sizes and checksums match"
           if not wrong and not unlisted else f"wrong: {listed(wrong)}; unlisted: {listed(unlisted)}")

    if misses:
        print(f"HANDOFF CHECK FAIL: {misses} misses")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
