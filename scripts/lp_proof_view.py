#!/usr/bin/env python3
"""Proof view of the power-recovered netlist, cut at the SRAM wrappers, with its clock gates taken out."""
import argparse
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
ENABLE_CELL = "OA21x2_ASAP7_75t_L"
OR_CELL = "OR2x2_ASAP7_75t_L"
INVERTER_CELL = "INVx1_ASAP7_75t_L"
HOLD_CELL = "AO22x1_ASAP7_75t_L"
AND_CELL = "AND2x2_ASAP7_75t_L"
FLOP_CELL = "DFFHQNx1_ASAP7_75t_L"
MACRO_PATTERN = r"fakeram\w+"

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^[ \t]*(?P<cell>{GATE_CELL}|{MACRO_PATTERN})\s+(?P<name>{NAME})\s*\((?P<pins>.*?)\)\s*;",
                      re.M | re.S)
ANY_INSTANCE = re.compile(rf"^[ \t]*(?P<cell>\w+)\s+(?P<name>{NAME})\s*\((?P<pins>.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def drop_output(text, port):
    """Take an output off the module's port list and keep it as a wire."""
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        return text, False
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"PROOF VIEW FAIL: no declaration of the output {port}")
    return text, True


def bank_gates_as_enables(text, keep):
    """Each remaining clock gate becomes an enable: its flip-flops move to the gate's clock and hold their
    output where the gate would have stayed closed."""
    instances = [(m, dict(PIN.findall(m.group("pins")))) for m in ANY_INSTANCE.finditer(text)
                 if not m.group("cell").startswith(("module", "input", "output", "wire", "assign"))]
    loads = {}
    for match, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((match, pins, pin))
    edits = []
    declarations = []
    converted = 0
    flops = 0
    for match, pins in instances:
        if match.group("cell") != GATE_CELL or match.group("name").strip().lstrip("\\") in keep:
            continue
        name = match.group("name").strip()
        gated = [load for load in loads.get(pins["GCLK"], []) if load[0] is not match]
        if not gated or any(pin != "CLK" or "D" not in flop_pins or "QN" not in flop_pins
                            for _, flop_pins, pin in gated):
            raise SystemExit(f"PROOF VIEW FAIL: the gate {name} drives more than flip-flop clocks")
        uses = len(net_pattern(pins["GCLK"]).findall(text)) - len(re.findall(
            rf"^\s*wire\s+{re.escape(pins['GCLK'])}\s*;", text, re.M))
        if uses != len(gated) + 1:
            raise SystemExit(f"PROOF VIEW FAIL: the clock of gate {name} has loads outside flip-flop clock pins")
        enable = f"proof_bank_{converted}_enable"
        hold = f"proof_bank_{converted}_hold"
        declarations += [f"  wire {enable};\n", f"  wire {hold};\n"]
        edits.append((match.start(), match.end(),
                      f"  {OR_CELL} proof_bank_{converted}_or (.A({pins['ENA']}), .B({pins['SE']}), .Y({enable}));\n"
                      f"  {INVERTER_CELL} proof_bank_{converted}_not (.A({enable}), .Y({hold}));"))
        for index, (flop, flop_pins, _) in enumerate(gated):
            output = f"proof_bank_{converted}_q{index}"
            data = f"proof_bank_{converted}_d{index}"
            declarations += [f"  wire {output};\n", f"  wire {data};\n"]
            body = flop.group(0)
            body, clocks = re.subn(r"\.CLK\s*\(\s*" + re.escape(pins["GCLK"]) + r"\s*\)", f".CLK({pins['CLK']})", body)
            body, inputs = re.subn(r"\.D\s*\(\s*" + re.escape(flop_pins["D"]) + r"\s*\)", f".D({data})", body)
            if clocks != 1 or inputs != 1:
                raise SystemExit(f"PROOF VIEW FAIL: could not reconnect {flop.group('name').strip()}")
            body += (f"\n  {INVERTER_CELL} proof_bank_{converted}_not{index} (.A({flop_pins['QN']}), .Y({output}));"
                     f"\n  {HOLD_CELL} proof_bank_{converted}_hold{index} (.A1({enable}), .A2({flop_pins['D']}), "
                     f".B1({hold}), .B2({output}), .Y({data}));")
            edits.append((flop.start(), flop.end(), body))
            flops += 1
        converted += 1
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, declarations, converted, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("view")
    parser.add_argument("--drop-output", action="append", default=[], help="an output to leave off the view")
    parser.add_argument("--open-macros", action="store_true",
                        help="leave the macro selects as they are, for a proof that takes the gates as open")
    parser.add_argument("--zero-deselected-reads", action="store_true",
                        help="with --open-macros: read data reaches the design as zero after a deselected edge")
    parser.add_argument("--bank-gates-as-enables", action="store_true",
                        help="make every other clock gate an enable of its flip-flops")
    parser.add_argument("--keep-gate", action="append", default=[], help="a gate left as it is")
    parser.add_argument("--gates", type=int, help="the number of gated macros expected (default: every macro)")
    args = parser.parse_args()
    text = open(args.netlist).read()

    instances = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group("pins")))
        instances.append((match, pins))
    gates = {pins.get("GCLK"): (match, pins) for match, pins in instances if match.group("cell") == GATE_CELL}
    macros = [(match, pins) for match, pins in instances if match.group("cell") != GATE_CELL]
    if not macros:
        print("PROOF VIEW FAIL: no macro found")
        return 1

    # A gate whose output reaches a macro's clock pin and nothing else is taken out. The macro runs on the
    # gate's own clock, and its select is ANDed with the gate's enable, so a selected edge with the gate closed
    # shows up as a select that differs from the released design's.
    edits = []
    declarations = []
    taken = []
    for macro, pins in macros:
        gated_clock = pins.get("clk")
        if gated_clock not in gates:
            continue
        gate, gate_pins = gates[gated_clock]
        uses = len(net_pattern(gated_clock).findall(text)) - len(re.findall(rf"^\s*wire\s+{re.escape(gated_clock)}\s*;",
                                                                          text, re.M))
        if uses != 2:
            print(f"PROOF VIEW FAIL: the gated clock {gated_clock} of {macro.group('name')} has {uses - 1} loads")
            return 1
        missing = [pin for pin in ("CLK", "ENA", "SE") if pin not in gate_pins] + \
                  [pin for pin in ("ce_in",) if pin not in pins]
        if missing:
            print(f"PROOF VIEW FAIL: {gate.group('name')} or its macro lacks {', '.join(missing)}")
            return 1
        select = "proof_select_" + str(len(taken))
        if not args.open_macros:
            declarations.append(f"  wire {select};\n")
        gate_name = gate.group("name").rstrip()
        enable_name = (gate_name + "_enable ") if gate_name.startswith("\\") else gate_name + "_enable"
        body = macro.group(0)
        body, clocks = re.subn(r"\.clk\s*\(\s*" + re.escape(gated_clock) + r"\s*\)", f".clk({gate_pins['CLK']})", body)
        if args.open_macros:
            edits.append((gate.start(), gate.end(), ""))
            selects = 1
            # The released macro drives X after a deselected edge and the gated one holds its word, so the
            # design must not use the read data then. Zero in the view against any value in the released RTL
            # shows any such use as a difference.
            if args.zero_deselected_reads:
                index = len(taken)
                reads = re.search(r"\.rd_out\s*\(\s*\{(.*?)\}\s*\)", body, re.S)
                if not reads:
                    print(f"PROOF VIEW FAIL: no read data bus on {macro.group('name').strip()}")
                    return 1
                nets = [net.strip() for net in reads.group(1).split(",")]
                selected = f"proof_read_{index}_selected"
                raw = [f"proof_read_{index}_{bit}" for bit in range(len(nets))]
                declarations.extend(f"  wire {net};\n" for net in raw + [selected, selected + "_n"])
                body = body[:reads.start(1)] + ", ".join(raw) + body[reads.end(1):]
                cells = [f"  {INVERTER_CELL} proof_read_{index}_not (.A({pins['ce_in']}), .Y({selected}_n));",
                         f"  {FLOP_CELL} proof_read_{index}_flop (.CLK({gate_pins['CLK']}), .D({selected}_n), "
                         f".QN({selected}));"]
                cells += [f"  {AND_CELL} proof_read_{index}_and{bit} (.A({raw[bit]}), .B({selected}), .Y({net} ));"
                          for bit, net in enumerate(nets)]
                body += "\n" + "\n".join(cells)
        else:
            edits.append((gate.start(), gate.end(),
                          f"  {ENABLE_CELL} {enable_name} (.A1({gate_pins['ENA']}), .A2({gate_pins['SE']}), "
                          f".B({pins['ce_in']}), .Y({select}));"))
            body, selects = re.subn(r"\.ce_in\s*\(\s*" + re.escape(pins["ce_in"]) + r"\s*\)", f".ce_in({select})", body)
        if clocks != 1 or selects != 1:
            print(f"PROOF VIEW FAIL: could not reconnect {macro.group('name')}")
            return 1
        edits.append((macro.start(), macro.end(), body))
        taken.append(macro.group("name").strip())

    expected = len(macros) if args.gates is None else args.gates
    if len(taken) != expected:
        print(f"PROOF VIEW FAIL: {len(taken)} gated macros of {len(macros)}, {expected} expected")
        return 1

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    banks = flops = 0
    if args.bank_gates_as_enables:
        text, more, banks, flops = bank_gates_as_enables(text, set(args.keep_gate))
        declarations += more
    header_end = re.search(r"^\s*module\s+\w+\s*\(.*?\);\n", text, re.M | re.S).end()
    text = text[:header_end] + "".join(declarations) + text[header_end:]
    dropped = []
    for port in args.drop_output:
        text, found = drop_output(text, port)
        if found:
            dropped.append(port)
    open(args.view, "w").write(text)
    opened = "taken as open" + (" with reads after deselected edges zeroed" if args.zero_deselected_reads else "")
    print(f"PROOF VIEW: {len(taken)} macro gates " + (f"{opened}, " if args.open_macros else "made select enables, ")
          + (f"{banks} bank gates made enables of {flops} flip-flops, " if args.bank_gates_as_enables else "")
          + f"{len(gates) - len(taken) - banks} other gates kept"
          + (f", {' '.join(dropped)} dropped" if dropped else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
