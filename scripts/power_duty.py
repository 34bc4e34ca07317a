#!/usr/bin/env python3
"""Clock-enable duty of the macros and register groups on a testbench run, and the clock power
that a gate on each would save."""
import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIB = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
SEQ_LIB = KIT_LIB / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
BUF_LIB = KIT_LIB / "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
FLOP_CELLS = ["SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_L", "SDFHx3_ASAP7_75t_L", "SDFHx4_ASAP7_75t_L"]
GATE_CELL = "ICGx1_ASAP7_75t_L"
MACRO_BUFFER = "BUFx16f_ASAP7_75t_SL"
MIN_FLOPS = 16
MIN_IDLE = 0.25
# Table entries above this input slew are left out; the tree keeps clock slew well below it.
SLEW_CAP_PS = 80.0

LANE_STATES = {"ST_LOAD": 0, "ST_SORT": 1, "ST_FETCH": 2, "ST_IDLE": 3, "ST_SWEEP": 4, "ST_EXTRA": 5, "ST_SETTLE": 6}


def fail(message):
    print(f"power_duty: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=ROOT, timeout=1800):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}, see {log}")


# Liberty reading

def read_text(path):
    if not path.exists():
        fail(f"missing Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, header):
    found = re.search(re.escape(header).replace(r"\ ", r"\s*").replace(r"\(", r"\s*\("), text)
    if found is None:
        return None
    start = found.start()
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def subgroups(text, keyword):
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\([^)]*\)\s*\{", text):
        body = group_body(text[match.start():], keyword)
        found.append(body)
    return found


def table(text, kind):
    body = group_body(text, kind)
    if body is None:
        return None
    indices = [[float(v) for v in found.split(",")] for found in re.findall(r'index_\d\s*\("([^"]*)"\)', body)]
    rows = re.search(r"values\s*\(([^)]*)\)", body)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows.group(1))]
    return indices, values


def when_holds(when, assignment):
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {}, assignment)


def pin_power(cell_text, pin):
    pin_text = group_body(cell_text, f"pin ({pin})")
    if pin_text is None:
        fail(f"no pin {pin} in Liberty cell")
    groups = []
    for body in subgroups(pin_text, "internal_power"):
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
        groups.append({"when": when.group(1) if when else "1", "related": related.group(1) if related else pin,
                       "rise": table(body, "rise_power"), "fall": table(body, "fall_power")})
    capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", pin_text)
    return groups, float(capacitance.group(1)) if capacitance else 0.0


def entries(found, pick, load=None):
    """Smallest or largest entry of a table, over slews up to the cap and, for a 2-D table, at the
    first load index at or above the given load."""
    if found is None:
        return 0.0
    indices, values = found
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    columns = range(len(values[0]))
    if len(indices) == 2 and load is not None:
        column = next((i for i, x in enumerate(indices[1]) if x >= load), len(indices[1]) - 1)
        columns = [column]
    rows = [i for i, slew in enumerate(indices[0]) if slew <= SLEW_CAP_PS] if indices else [0]
    if len(values) == 1:
        return pick(values[0][i] for i in rows)
    return pick(values[r][c] for r in rows for c in columns)


def cell_text(library, name):
    found = group_body(library, f"cell ({name})")
    if found is None:
        fail(f"no cell {name} in Liberty")
    return found


def flop_clock_energy(library):
    """Energy of the clock pin in one cycle of a flop that holds its value (fJ). A held flop sees
    D equal to Q with scan off, so only those states count, and each takes the smaller entries."""
    figures = {}
    for name in FLOP_CELLS:
        groups, _ = pin_power(cell_text(library, name), "CLK")
        by_state = defaultdict(float)
        for group in groups:
            states = [{"D": d, "QN": not d, "SE": False, "SI": si} for d in (False, True) for si in (False, True)]
            if not any(when_holds(group["when"], state) for state in states):
                continue
            by_state[group["when"]] += entries(group["rise"], min) + entries(group["fall"], min)
        if not by_state:
            fail(f"no holding state in the CLK power of {name}")
        state = min(by_state, key=by_state.get)
        figures[name] = (by_state[state], state)
    return figures


def gate_energy(library, volts):
    """Own energy of the gate in one cycle (fJ), the larger of enabled and disabled, with its clock
    pin load on the tree, and its leakage (W)."""
    text = cell_text(library, GATE_CELL)
    clock_groups, clock_capacitance = pin_power(text, "CLK")
    output_groups, _ = pin_power(text, "GCLK")
    worst = 0.0
    for enabled in (False, True):
        state = {"ENA": enabled, "SE": False, "GCLK": False, "CLK": False}
        energy = sum(entries(g["rise"], max) + entries(g["fall"], max)
                     for g in clock_groups + output_groups if when_holds(g["when"], state))
        worst = max(worst, energy)
    leakage = max(float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)", text))
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', library).group(1)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit]
    return worst + clock_capacitance * volts ** 2, clock_capacitance, leakage * scale


def buffer_energy(library, load, volts):
    """Energy of the macro clock buffer in one cycle (fJ) with the macro pin as its load."""
    text = cell_text(library, MACRO_BUFFER)
    output_groups, _ = pin_power(text, "Y")
    _, input_capacitance = pin_power(text, "A")
    internal = sum(entries(g["rise"], max, load) + entries(g["fall"], max, load) for g in output_groups)
    return internal + (load + input_capacitance) * volts ** 2


def macro_clock_energy(master):
    """Clock-pin energy of a macro in one cycle (pJ), rise and fall."""
    library = read_text(KIT_LIB / f"{master}.lib")
    groups, capacitance = pin_power(cell_text(library, master), "clk")
    if not groups:
        fail(f"no clk power in {master}.lib")
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", library).group(1)
    energy = sum(entries(g["rise"], min) + entries(g["fall"], min) for g in groups)
    return energy, capacitance * {"pf": 1000.0, "ff": 1.0}[units.lower()]


# Elaboration and grouping

def cell_stubs(build):
    stubs = []
    for model in sorted((ROOT / "rtl" / "sim").glob("*.sv")):
        header = re.search(r"module\s+\w+\s*\(.*?\);", model.read_text(), re.S)
        stubs.append("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    path = build / "cell_stubs.sv"
    path.write_text("\n".join(stubs))
    return path


def elaborate(design, build):
    stubs = cell_stubs(build)
    sources = " ".join(str(ROOT / f) for f in design["files"])
    script = build / "elaborate.ys"
    script.write_text(
        f"read_slang --top {design['top']} --allow-use-before-declare --ignore-assertions {stubs} {sources}\n"
        f"hierarchy -top {design['top']}\n"
        "proc\n"
        "flatten\n"
        "opt_expr\n"
        "opt_clean\n"
        "memory\n"
        "opt_dff\n"
        "opt_clean\n"
        f"write_json {build / 'flat.json'}\n"
        "bwmuxmap\n"
        "demuxmap\n"
        f"write_verilog -norename -noattr {build / 'flat.v'}\n")
    run(["yosys", "-q", "-s", script], build / "elaborate.log")
    return json.loads((build / "flat.json").read_text())["modules"][design["top"]], Hierarchy(design)


class Hierarchy:
    """The RTL module of each instance path, from the instantiations in the sources. The elaborated
    design is flat already, so it no longer knows them."""

    def __init__(self, design):
        texts = {}
        for file in design["files"]:
            text = re.sub(r"//[^\n]*", "", (ROOT / file).read_text())
            found = re.search(r"\bmodule\s+(\w+)", text)
            if found:
                texts[found.group(1)] = text
        self.children = {}
        for module, text in texts.items():
            pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
            for kind, instance in re.findall(pattern, text, re.M):
                if kind in texts:
                    self.children[(module, instance)] = kind
        self.top = design["top"]

    def get(self, path):
        module = self.top
        for part in path.split(".") if path else []:
            module = self.children.get((module, re.sub(r"\[\d+\]$", "", part)), module)
        return module



class Names:
    """Verilog references and readable labels for the bits of the flattened netlist."""

    def __init__(self, module, instances):
        self.instances = instances
        self.public = defaultdict(list)
        self.any = {}
        self.wires = module["netnames"]
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                entry = (name, offset + index, len(net["bits"]))
                if not net.get("hide_name"):
                    self.public[bit].append(entry)
                self.any.setdefault(bit, entry)
        self.drivers = {}
        for cell in module["cells"].values():
            for port, bits in cell["connections"].items():
                if port in ("Y", "Q"):
                    for position, bit in enumerate(bits):
                        self.drivers[bit] = (cell, port, position)

    def name(self, bit, module=None):
        """The alias declared in the given RTL module, else the shortest public one."""
        aliases = self.public.get(bit)
        if not aliases:
            return self.any.get(bit)
        if module:
            own = [a for a in aliases if self.instances.get(a[0].rsplit(".", 1)[0] if "." in a[0] else "") == module]
            if own:
                return min(own, key=lambda a: len(a[0]))
        return min(aliases, key=lambda a: (a[0].count("."), len(a[0])))

    def text(self, bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        name, index, width = self.any[bit] if bit not in self.public else self.public[bit][0]
        return f"\\{name} " if width == 1 else f"\\{name} [{index}]"

    def label(self, bit, module=None, depth=2):
        if bit in ("0", "1"):
            return bit
        if bit in self.public:
            name, index, width = self.name(bit, module)
            return name if width == 1 else f"{name}[{index}]"
        return self.describe([bit], module, depth)

    def describe(self, bits, module, depth):
        """A hidden net as the operation that drives it, a few levels deep."""
        if all(b in ("0", "1") for b in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        if len(bits) > 1 or depth == 0 or bits[0] not in self.drivers:
            runs = []
            for bit in bits:
                if bit in ("0", "1"):
                    entry = ("'b", bit, 0)
                elif bit in self.public:
                    entry = self.name(bit, module)
                else:
                    entry = ("?", 0, 0)
                last = runs[-1] if runs else None
                if last and last[0] == entry[0] and entry[0] not in ("'b", "?") and entry[1] == last[2] + 1:
                    last[2] = entry[1]
                else:
                    runs.append([entry[0], entry[1], entry[1], entry[2]])
            parts = []
            for name, low, high, width in reversed(runs):
                if name == "'b":
                    parts.append(f"1'b{low}")
                elif name == "?" or width == 1 or (low == 0 and high == width - 1):
                    parts.append(name)
                else:
                    parts.append(f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]")
            return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"
        cell, port, _ = self.drivers[bits[0]]
        operation = cell["type"].lstrip("$")
        if "dff" in operation:
            return f"{operation}@{cell['attributes'].get('src', '?')}"
        inputs = [self.describe(cell["connections"][p], module, depth - 1)
                  for p in ("A", "B", "S") if p in cell["connections"]]
        return f"{operation}({', '.join(inputs)})"

    def net(self, name):
        if name not in self.wires:
            fail(f"no net {name} in the elaborated design")
        return f"\\{name} "


def register_groups(module, names):
    groups = {}
    ungated = 0
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if "dff" not in kind:
            continue
        width = int(cell["parameters"]["WIDTH"], 2)
        ports = cell["connections"]
        if kind in ("$dff", "$sdff"):
            ungated += width
            continue
        if kind not in ("$dffe", "$sdffe", "$sdffce"):
            fail(f"register {cell_name} of type {kind} is not handled")
        clock = ports["CLK"][0]
        enable = (ports["EN"][0], int(cell["parameters"]["EN_POLARITY"], 2))
        reset = (ports["SRST"][0], int(cell["parameters"]["SRST_POLARITY"], 2)) if kind == "$sdffe" else None
        source = Path(cell["attributes"].get("src", "").split(":")[0]).stem
        key = (clock, enable, reset)
        group = groups.setdefault(key, {"width": 0, "bits": [], "source": source})
        group["width"] += width
        group["bits"] += ports["Q"]
    result = []
    for (clock, enable, reset), group in groups.items():
        terms = [(enable[0], enable[1])] + ([reset] if reset else [])
        source = group["source"]
        condition = " | ".join(names.text(bit) if polarity else f"!{names.text(bit)}" for bit, polarity in terms)
        label = " | ".join(names.label(bit, source) if polarity else f"!{names.label(bit, source)}"
                           for bit, polarity in terms)
        registers = defaultdict(int)
        for bit in group["bits"]:
            found = names.name(bit, source)
            registers[found[0] if found else "?"] += 1
        paths = sorted(registers)
        prefix = paths[0].rsplit(".", 1)[0] if "." in paths[0] else ""
        while prefix and not all(p.startswith(prefix + ".") for p in paths):
            prefix = prefix.rsplit(".", 1)[0] if "." in prefix else ""
        result.append({"clock": names.label(clock, None, 0), "clock_text": names.text(clock), "width": group["width"],
                       "condition": condition, "label": label, "module": prefix or "(top)",
                       "registers": [(p[len(prefix) + 1:] if prefix else p, n) for p, n in sorted(registers.items())]})
    result.sort(key=lambda g: (g["module"], -g["width"], g["label"]))
    return result, ungated


# Macro enables from state known a cycle ahead

def macro_enables(module, names):
    macros = []
    for cell_name, cell in sorted(module["cells"].items()):
        master = cell["type"]
        if not master.startswith(("fakeram", "fakeregfile")):
            continue
        wrapper = cell_name.rsplit(".u_macro", 1)[0]
        select = names.text(cell["connections"]["ce_in"][0])
        lane = re.match(r"(u_back_end\.g_lane\[\d+\]\.u_lane)\.(u_\w+)$", wrapper)
        bank = re.match(r"(.*u_trap_merge)\.g_bank\[(\d)\]\.u_buffer$", wrapper)
        stage = re.match(r"(.*u_xform)\.g_stage\[(\d)\]\.u_stage$", wrapper)
        if lane and lane.group(2) in ("u_table_a", "u_table_b"):
            state = names.net(f"{lane.group(1)}.state")
            states = ("ST_SORT", "ST_SWEEP", "ST_EXTRA")
            enable = " || ".join(f"{state} == 3'd{LANE_STATES[s]}" for s in states)
            rule = "lane in " + ", ".join(states)
        elif lane and lane.group(2) == "u_bucket":
            state = names.net(f"{lane.group(1)}.state")
            pending = f"{names.net(lane.group(1) + '.u_new.next_read')} != {names.net(lane.group(1) + '.bucket_count')}"
            enable = f"{state} == 3'd0 || {state} == 3'd1 || {pending}"
            rule = "lane in ST_LOAD, ST_SORT, or bucket reads pending"
        elif bank:
            merge, index = bank.group(1), int(bank.group(2))
            write = names.net(f"{merge}.write_pointer")
            read = names.net(f"{merge}.read_pointer")
            enable = (f"({names.net(merge + '.stage_valid')} && {write}[0] == 1'b{index}) || "
                      f"({write} != {read} && {read}[0] == 1'b{index})")
            rule = "record staged for this bank, or queue not empty with this bank next to read"
        elif stage:
            enable = f"{names.net(stage.group(1) + '.slot_busy')}[{stage.group(2)}]"
            rule = "staging slot busy"
        elif wrapper.endswith("u_expander.u_stack"):
            expander = wrapper.rsplit(".", 1)[0]
            kind = names.net(f"{expander}.item_kind")
            enable = (f"{names.net(expander + '.item_valid')} && !{names.net(expander + '.stopped')} && "
                      f"({kind} == 3'd0 || {kind} == 3'd1)")
            rule = "place or pop record at the expander input"
        else:
            fail(f"no enable rule for macro {wrapper}")
        macros.append({"instance": wrapper, "master": master, "select": select, "enable": enable, "rule": rule})
    return macros


# Probes

def add_probes(build, design, probes):
    netlist = (build / "flat.v").read_text()
    reset = design["reset"]
    release = "posedge" if reset["active"] == "low" else "negedge"
    count = len(probes)
    lines = [
        "  // duty probes",
        "  longint unsigned duty_whole [0:%d];" % (count - 1),
        "  longint unsigned duty_span [0:%d];" % (count - 1),
        "  bit duty_in_span;",
        "  realtime duty_span_from;",
        "  initial begin",
        "    duty_in_span = 1'b0;",
        "    duty_span_from = 0.0;",
        f"    for (int i = 0; i < {count}; i++) begin",
        "      duty_whole[i] = 0;",
        "      duty_span[i] = 0;",
        "    end",
        "  end",
        f"  always @({release} {reset['port']}) begin",
        "    if (!duty_in_span) duty_span_from = $realtime;",
        "    duty_in_span = 1'b1;",
        "  end",
    ]
    by_clock = defaultdict(list)
    for index, probe in enumerate(probes):
        by_clock[probe["clock"]].append((index, probe["condition"]))
    for clock, members in by_clock.items():
        lines.append(f"  always @(posedge {clock}) begin")
        for index, condition in members:
            lines.append(f"    if ({condition}) begin")
            lines.append(f"      duty_whole[{index}] <= duty_whole[{index}] + 1;")
            lines.append(f"      if (duty_in_span) duty_span[{index}] <= duty_span[{index}] + 1;")
            lines.append("    end")
        lines.append("  end")
    lines += [
        "  final begin",
        '    $display("DUTY_SPAN %0.3f %0.3f", duty_span_from, $realtime);',
        f"    for (int i = 0; i < {count}; i++)",
        '      $display("DUTY %0d %0d %0d", i, duty_whole[i], duty_span[i]);',
        "  end",
    ]
    top = re.search(r"\nmodule " + re.escape(design["top"]) + r"\b", netlist)
    if top is None:
        fail("top module not found in the written netlist")
    end = netlist.index("\nendmodule", top.end())
    (build / "probed.v").write_text(netlist[:end] + "\n" + "\n".join(lines) + netlist[end:])


def build_bench(design, build, threads):
    models = sorted(str(p) for p in (ROOT / "rtl" / "sim").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", design["bench"]["top"], "-Mdir", build / "obj", "-o", "bench",
               build / "probed.v"] + models + [ROOT / f for f in design["bench"]["files"]]
    run(command, build / "verilator.log")


def run_bench(design, build, test, seed, count):
    period = design["clocks"][0]["period_ns"]
    log = build / f"run_seed{seed}.log"
    command = [build / "obj" / "bench", f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               f"+test={test}", f"+period_ns={period}"]
    with open(log, "w") as handle:
        try:
            subprocess.run([str(c) for c in command], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=design["bench"].get("seconds", 30) * 4)
        except subprocess.TimeoutExpired:
            fail(f"bench run timed out, see {log}")
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    duty = [line for line in lines if line.startswith("DUTY")]
    rest = [line for line in lines if not line.startswith("DUTY")]
    if not rest or rest[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"run of +test={test} did not reach its end with BENCH PASS, see {log}")
    if not any(line.startswith(f"test {test},") for line in lines):
        fail(f"run did not start test {test}, see {log}")
    span = [line.split() for line in duty if line.startswith("DUTY_SPAN")]
    counts = {}
    for line in duty:
        fields = line.split()
        if fields[0] == "DUTY":
            counts[int(fields[1])] = (int(fields[2]), int(fields[3]))
    if not span or len(counts) != count:
        fail(f"expected {count} probe counts, found {len(counts)}, see {log}")
    return counts, float(span[0][1]), float(span[0][2])


# Built clock gates

def gate_cells(module):
    """Every gate cell of the flat netlist, by the path of the instance that holds it."""
    return {name.rsplit(".", 1)[0]: cell for name, cell in module["cells"].items() if cell["type"] == GATE_CELL}


def gated_loads(module, gclk):
    """What a gate output clocks: macro instances, flop count and the flops' output bits."""
    macros = []
    flops = 0
    outputs = []
    for name, cell in module["cells"].items():
        for port, connected in cell["connections"].items():
            if gclk not in connected:
                continue
            kind = cell["type"]
            if kind == GATE_CELL and port == "GCLK":
                continue
            if kind.startswith(("fakeram", "fakeregfile")) and port == "clk":
                macros.append((name, cell))
            elif "dff" in kind and port == "CLK":
                flops += int(cell["parameters"]["WIDTH"], 2)
                outputs += cell["connections"]["Q"]
            else:
                fail(f"gated clock drives {kind} {name} pin {port}, which the prediction does not cover")
    return macros, flops, outputs


def built_gates(module, names, base_module):
    known = set(gate_cells(base_module))
    gates = []
    for path, cell in sorted(gate_cells(module).items()):
        if path in known:
            continue
        ports = cell["connections"]
        macros, flops, bits = gated_loads(module, ports["GCLK"][0])
        if macros and flops:
            fail(f"{path} clocks a macro and {flops} flops")
        if len(macros) > 1:
            fail(f"{path} clocks {len(macros)} macros")
        if not macros and not flops:
            fail(f"{path} clocks nothing")
        gate = {"instance": path, "clock": names.label(ports["CLK"][0], None, 0),
                "clock_text": names.text(ports["CLK"][0]),
                "open": f"{names.text(ports['ENA'][0])} || {names.text(ports['SE'][0])}",
                "gclk_text": names.text(ports["GCLK"][0]), "enable": names.label(ports["ENA"][0], None, 1),
                "flops": flops, "macro": None}
        registers = defaultdict(int)
        for bit in bits:
            found = names.name(bit)
            registers[found[0] if found else "?"] += 1
        gate["registers"] = ", ".join(f"{name}[{count}]" for name, count in sorted(registers.items()))
        if macros:
            gate["macro"] = macros[0][0]
            gate["master"] = macros[0][1]["type"]
            gate["select"] = names.text(macros[0][1]["connections"]["ce_in"][0])
        gates.append(gate)
    if not gates:
        fail("no clock gate that the base design does not have")
    return gates


def predict_built(args, design, build, module, names):
    base = json.loads((ROOT / args.base).read_text())
    (build / "base").mkdir(exist_ok=True)
    base_module, _ = elaborate(base, build / "base")
    gates = built_gates(module, names, base_module)

    # probes: edges of every gate clock, then per gate its open edges, the edges its output really
    # passes (the two must agree) and, for a macro, selected edges that it blocks
    clocks = sorted({g["clock_text"] for g in gates} | {names.net(design["clocks"][0]["port"])})
    core = names.net(design["clocks"][0]["port"])
    probes = [{"clock": c, "condition": "1'b1"} for c in clocks]
    for gate in gates:
        gate["probe"] = len(probes)
        probes.append({"clock": gate["clock_text"], "condition": gate["open"]})
        probes.append({"clock": gate["gclk_text"], "condition": "1'b1"})
        if gate["macro"]:
            probes.append({"clock": gate["clock_text"], "condition": f"({gate['select']}) && !({gate['open']})"})
    first, core_cycles, span_from, span_to, span_s = measure(args, design, build, probes, clocks, core)
    energy = energies(args, design["clocks"][0]["period_ns"])

    macro_total = 0.0
    bank_total = 0.0
    for gate in gates:
        edges = first[clocks.index(gate["clock_text"])]
        opened = first[gate["probe"]]
        passed = first[gate["probe"] + 1]
        if passed[1] != opened[1]:
            fail(f"{gate['instance']} passes {passed[1]} edges with its enable high on {opened[1]}")
        gate["edges"] = edges
        gate["opened"] = opened
        gate["blocked"] = edges[1] - opened[1]
        gate_w = energy["gate_fj"] * 1e-15 * edges[1] / span_s + energy["gate_leak_w"]
        if gate["macro"]:
            outside = first[gate["probe"] + 2]
            if outside[0]:
                fail(f"{gate['instance']} blocks {outside[0]} edges on which its macro is selected")
            pin_pj, pin_ff = macro_clock_energy(gate["master"])
            buffer_fj = buffer_energy(energy["buffer_library"], pin_ff, energy["volts"])
            own_w = max(energy["buffer_w"] or 0.0, buffer_fj * 1e-15 / (energy["period_ns"] * 1e-9))
            gate["cost_w"] = gate_w + own_w
            gate["saving_w"] = pin_pj * 1e-12 * gate["blocked"] / span_s - gate["cost_w"]
            macro_total += gate["saving_w"]
        else:
            gate["cost_w"] = gate_w
            gate["saving_w"] = gate["flops"] * energy["flop_used_fj"] * 1e-15 * gate["blocked"] / span_s - gate_w
            bank_total += gate["saving_w"]

    macro_gates = [g for g in gates if g["macro"]]
    bank_gates = [g for g in gates if not g["macro"]]
    out = [f"run +test={args.test}, core cycles whole {core_cycles[0]}, span {core_cycles[1]} "
           f"(from {span_from:.3f} ns to {span_to:.3f} ns)"]
    out += energy_lines(energy, macro_gates[0]["master"] if macro_gates else None)
    out.append("")
    out.append("gate\tkind\tclocks\tclock\tedges_span\topen_span\topen_duty\tblocked\tgate_uW\tsaving_uW\tenable")
    for gate in macro_gates + bank_gates:
        load = gate["macro"].rsplit(".", 1)[0] if gate["macro"] else f"{gate['flops']} flops"
        out.append(f"{gate['instance']}\t{'macro' if gate['macro'] else 'bank'}\t{load}\t{gate['clock']}"
                   f"\t{gate['edges'][1]}\t{gate['opened'][1]}\t{gate['opened'][1] / gate['edges'][1]:.4f}"
                   f"\t{gate['blocked']}\t{gate['cost_w'] * 1e6:.2f}\t{gate['saving_w'] * 1e6:.1f}\t{gate['enable']}")
    out.append("")
    out.append(f"new gates: {len(gates)}, base gates left out: {len(gate_cells(base_module))}")
    out.append(f"macro gates {len(macro_gates)}, saving {macro_total * 1e3:.3f} mW")
    out.append(f"bank gates {len(bank_gates)} on {sum(g['flops'] for g in bank_gates)} flops, "
               f"saving {bank_total * 1e3:.3f} mW")
    out.append(f"predicted total for the gates built {(macro_total + bank_total) * 1e3:.3f} mW")
    (build / "built.txt").write_text("\n".join(out) + "\n")
    with open(build / "built_banks.tsv", "w") as handle:
        handle.write("gate\tflops\tregisters\n")
        for gate in bank_gates:
            handle.write(f"{gate['instance']}\t{gate['flops']}\t{gate['registers']}\n")
    print("\n".join(out[:1] + out[-4:]))
    return 0


# Shared steps

def measure(args, design, build, probes, clocks, core):
    add_probes(build, design, probes)
    build_bench(design, build, args.threads)

    # Two runs from different random starts must agree after reset release, or some probe depends
    # on an unknown value. Before that the registers hold their random start, so whole-run counts may
    # differ by no more than the cycles ahead of the release.
    first, span_from, span_to = run_bench(design, build, args.test, 1, len(probes))
    second, _, _ = run_bench(design, build, args.test, 2, len(probes))
    core_cycles = first[clocks.index(core)]
    ahead = core_cycles[0] - core_cycles[1]
    differing = [i for i in first if first[i][1] != second[i][1] or abs(first[i][0] - second[i][0]) > ahead]
    if differing:
        fail(f"{len(differing)} probes differ between random starts (unknown values), first {differing[:5]}")
    stopped = [clock for index, clock in enumerate(clocks) if first[index][1] == 0]
    if stopped:
        fail(f"no cycles counted on {', '.join(stopped)}")
    span_s = (span_to - span_from) * 1e-9
    if span_s <= 0:
        fail("empty span after reset release")
    return first, core_cycles, span_from, span_to, span_s


def energies(args, period_ns):
    seq_library = read_text(SEQ_LIB)
    volts = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", seq_library).group(1))
    flops = flop_clock_energy(seq_library)
    flop_cell = min(flops, key=lambda c: flops[c][0])
    gate_fj, gate_pin_ff, gate_leak_w = gate_energy(seq_library, volts)
    calibration = None
    buffer_w = None
    if args.calibration:
        rows = [line.split("\t") for line in Path(args.calibration).read_text().splitlines()[1:]]
        quiet = [float(r[2]) for r in rows if r[1] == "SDFHx1_ASAP7_75t_L" and r[0].startswith("u_back_end.")]
        buffers = [float(r[5]) for r in rows if r[0].startswith("sram_clkbuf_")]
        if not quiet or not buffers:
            fail(f"no back-end flops or macro clock buffers in {args.calibration}")
        calibration = min(quiet) * period_ns * 1e-9 * 1e15
        buffer_w = max(buffers)
    flop_fj = flops[flop_cell][0]
    return {"volts": volts, "period_ns": period_ns, "flops": flops, "flop_cell": flop_cell, "flop_fj": flop_fj,
            "calibration": calibration, "flop_used_fj": min(flop_fj, calibration) if calibration else flop_fj,
            "gate_fj": gate_fj, "gate_pin_ff": gate_pin_ff, "gate_leak_w": gate_leak_w, "buffer_w": buffer_w,
            "buffer_library": read_text(BUF_LIB)}


def energy_lines(energy, master):
    flops = energy["flops"]
    flop_cell = energy["flop_cell"]
    out = [f"flop clock pin {energy['flop_fj']:.4f} fJ ({flop_cell}, CLK, when {flops[flop_cell][1]}, rise + fall, "
           f"VDD + VSS groups, smallest entry up to {SLEW_CAP_PS:.0f} ps)"]
    if energy["calibration"]:
        out.append(f"flop clock pin from the sign-off's quietest back-end SDFHx1: {energy['calibration']:.4f} fJ")
    out.append(f"flop clock pin used {energy['flop_used_fj']:.4f} fJ a cycle")
    out.append(f"gate {GATE_CELL} {energy['gate_fj']:.4f} fJ a cycle (CLK and GCLK internal, largest entry, worse "
               f"of enabled and disabled, plus CLK pin {energy['gate_pin_ff']:.4f} fF at {energy['volts']} V), "
               f"leakage {energy['gate_leak_w'] * 1e6:.4f} uW")
    if master:
        buffer_fj = buffer_energy(energy["buffer_library"], macro_clock_energy(master)[1], energy["volts"])
        out.append(f"macro clock buffer {MACRO_BUFFER} {buffer_fj * 1e-15 / (energy['period_ns'] * 1e-9) * 1e6:.2f} "
                   f"uW (Y internal, largest entry at the macro pin load, plus pin and load capacitance)")
        if energy["buffer_w"]:
            out.append(f"macro clock buffer from the sign-off's largest sram_clkbuf total: "
                       f"{energy['buffer_w'] * 1e6:.2f} uW; the larger figure is charged")
    return out


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/duty")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--calibration", help="per-instance power table of a sign-off power run (instances.tsv)")
    parser.add_argument("--built", action="store_true",
                        help="predict the saving of the clock gates that the design has and the base has not")
    parser.add_argument("--base", default="design.json", help="with --built, the design whose gates are not new")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    period_ns = design["clocks"][0]["period_ns"]

    module, instances = elaborate(design, build)
    names = Names(module, instances)
    if args.built:
        return predict_built(args, design, build, module, names)
    groups, ungated = register_groups(module, names)
    macros = macro_enables(module, names)

    # probes: clock edges, then macro select, enable, select outside enable, then group conditions
    clocks = sorted({g["clock_text"] for g in groups} | {names.net(design["clocks"][0]["port"])})
    probes = [{"clock": c, "condition": "1'b1"} for c in clocks]
    core = names.net(design["clocks"][0]["port"])
    for macro in macros:
        macro["probes"] = len(probes)
        probes += [{"clock": core, "condition": macro["select"]},
                   {"clock": core, "condition": macro["enable"]},
                   {"clock": core, "condition": f"({macro['select']}) && !({macro['enable']})"}]
    for group in groups:
        group["probe"] = len(probes)
        probes.append({"clock": group["clock_text"], "condition": group["condition"]})
    first, core_cycles, span_from, span_to, span_s = measure(args, design, build, probes, clocks, core)

    # energies
    energy = energies(args, period_ns)
    flop_used_fj = energy["flop_used_fj"]
    gate_fj = energy["gate_fj"]
    gate_leak_w = energy["gate_leak_w"]

    rows = []
    macro_total = 0.0
    for macro in macros:
        pin_pj, pin_ff = macro_clock_energy(macro["master"])
        buffer_fj = buffer_energy(energy["buffer_library"], pin_ff, energy["volts"])
        own_w = max(energy["buffer_w"] or 0.0, buffer_fj * 1e-15 / (period_ns * 1e-9))
        base = macro["probes"]
        select, enable, outside = first[base], first[base + 1], first[base + 2]
        if outside[0]:
            fail(f"{macro['instance']} is selected in {outside[0]} cycles outside its enable")
        idle = core_cycles[1] - enable[1]
        gate_w = gate_fj * 1e-15 * core_cycles[1] / span_s + gate_leak_w
        saving_w = pin_pj * 1e-12 * idle / span_s - gate_w - own_w
        macro_total += saving_w
        rows.append((macro, select, enable, pin_pj, idle, gate_w + own_w, saving_w))

    candidates = []
    bank_total = 0.0
    for group in groups:
        count = first[group["probe"]]
        own_edges = first[clocks.index(group["clock_text"])]
        idle = own_edges[1] - count[1]
        group["loads"] = count
        group["edges"] = own_edges
        # A clock of its own counts its own cycles; the gated core clock counts core cycles.
        own_clock = group["clock"] in [c["port"] for c in design["clocks"][1:]]
        reference = own_edges[1] if own_clock else core_cycles[1]
        group["duty"] = count[1] / reference
        group["idle_share"] = idle / reference
        gate_w = gate_fj * 1e-15 * own_edges[1] / span_s + gate_leak_w
        group["saving_w"] = group["width"] * flop_used_fj * 1e-15 * idle / span_s - gate_w
        group["candidate"] = (group["width"] >= MIN_FLOPS and group["idle_share"] >= MIN_IDLE
                              and group["saving_w"] > 0)
        if group["candidate"]:
            candidates.append(group)
            bank_total += group["saving_w"]

    # tables
    out = []
    out.append(f"run +test={args.test}, core cycles whole {core_cycles[0]}, span {core_cycles[1]} "
               f"(from {span_from:.3f} ns to {span_to:.3f} ns)")
    out += energy_lines(energy, macros[0]["master"])
    out.append("")
    out.append("macro\tmaster\tce_whole\tce_span\tenable_whole\tenable_span\tce_duty_whole\tce_duty_span"
               "\tenable_duty_whole\tenable_duty_span\tclock_pJ_cycle\tidle_cycles\tgate_uW\tsaving_uW\tenable")
    for macro, select, enable, pin_pj, idle, cost_w, saving_w in rows:
        out.append(f"{macro['instance']}\t{macro['master']}\t{select[0]}\t{select[1]}\t{enable[0]}\t{enable[1]}"
                   f"\t{select[0] / core_cycles[0]:.4f}\t{select[1] / core_cycles[1]:.4f}"
                   f"\t{enable[0] / core_cycles[0]:.4f}\t{enable[1] / core_cycles[1]:.4f}\t{pin_pj:.3f}\t{idle}"
                   f"\t{cost_w * 1e6:.2f}\t{saving_w * 1e6:.1f}\t{macro['rule']}")
    out.append("")
    out.append(f"macros total saving {macro_total * 1e3:.3f} mW")
    out.append(f"register groups: {len(groups)} with an enable, {sum(g['width'] for g in groups)} flops; "
               f"{ungated} flops load every cycle")
    out.append(f"candidate banks ({MIN_FLOPS} flops or more, idle on {MIN_IDLE:.0%} of cycles or more): "
               f"{len(candidates)}, {sum(g['width'] for g in candidates)} flops, saving {bank_total * 1e3:.3f} mW")
    out.append(f"predicted total {(macro_total + bank_total) * 1e3:.3f} mW")
    (build / "duty.txt").write_text("\n".join(out) + "\n")

    with open(build / "groups.tsv", "w") as handle:
        handle.write("group\tmodule\tregisters\twidth\tclock\tcondition\tloads_span\tclock_edges_span"
                     "\tduty\tidle_share\tpredicted_uW\tcandidate\tcondition_nets\n")
        for number, group in enumerate(groups):
            if group["width"] < MIN_FLOPS:
                continue
            registers = ", ".join(f"{name}[{bits}]" for name, bits in group["registers"])
            handle.write(f"G{number:03d}\t{group['module']}\t{registers}\t{group['width']}\t{group['clock']}"
                         f"\t{group['label']}\t{group['loads'][1]}\t{group['edges'][1]}\t{group['duty']:.4f}"
                         f"\t{group['idle_share']:.4f}\t{group['saving_w'] * 1e6:.2f}"
                         f"\t{'yes' if group['candidate'] else 'no'}\t{' '.join(group['condition'].split())}\n")
    print("\n".join(out[:6] + out[-5:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
