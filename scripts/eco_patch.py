#!/usr/bin/env python3
"""Netlist patch of the edge-order ECO on the routed base, written as Tcl lists for the layout step.

The tie-break cells go in by hand at every lane compare, on the kept arrival_first nets. New and changed
registers take their next-state cones from the ECO synthesis: a net of that cone is reused where the patched
base already has a net with the same values on a random simulation and the same sources, and its gate is
copied otherwise. The lane key registers copy the gates of the entry registers that they shadow.
"""
import argparse
import fnmatch
import glob
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Library, Netlist, Simulation, random_sources, supports  # noqa: E402

LANES = 4
COMPACT = False
WIDTH = 4096
# A net whose random values are almost all equal (a wide decode, say) can match another by chance. Such a net
# is reused from the base only where exactly the same registers and ports feed it, and never below a few
# differing values; its gate is copied otherwise.
RARE = WIDTH // 64
FEWEST = 8
# The first levels of a copied cone reuse only base nets that exactly the same registers and ports feed: a net
# with one more source can differ from the ECO net behind a rare condition (a new piece that goes first, say).
STRICT_LEVELS = 3

# Key bit 8 is the entry's winding bit, and every key register of the RTL loads with its entry. The base
# dropped the key copies as unread. Those of the stage, the bucket queue and the sort merge come back as a
# copy of the next-state gates of their entry register, with the entry registers beside them swapped for key
# registers.
# The equivalence proof needs them as registers of their own: it does not reliably pair a key register of the
# RTL with its entry register.
MIRRORS = [
    (r"(u_lane\.)stage_key\[8\]$", r"\1stage_entry[89]"),
    (r"(u_new\.)key\[(\d)\]\[8\]$", r"\1data[\2][89]"),
    (r"(u_merge\.)([ab])_key\[8\]$", r"\1\2_data[89]"),
    (r"(u_merge\.)([ab])_key\[44\]$", r"\1\2_data[217]"),
    (r"(u_merge\.)([ab])_key\[80\]$", r"\1\2_data[345]"),
]
# The compact patch of the 1 GHz grade also takes the ordering window's keys from their entry registers.
COMPACT_MIRRORS = [
    (r"(u_window\.)(lo|hi)_key\[8\]$", r"\1\2_data[89]"),
]
# Largest copy of an entry register's own gates
MIRROR_CELLS = 6

# Compare sites of a lane: the kept net prefix, then what the RTL gives as a[8] and b[8]. The two carry
# compares of the insertion select share their arrival part, and so their tie-break. Synthesis keeps the
# shared net under either name.
SITES = [
    ("u_insert.u_new_vs_carry*", "u_new.key[0][8]", "table_entry[89]"),
    ("u_window.u_in_vs_lo", "stage_key[8]", "u_window.lo_key[8]"),
    ("u_window.u_in_vs_hi", "stage_key[8]", "u_window.hi_key[8]"),
    ("u_descent", "written_key[8]", "previous_key[8]"),
    ("u_sort.u_merge.u_heads", "u_sort.u_merge.a_key[8]", "u_sort.u_merge.b_key[8]"),
]
HEADER = "u_back_end.u_swath_ctrl.edge_order"
# The header copy drives the edge-order buffers of all four lanes, across the whole lane array, so it takes
# the strongest scan flop. With the weakest one the slew at the far buffers was 365 ps at SS, over 320.
HEADER_MASTER = "SDFHx4_ASAP7_75t_L"

# Where each new register starts: beside a register of the base that does the same job. A lane's key bit 8
# goes beside the bit below it.
ANCHORS = {
    "u_regs.control_edge_order": "u_regs.control[0]",
    "u_status_cdc.u_edge_order_sync.meta": "u_status_cdc.u_enable_sync.meta",
    "u_status_cdc.u_edge_order_sync.stable": "u_status_cdc.u_enable_sync.stable",
    HEADER: "u_back_end.u_swath_ctrl.state[0]",
}

# Cells of the tie-break and the edge-order distribution
CELLS = {"OR": "OR2x2_ASAP7_75t_L", "NOR": "NOR2x1_ASAP7_75t_L", "MAJ": "MAJx2_ASAP7_75t_L",
               "INV": "INVx1_ASAP7_75t_L", "BUF": "BUFx4_ASAP7_75t_L"}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_registers(path):
    """Instance (database spelling) to RTL register, for kept registers."""
    instance_of = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            instance_of[fields[0]] = escape(fields[2])
    return instance_of


def read_locations(path):
    locations = {}
    pattern = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return locations


def mirror(source):
    for pattern, replacement in MIRRORS + (COMPACT_MIRRORS if COMPACT else []):
        if re.search(pattern, source):
            return re.sub(pattern, replacement, source)
    return None


def popcount(value):
    return bin(value).count("1")


class Patch:
    def __init__(self, base, library, simulation, locations):
        self.base = base
        self.library = library
        self.sim = simulation
        self.locations = locations
        self.new_nets = []
        self.new_cells = []
        self.new_flops = []
        self.moves = []
        self.removed = []
        self.port_nets = []
        self.count = 0
        self.by_value = {}
        self.support = {}

    def index_values(self):
        self.by_value = {}
        mask = self.sim.mask
        for net, value in self.sim.values.items():
            driver = self.base.driver.get(net)
            if net.startswith("1'b") or driver is None or not driver[0]:
                continue
            if FEWEST <= popcount(value) <= WIDTH - FEWEST:
                self.by_value.setdefault(value, []).append(net)
        self.mask = mask

    def net(self, stem):
        self.count += 1
        name = f"eco_{stem}_{self.count}"
        self.new_nets.append(name)
        return name

    def add_cell(self, name, master, pins):
        self.base.insts[name] = [master, dict(pins)]
        for pin, net in pins.items():
            if self.library.is_output(master, pin):
                self.base.driver[net] = (name, pin)
            else:
                self.base.loads.setdefault(net, []).append((name, pin))
        self.sim.evaluate(name)
        mask = 0
        for pin, net in pins.items():
            if not self.library.is_output(master, pin):
                mask |= self.support.get(net, 0)
        for pin, net in pins.items():
            if self.library.is_output(master, pin):
                self.support.setdefault(net, mask)
        for pin, net in pins.items():
            if self.library.is_output(master, pin) and net in self.sim.values:
                value = self.sim.values[net]
                if FEWEST <= popcount(value) <= WIDTH - FEWEST:
                    self.by_value.setdefault(value, []).append(net)

    def cell(self, stem, master, pins, output="Y"):
        self.count += 1
        name = f"eco_{stem}_{self.count}"
        out = self.net(stem)
        pins = dict(pins)
        pins[output] = out
        self.new_cells.append((name, master, pins))
        self.add_cell(name, master, pins)
        return out

    def move(self, inst, pin, net):
        old = self.base.insts[inst][1][pin]
        self.base.loads[old].remove((inst, pin))
        self.base.insts[inst][1][pin] = net
        self.base.loads.setdefault(net, []).append((inst, pin))
        self.moves.append((inst, pin, net))

    def location(self, inst):
        return self.locations.get(inst)

    def nearest(self, nets, anchor):
        if len(nets) == 1:
            return nets[0]
        if anchor is None:
            anchor = (0, 0)

        # A register's own output goes first, ahead of the hold buffers that repair put after it.
        def distance(net):
            driver = self.base.driver.get(net, ("", ""))[0]
            where = self.location(driver)
            if where is None:
                return (1, float("inf"))
            return (0 if driver in self.base.insts and self.base.is_register(driver) else 1,
                    abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]))
        return min(nets, key=distance)

    def find(self, value, anchor, support=None, exact=False):
        """A net with these values, fed by exactly these sources or, unless exact, by at least these. A rare
        value needs exactly its sources."""
        ones = popcount(value)
        if ones < RARE or ones > WIDTH - RARE:
            if support is None:
                return None
            exact = True
        nets = self.by_value.get(value, [])
        if support is not None:
            same = [net for net in nets if self.support.get(net, 0) == support]
            wider = [net for net in nets if support & ~self.support.get(net, 0) == 0]
            nets = same if exact or same else wider
        return self.nearest(nets, anchor) if nets else None


def clock_source(netlist, net):
    """Port or clock gate at the root of a clock net, through buffers."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if not inst:
            return pin
        master = netlist.insts[inst][0]
        if master in netlist.library.clock_gates:
            return inst
        pins = netlist.insts[inst][1]
        if "A" not in pins:
            return None
        net = pins["A"]


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        raise SystemExit(f"ECO PATCH FAIL: no scan twin for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


# Dual of each AND-OR gate on complemented inputs: AO22(a, b, c, d) = OAI22(!a, !b, !c, !d)
DUALS = {"AO21": "OAI21x1", "AO22": "OAI22x1", "AO32": "OAI32xp33", "AO33": "OAI33xp33", "AO221": "OAI221xp5",
         "AO222": "OAI222xp33", "AO331": "OAI331xp33", "AO332": "OAI332xp33", "AND2": "NOR2x1", "AND3": "NOR3xp33",
         "OR2": "NAND2x1", "OR3": "NAND3xp33", "OA21": "AOI21x1", "OA22": "AOI22x1", "OA211": "AOI211x1",
         "OA222": "AOI222xp33", "OA331": "AOI331xp33", "OA332": "AOI332xp33", "OA33": "AOI33xp33"}


def absorb_inverters(patch, library, qn_of):
    """Turns the readers of a new register's true value into their duals on its QN, and drops the inverter
    once nothing reads it. A reader turns only where the complement of each of its other inputs is at hand."""
    base, sim = patch.base, patch.sim
    mask = sim.mask
    registers = set(qn_of.values())
    true_of = {}
    for name, master, pins in patch.new_cells:
        if master.startswith("INV") and pins.get("A") in registers:
            true_of[pins["Y"]] = pins["A"]
    qn_true = {qn: true for true, qn in true_of.items()}
    turned = 0
    for index, (name, master, pins) in enumerate(patch.new_cells):
        kind = master.split("_")[0]
        dual = DUALS.get(re.sub(r"x\d+$", "", kind))
        if not dual or not any(net in true_of for net in pins.values()):
            continue
        dual = f"{dual}_ASAP7_75t_L"
        if dual not in library.outputs:
            continue
        output = [pin for pin in pins if library.is_output(master, pin)]
        if len(output) != 1 or set(library.outputs[dual]) != {"Y"}:
            continue
        anchor = patch.location(name)
        complements = {}
        for pin, net in pins.items():
            if pin == output[0]:
                continue
            if net in true_of:
                complements[pin] = true_of[net]
            elif net in qn_true:
                complements[pin] = qn_true[net]
            elif net in ("1'b0", "1'b1"):
                complements[pin] = "1'b1" if net == "1'b0" else "1'b0"
            else:
                found = patch.find(~sim.values.get(net, 0) & mask, anchor, patch.support.get(net), exact=True)
                if found is None:
                    break
                complements[pin] = found
        else:
            complements[output[0] if output[0] == "Y" else "Y"] = pins[output[0]]
            patch.new_cells[index] = (name, dual, complements)
            base.insts[name] = [dual, dict(complements)]
            turned += 1
    base.index()
    dropped = []
    for true in true_of:
        if base.loads.get(true):
            continue
        inverter = base.driver[true][0]
        dropped.append(inverter)
        del base.insts[inverter]
        patch.new_nets.remove(true)
    patch.new_cells = [cell for cell in patch.new_cells if cell[0] not in dropped]
    base.index()
    print(f"Duals on QN: {turned} gates, {len(dropped)} of {len(true_of)} true-value inverters dropped")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--base-registers", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco", required=True, help="synthesized ECO netlist")
    parser.add_argument("--eco-registers", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", metavar="PATTERN",
                        help="cells of the base that are spares, which the patch neither reads nor reuses")
    parser.add_argument("--compact", action="store_true",
                        help="mirror the window keys too, and copy only the gates that a key register reaches")
    args = parser.parse_args()
    global COMPACT
    COMPACT = args.compact

    libraries = []
    for flavor in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += glob.glob(f"{args.liberty_dir}/asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*")
    library = Library(libraries + args.macro_libs)
    base = Netlist(args.base, library)
    if args.spares:
        spares = [name for name in base.insts if fnmatch.fnmatchcase(name, args.spares)]
        for name in spares:
            del base.insts[name]
        base.index()
        print(f"Spares left out of the base: {len(spares)}")
    eco = Netlist(args.eco, library)
    locations = read_locations(args.base_def)
    report = []

    # Random states
    # Both netlists take the same values at registers of the same RTL name, at ports and at macro outputs.
    base_instance = read_registers(args.base_registers)
    eco_instance = read_registers(args.eco_registers)
    eco_source = {instance: source for source, instance in eco_instance.items()}
    base_source = {instance: source for source, instance in base_instance.items()}
    missing = [name for name in base.registers() if name not in base_source]
    if missing:
        raise SystemExit(f"ECO PATCH FAIL: {len(missing)} base registers are not in the register record, "
                         f"such as {missing[:3]}")

    def shared(key, source_of):
        if key[0] == "register":
            return ("register", source_of[key[1]])
        return key

    values, _ = random_sources(1, WIDTH)
    eco_sim = Simulation(eco, WIDTH, lambda key: values(shared(key, eco_source))).run()
    base_sim = Simulation(base, WIDTH, lambda key: values(shared(key, base_source))).run()
    patch = Patch(base, library, base_sim, locations)
    patch.index_values()

    # What feeds each net, as a bit mask over the registers, ports and macro outputs that both netlists share.
    # A base net stands in for an ECO net only when everything behind the ECO net reaches it too: a change
    # behind a rare condition (a decode of the CONTROL address, say) does not show on random states, but it
    # leaves the ECO net with a source that the base net lacks. Synthesis may drop a path that cancels, so
    # the base can reach more.
    source_bit = {}

    def source_nets(netlist, source_of):
        found = {}
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if not library.is_output(master, pin):
                    continue
                if netlist.is_register(name):
                    key = ("register", source_of[name])
                elif master not in library.functions_of_masters:
                    key = ("macro", name, pin)
                else:
                    continue
                found[net] = 1 << source_bit.setdefault(key, len(source_bit))
        for port, direction in netlist.ports.items():
            if direction == "input":
                found[port] = 1 << source_bit.setdefault(("port", port), len(source_bit))
        return found

    eco_support = supports(eco, source_nets(eco, eco_source))
    patch.support = supports(base, source_nets(base, base_source))

    def source_mask(sources):
        mask = 0
        for source in sources:
            mask |= 1 << source_bit.setdefault(("register", source), len(source_bit))
        return mask

    def register_value(source):
        return values(("register", source))

    # New registers
    new_sources = [source for source in eco_instance if source not in base_instance]
    report.append(f"New registers: {len(new_sources)}")
    qn_of = {}
    for source in sorted(new_sources):
        instance = eco_instance[source]
        master, pins = eco.insts[instance]
        clock = clock_source(eco, pins["CLK"])
        qn = patch.net("qn")
        sibling = re.sub(r"\[(\d+)\]$", lambda match: f"[{int(match.group(1)) - 1}]", source)
        anchor = patch.location(base_instance.get(ANCHORS.get(source, sibling), ""))
        if anchor is None:
            raise SystemExit(f"ECO PATCH FAIL: no base register to place {source} beside")
        flop_master = HEADER_MASTER if source == HEADER else scan_twin(master)
        patch.new_flops.append((instance, flop_master, clock, {"QN": qn}, anchor))
        base_source[instance] = source
        # The model's clock and scan pins stand in for the leaf and chain that the layout step connects.
        patch.add_cell(instance, flop_master, {"QN": qn, "CLK": clock, "SE": "scan_en", "SI": "1'b0"})
        base_sim.values[qn] = ~register_value(source) & base_sim.mask
        patch.by_value.setdefault(base_sim.values[qn], []).append(qn)
        patch.support[qn] = source_mask([source])
        qn_of[source] = qn
        report.append(f"  {source} ({clock})")

    # Edge order into each lane
    header_qn = qn_of.get(HEADER)
    if header_qn is None:
        raise SystemExit(f"ECO PATCH FAIL: {HEADER} is not a new register of the ECO synthesis")
    lane_order = [patch.cell(f"edge_order_lane{lane}", CELLS["BUF"], {"A": header_qn}) for lane in range(LANES)]

    # The compare sites of the ECO synthesis, found by their kept arrival parts, must be those listed above.
    expected = {f"u_back_end.g_lane[{lane}].u_lane.{site}" for lane in range(LANES) for site, _, _ in SITES}
    arrival_of = {}
    for name, netlist in (("ECO synthesis", eco), ("base", base)):
        kept_nets = {re.sub(r"carry[01]$", "carry*", net.replace("\\", "")[:-len(".arrival_first")]): net
                     for net in netlist.driver if net.endswith(".arrival_first")}
        if netlist is eco:
            eco_arrival = kept_nets
        else:
            arrival_of = dict(kept_nets)
        found = set(kept_nets)
        if netlist is base:
            found |= set(expected) - found
        if found != expected:
            raise SystemExit(f"ECO PATCH FAIL: compare sites of the {name} differ from the list: "
                             f"{sorted(found ^ expected)[:6]}")

    # Layout repair can rebuild the gate of a kept arrival part under a new net name. Such a site's arrival part
    # is the base net with the values and sources of the ECO synthesis's, which meets the site's kept x_equal
    # at one gate.
    for site in sorted(expected - set(arrival_of)):
        eco_net = eco_arrival[site]
        x_equal = [net for net in base.loads if net.replace("\\", "").startswith(site.replace("*", ""))
                   and net.endswith(".x_equal")]
        candidates = [net for net in patch.by_value.get(eco_sim.values[eco_net], [])
                      if patch.support.get(net, 0) == eco_support.get(eco_net, -1)]
        meets = [net for net in candidates
                 if {inst for inst, _ in base.loads.get(net, [])} & {inst for x in x_equal for inst, _ in base.loads[x]}]
        if len(meets) != 1:
            raise SystemExit(f"ECO PATCH FAIL: no single arrival part of {site} in the base "
                             f"({len(candidates)} nets alike, {len(meets)} beside its x_equal)")
        arrival_of[site] = meets[0]
        report.append(f"Arrival part of {site} found by its values: {meets[0]}")

    # Tie-break at each compare
    # tie_first = MAJ(!(a8 & edge_order), b8 & edge_order, arrival_first) equals the RTL's select: with the
    # order off, or with equal leaving bits, the first two inputs differ and the arrival part decides.
    mask = base_sim.mask
    sites_done = 0
    site_sources = {HEADER}
    for lane in range(LANES):
        prefix = f"u_back_end.g_lane[{lane}].u_lane."
        order_n = lane_order[lane]
        shared_first = {}
        for site, first, second in SITES:
            kept = arrival_of[prefix + site]
            anchor = patch.location(base.driver[kept][0])

            def operand_n(name):
                if name == "table_entry[89]":
                    sources = [prefix + part for part in ("read_b", "table_a_captured[89]", "table_b_captured[89]")]
                    read_b, a, b = (register_value(source) for source in sources)
                    value = (read_b & b) | (~read_b & a)
                else:
                    sources = [prefix + name]
                    value = register_value(sources[0])
                site_sources.update(sources)
                # Only a net fed by exactly these registers will do: another one with the same values may lie
                # behind the compare itself, and would close a loop through the tie-break.
                exact = source_mask(sources)
                found = patch.find(~value & mask, anchor, exact, exact=True)
                if found:
                    return found
                found = patch.find(value & mask, anchor, exact, exact=True)
                if found:
                    return patch.cell("leaving_n", CELLS["INV"], {"A": found})
                if name != "table_entry[89]":
                    raise SystemExit(f"ECO PATCH FAIL: no net carries {prefix + name} at {site}")
                read_b_n = patch.find(~read_b & mask, anchor, source_mask(sources[:1]), exact=True)
                read_b_p = patch.find(read_b & mask, anchor, source_mask(sources[:1]), exact=True)
                if read_b_p is None:
                    read_b_p = patch.cell("read_b", CELLS["INV"], {"A": read_b_n})
                table_a_n = patch.find(~a & mask, anchor, source_mask(sources[1:2]), exact=True)
                table_b_n = patch.find(~b & mask, anchor, source_mask(sources[2:]), exact=True)
                return patch.cell("leaving_n", "AO22x1_ASAP7_75t_L",
                                  {"A1": read_b_p, "A2": table_b_n, "B1": read_b_n, "B2": table_a_n})

            if first not in shared_first:
                shared_first[first] = patch.cell("a_entering", CELLS["OR"],
                                                 {"A": operand_n(first), "B": order_n})
            b_leaving = patch.cell("b_leaving", CELLS["NOR"], {"A": operand_n(second), "B": order_n})
            loads = list(base.loads.get(kept, []))
            tie = patch.cell("tie_first", CELLS["MAJ"], {"A": shared_first[first], "B": b_leaving, "C": kept})
            for inst, pin in loads:
                patch.move(inst, pin, tie)
            sites_done += 1
    report.append(f"Compare sites: {sites_done} in {LANES} lanes")

    # Values after the tie-break, for the cones below
    base.index()
    base_sim.values = {"1'b0": 0, "1'b1": mask}
    base_sim.run()
    patch.index_values()
    patch.support = supports(base, source_nets(base, base_source))

    # New registers away from the compares, for the registers whose next state changes. The registers of the
    # tie-break are left out, because whether a path from a compare survives differs between the two
    # syntheses.
    control_sources = sorted(source for source in qn_of if source not in site_sources)
    bits = {source: 1 << index for index, source in enumerate(control_sources)}
    eco_control = supports(eco, {eco.insts[eco_instance[source]][1]["QN"]: bit for source, bit in bits.items()})
    base_control = supports(base, {qn_of[source]: bit for source, bit in bits.items()})

    def support_anchor(net, limit=400):
        seen, stack, points = set(), [net], []
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = eco.driver.get(net)
            if not driver or not driver[0]:
                continue
            inst = driver[0]
            if eco.is_register(inst):
                source = eco_source.get(inst, "")
                where = patch.location(base_instance.get(source, ""))
                if where:
                    points.append(where)
                continue
            master, pins = eco.insts[inst]
            stack += [n for p, n in pins.items() if not library.is_output(master, p)]
        if not points:
            return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    copied = {}
    port_buffers = {}

    def realize(net, anchor, level=0):
        if net in copied:
            return copied[net]
        value = eco_sim.values[net]
        driver = eco.driver.get(net)
        if net.startswith("1'b"):
            return net
        if driver and not driver[0]:
            port = driver[1]
            found = patch.find(value, anchor, 0)
            if found:
                copied[net] = found
                return found
            if port not in port_buffers:
                patch.port_nets.append(port)
                port_buffers[port] = patch.cell("port_buffer", CELLS["BUF"], {"A": port})
            copied[net] = port_buffers[port]
            return copied[net]
        inst = driver[0]
        if eco.is_register(inst):
            source = eco_source[inst]
            if source in qn_of:
                copied[net] = qn_of[source]
                return copied[net]
            found = patch.find(value, anchor, 0)
            if not found:
                raise SystemExit(f"ECO PATCH FAIL: no base net for register {source}")
            copied[net] = found
            return found
        found = patch.find(value, anchor, eco_support.get(net, 0), exact=level < STRICT_LEVELS)
        if found:
            copied[net] = found
            return found
        master, pins = eco.insts[inst]
        if master.startswith("BUF"):
            copied[net] = realize(pins["A"], anchor)
            return copied[net]
        inputs = {pin: realize(n, anchor, level + 1)
                  for pin, n in pins.items() if not library.is_output(master, pin)}
        if master.startswith("INV") and inputs["A"] in qn_of.values():
            copied[net] = inverted(master, inputs["A"])
            return copied[net]
        outputs = [pin for pin in pins if library.is_output(master, pin)]
        if len(outputs) != 1:
            raise SystemExit(f"ECO PATCH FAIL: cannot copy {master} {inst} with outputs {outputs}")
        result = patch.cell("cone", master, inputs, output=outputs[0])
        copied[net] = result
        return result

    # D pins that differ between the ECO synthesis and the patched base
    changed = []
    for source, instance in eco_instance.items():
        if source in qn_of or source not in base_instance:
            continue
        eco_d = eco.insts[instance][1].get("D")
        base_d = base.insts[base_instance[source]][1].get("D")
        if eco_sim.values.get(eco_d) != base_sim.values.get(base_d):
            changed.append(f"{source} (values)")
        elif eco_control.get(eco_d, 0) & ~base_control.get(base_d, 0):
            changed.append(f"{source} (new registers {eco_control.get(eco_d, 0):x} against "
                           f"{base_control.get(base_d, 0):x})")
    report.append(f"Registers whose next state changes: {len(changed)}")
    if len(changed) > 8:
        print("\n".join(report + changed[:20]))
        raise SystemExit("ECO PATCH FAIL: the tie-break leaves more registers changed than the patch expects")
    changed = [entry.split(" (")[0] for entry in changed]
    for source in changed:
        report.append(f"  {source}")

    # One inverter serves every reader of a new register's true value.
    true_value = {}

    def inverted(master, net):
        if net not in true_value:
            true_value[net] = patch.cell("true", master, {"A": net})
        return true_value[net]

    # Key registers beside their entry registers
    swapped = {}
    for source in qn_of:
        entry = mirror(source)
        if entry:
            swapped[base.insts[base_instance[entry]][1]["QN"]] = qn_of[source]

    def copy_entry_gates(source):
        entry = base_instance[mirror(source)]
        d_net = base.insts[entry][1]["D"]
        cone, stack = [], [d_net]
        while stack:
            net = stack.pop()
            inst = base.driver.get(net, ("", ""))[0]
            if not inst or inst in cone or base.is_register(inst):
                continue
            master, pins = base.insts[inst]
            if master not in library.functions_of_masters:
                continue
            outputs = [n for p, n in pins.items() if library.is_output(master, p)]
            if net != d_net and any(load[0] not in cone for n in outputs for load in base.loads.get(n, [])):
                continue
            cone.append(inst)
            stack += [n for p, n in pins.items() if not library.is_output(master, p)]
        if len(cone) > MIRROR_CELLS:
            raise SystemExit(f"ECO PATCH FAIL: {len(cone)} gates behind {entry}, more than {MIRROR_CELLS}")
        copies = dict(swapped)

        def copy(net):
            if net in copies:
                return copies[net]
            inst = base.driver.get(net, ("", ""))[0]
            master, pins = base.insts[inst] if inst else ("", {})
            through = master.startswith(("INV", "BUF")) and pins.get("A") in swapped
            if inst not in cone and not through:
                return net
            inputs = {p: copy(n) for p, n in pins.items() if not library.is_output(master, p)}
            # A gate that no key register reaches gives the same net as in the base.
            if COMPACT and all(inputs[p] == n for p, n in pins.items() if not library.is_output(master, p)):
                copies[net] = net
                return net
            if master.startswith("INV") and inputs["A"] in swapped.values():
                copies[net] = inverted(master, inputs["A"])
                return copies[net]
            output = [p for p in pins if library.is_output(master, p)][0]
            copies[net] = patch.cell("key", master, inputs, output=output)
            return copies[net]
        return copy(d_net)

    report.append("Data gates of the new registers")
    for source in sorted(qn_of):
        instance = eco_instance[source]
        d_net = eco.insts[instance][1]["D"]
        before = len(patch.new_cells)
        d = copy_entry_gates(source) if mirror(source) else realize(d_net, support_anchor(d_net))
        report.append(f"  {len(patch.new_cells) - before:3d} {source}" + (" (copy of its entry register's)" if mirror(source) else ""))
        patch.base.insts[instance][1]["D"] = d
        patch.base.loads.setdefault(d, []).append((instance, "D"))
        for flop in patch.new_flops:
            if flop[0] == instance:
                flop[3]["D"] = d
    for source in changed:
        instance = base_instance[source]
        d_net = eco.insts[eco_instance[source]][1]["D"]
        old = base.insts[instance][1]["D"]
        d = realize(d_net, patch.location(instance))
        patch.move(instance, "D", d)

        # Sweep what only fed the old D pin
        dead = [old]
        while dead:
            net = dead.pop()
            if base.loads.get(net) or net in base.ports:
                continue
            driver = base.driver.get(net)
            # A net read by two swept gates comes up twice, and its driver is gone the second time.
            if not driver or not driver[0] or driver[0] not in base.insts:
                continue
            inst = driver[0]
            master, pins = base.insts[inst]
            if base.is_register(inst) or master not in library.functions_of_masters:
                continue
            if any(base.loads.get(n) for p, n in pins.items() if library.is_output(master, p)):
                continue
            patch.removed.append(inst)
            for pin, n in pins.items():
                if not library.is_output(master, pin):
                    base.loads[n].remove((inst, pin))
                    dead.append(n)
            del base.insts[inst]

    if COMPACT:
        absorb_inverters(patch, library, qn_of)

    # Check: every register, clock gate enable, macro input and output port alike on the random states
    base.index()
    base_sim.values = {"1'b0": 0, "1'b1": mask}
    base_sim.run()
    base_control = supports(base, {qn_of[source]: bit for source, bit in bits.items()})
    differ = []
    compared = 0

    def compare(what, eco_net, base_net):
        nonlocal compared
        compared += 1
        if (eco_sim.values.get(eco_net) != base_sim.values.get(base_net)
                or eco_control.get(eco_net, 0) & ~base_control.get(base_net, 0)):
            differ.append(what)

    for source, instance in eco_instance.items():
        base_name = eco_instance[source] if source in qn_of else base_instance.get(source)
        compare(f"register {source}", eco.insts[instance][1]["D"], base.insts[base_name][1].get("D"))
    for name, (master, pins) in eco.insts.items():
        if eco.is_register(name) or master in library.functions_of_masters:
            continue
        for pin, net in pins.items():
            if library.is_output(master, pin) or pin in ("clk", "CLK"):
                continue
            compare(f"pin {name}/{pin}", net, base.insts[name][1].get(pin))
    for port, direction in eco.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            compare(f"port {port}", port, port)
    if base.loops:
        differ += [f"combinational loop through {first} and {second}" for first, second in base.loops]
    report.append(f"Compared on {WIDTH} random states: {compared} points, {len(differ)} differ")
    for item in differ[:20]:
        report.append(f"  DIFFER {item}")

    counts = {}
    for _, master, _ in patch.new_cells:
        counts[master] = counts.get(master, 0) + 1
    for _, master, _, _, _ in patch.new_flops:
        counts[master] = counts.get(master, 0) + 1
    report.append(f"Cells added: {len(patch.new_cells) + len(patch.new_flops)}, removed: {len(patch.removed)}")
    for master in sorted(counts):
        report.append(f"  {counts[master]:4d} {master}")

    # Tcl lists for the layout step
    with open(args.out, "w") as out:
        out.write(f"# Made by scripts/eco_patch.py from {args.eco} and {args.base}\n")
        out.write(f"set eco_nets {{{tcl_list(patch.new_nets)}}}\n")
        out.write(f"set eco_port_nets {{{tcl_list(patch.port_nets)}}}\n")
        out.write("set eco_cells {\n")
        for name, master, pins in patch.new_cells:
            out.write(f"  {{{{{name}}} {master} {{{tcl_list(sum(pins.items(), ()))}}}}}\n")
        out.write("}\nset eco_flops {\n")
        for name, master, clock, pins, (x, y) in patch.new_flops:
            out.write(f"  {{{{{name}}} {master} {clock} {x} {y} {{{tcl_list(sum(pins.items(), ()))}}}}}\n")
        out.write("}\nset eco_moves {\n")
        for inst, pin, net in patch.moves:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\nset eco_removed {\n")
        for inst in patch.removed:
            out.write(f"  {{{inst}}}\n")
        out.write("}\n")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if differ:
        print(f"ECO PATCH FAIL: {len(differ)} points differ from the ECO synthesis")
        return 1
    print(f"ECO PATCH PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
