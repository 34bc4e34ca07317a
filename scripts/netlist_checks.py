#!/usr/bin/env python3
"""Scan shift and reset simulations of the final netlist."""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODEL_DIR = ROOT / "rtl" / "sim"
FLAVORS = ("L", "SL")

# Control registers that must be known after reset, by name without bit index or mapping suffix
RESET_REGISTERS = [
    "u_reset_sync.u_sync.stable",
    "u_front_end.u_rx.ready",
    "u_front_end.u_rx.expect_header",
    "u_front_end.u_rx.load_active",
    "u_back_end.u_swath_ctrl.state",
    "u_back_end.u_trap_merge.stage_valid",
    "u_back_end.u_trap_merge.output_valid",
    "u_back_end.u_trap_merge.output_last",
    "u_regs.control",
    "u_regs.irq_status",
    "u_regs.irq",
    "u_status_cdc.request",
    "u_status_cdc.acknowledge",
]


class CheckError(Exception):
    pass


def parse_tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            end = text.find("}", index)
            if end < 0:
                raise ValueError("unbalanced brace")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            words.append(text[index:end])
            index = end
    return words


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain record {path}")
    chains = {}
    line_pattern = re.compile(r"chain (\d+) (\S+) (\d+) (.*)")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = line_pattern.fullmatch(line.strip())
        try:
            if not match:
                raise ValueError("not 'chain N CLOCK COUNT {registers}'")
            registers = [unescape(word) for word in parse_tcl_list(match.group(4))]
        except ValueError as error:
            raise CheckError(f"{path}:{number}: {error}")
        chain, clock, count = int(match.group(1)), match.group(2), int(match.group(3))
        if count != len(registers):
            raise CheckError(f"{path}:{number}: chain {chain} gives {count} registers but lists {len(registers)}")
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} is recorded twice")
        chains[chain] = (clock, registers)
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")
    return [chains[chain] for chain in range(len(chains))]


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances, text


def connection_width(value):
    value = value.strip()
    if not value:
        return 0
    if value.startswith("{"):
        return sum(connection_width(item) for item in value[1:-1].split(","))
    sized = re.fullmatch(r"(\d+)'[bhd]\w+", value)
    if sized:
        return int(sized.group(1))
    part = re.search(r"\[(\d+):(\d+)\]\s*$", value)
    if part:
        return abs(int(part.group(1)) - int(part.group(2))) + 1
    return 1


def check_own_models(netlist, paths):
    """Every instance of a cell that rtl/sim models must connect exactly the model's ports, at their widths."""
    for path in paths:
        text = path.read_text()
        for module in module_names(text):
            header = re.search(r"module\s+" + module + r"\s*\((.*?)\);", text, re.S).group(1)
            ports = {}
            for _, msb, lsb, name in re.findall(r"(input|output|inout)\s+(?:logic\s+|wire\s+)?"
                                                r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
                ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
            pattern = re.compile(r"^\s*" + module + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
            for instance in pattern.finditer(netlist):
                pins = {pin: connection_width(value)
                        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", instance.group(2))}
                if pins != ports:
                    raise CheckError(f"{instance.group(1)} does not fit the model {path.name}: "
                                     f"pins {pins}, model {ports}")


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def remove_modules(text, names):
    pattern = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule\b", re.M | re.S)
    return pattern.sub(lambda match: "" if match.group(1) in names else match.group(0), text)


def write_cell_models(kit_dir, build, instances, netlist):
    """Copies of the PDK's RVT models for each flavor in the netlist, without the cells modelled in rtl/sim."""
    cells = {}
    for cell in instances.values():
        cells[cell] = cells.get(cell, 0) + 1
    kit_files = sorted(kit_dir.glob("asap7sc7p5t_*.v"))
    if not kit_files:
        raise CheckError(f"no cell models in {kit_dir}")
    ours = sorted(MODEL_DIR.glob("*.sv"))
    own_names = set()
    for path in ours:
        own_names |= module_names(path.read_text())

    check_own_models(netlist, ours)

    kit_text = "\n".join(path.read_text() for path in kit_files)
    files = []
    known = set(own_names)
    for flavor in FLAVORS:
        if not any(cell.endswith(f"_ASAP7_75t_{flavor}") for cell in cells):
            continue
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", kit_text)
        text = remove_modules(text, own_names)
        target = build / "cells" / f"asap7sc7p5t_{flavor}.v"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(f"// Made by scripts/netlist_checks.py from the PDK's RVT models, with the "
                          f"{flavor} names.\n" + text)
        files.append(target)
        known |= module_names(text)

    missing = sorted(cell for cell in cells if cell not in known)
    if missing:
        listed = ", ".join(f"{cell} ({cells[cell]})" for cell in missing[:8])
        more = f" and {len(missing) - 8} more cells" if len(missing) > 8 else ""
        raise CheckError(f"no simulation model for {listed}{more}")
    return files + ours


def run_simulation(top, sources, build, include_dir, plusargs):
    command = shlex.split(os.environ.get("NETLIST_SIM", ""))
    if not command:
        raise CheckError("NETLIST_SIM is not set; run the check through make")
    file_list = build / f"{top}.f"
    lines = [f"+incdir+{include_dir}"] + [str(Path(path).resolve()) for path in sources]
    file_list.write_text("\n".join(lines) + "\n")
    log = build / f"{top}.log"
    start = time.time()
    with log.open("w") as handle:
        status = subprocess.run(command + [top, "-f", str(file_list)] + plusargs, cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, log.read_text(), time.time() - start


def judge(name, status, output, seconds, log, chain_lines=None):
    lines = output.splitlines()
    results = [line for line in lines if line.startswith(f"{name} PASS") or line.startswith(f"{name} FAIL")]
    for line in lines:
        if line.startswith(("chain ", "MISS", "  MISS")):
            print(line)
    if chain_lines is not None:
        seen = sum(1 for line in lines if line.startswith("chain "))
        if seen != chain_lines:
            print(f"{name} FAIL: the simulation reported {seen} of {chain_lines} chains; see {log}")
            return 1
    if status != 0 or not results or not results[-1].startswith(f"{name} PASS"):
        if results:
            print(results[-1])
        else:
            print("\n".join(lines[-15:]))
        print(f"{name} FAIL: simulation exit {status} after {seconds:.0f} s; see {log}")
        return 1
    print(f"{results[-1]} ({seconds:.0f} s)")
    return 0


def scan_check(args):
    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    instances, netlist = read_netlist(args.netlist)

    # Record against netlist
    # Every scan flop must sit in exactly one recorded chain, and every scan port pair must have a chain.
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", netlist, re.M)
    if not ports or int(ports.group(1)) + 1 != len(chains):
        raise CheckError(f"{len(chains)} chains recorded for the scan_in port of {args.netlist}")
    chain_of = {}
    for chain, (_, registers) in enumerate(chains):
        for register in registers:
            cell = instances.get(register)
            if cell is None:
                raise CheckError(f"chain {chain}: register {register} is not in {args.netlist}")
            if not cell.startswith("SDF"):
                raise CheckError(f"chain {chain}: register {register} is a {cell}, not a scan flop")
            if register in chain_of:
                raise CheckError(f"register {register} is recorded in chains {chain_of[register]} and {chain}")
            chain_of[register] = chain
    unrecorded = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in chain_of)
    if unrecorded:
        raise CheckError(f"{len(unrecorded)} scan flops are in no chain, {unrecorded[0]} first")
    sources = write_cell_models(args.cell_models, build, instances, netlist)

    # Pattern, one word a shift with a bit for each chain
    # Twice the longest chain unloads every bit that was loaded, and the registers are peeked on the first
    # shifts after every chain is full.
    peeks = 16
    longest = max(len(registers) for _, registers in chains)
    shifts = 2 * longest
    generator = random.Random(args.seed)
    digits = (len(chains) + 3) // 4
    words = [f"{generator.getrandbits(len(chains)):0{digits}x}" for _ in range(shifts)]
    (build / "scan_pattern.hex").write_text("\n".join(words) + "\n")

    # Chain table and register peeks
    with (build / "scan_chains.svh").open("w") as out:
        out.write(f"// Made by scripts/netlist_checks.py from {args.chains}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int SHIFTS = {shifts};\n")
        out.write(f"localparam int PEEKS = {peeks};\n")
        out.write("localparam int COUNT [CHAINS] = '{" + ", ".join(str(len(r)) for _, r in chains) + "};\n")
        width = max(len(clock) for clock, _ in chains)
        out.write("localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{clock.ljust(width)}"' for clock, _ in chains)
                  + "};\n\n")
        out.write("task automatic peek_registers(input int shift);\n")
        for chain, (_, registers) in enumerate(chains):
            for position, register in enumerate(registers):
                out.write(f'  peek({chain}, {position}, dut.\\{register} .QN, shift, "{register}");\n')
        out.write("endtask\n")

    sources = sources + [args.netlist, ROOT / "tb" / "netlist" / "scan_shift_tb.sv"]
    plusargs = [f"+pattern={build / 'scan_pattern.hex'}"]
    status, output, seconds = run_simulation("scan_shift_tb", sources, build, build, plusargs)
    return judge("SCAN", status, output, seconds, build / "scan_shift_tb.log", len(chains))


def reset_check(args):
    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    instances, netlist = read_netlist(args.netlist)
    sources = write_cell_models(args.cell_models, build, instances, netlist)

    # Control registers, found by name in the netlist
    peeks = []
    for base in RESET_REGISTERS:
        pattern = re.compile(re.escape(base) + r"(\[\d+\])?\$\S*")
        found = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and pattern.fullmatch(name))
        if not found:
            raise CheckError(f"no register {base} in {args.netlist}")
        peeks += found
    with (build / "reset_registers.svh").open("w") as out:
        out.write(f"// Made by scripts/netlist_checks.py from {args.netlist}\n")
        out.write(f"localparam int REGISTERS = {len(peeks)};\n\n")
        out.write("task automatic peek_registers();\n")
        for register in peeks:
            out.write(f'  peek(dut.\\{register} .QN, "{register}");\n')
        out.write("endtask\n")

    sources = sources + [args.netlist, ROOT / "tb" / "netlist" / "reset_tb.sv"]
    status, output, seconds = run_simulation("reset_tb", sources, build, build, args.plusargs)
    return judge("RESET", status, output, seconds, build / "reset_tb.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("scan", "reset"))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, help="chain record of the stitcher (scan)")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the PDK's RVT cell models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[])
    args = parser.parse_args()
    args.build = args.build.resolve()
    name = args.check.upper()
    try:
        if args.check == "scan":
            if args.chains is None:
                raise CheckError("--chains is needed")
            return scan_check(args)
        return reset_check(args)
    except CheckError as error:
        print(f"{name} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
