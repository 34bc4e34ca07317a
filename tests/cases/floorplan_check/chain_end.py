#!/usr/bin/env python3
"""Copy of a placed DEF in which a scan chain ends on a register that no chain may end on."""
import re
import sys

# synchronizer: the request synchronizer's first stage moves to the end of its own chain under a name that
# no pattern of the settings matches. spare: the last register of chain 9 is renamed as a spare flop.
FIRST_STAGE = "u_status_cdc.u_request_sync.meta$_SDFF_PP0_"
FIRST_STAGE_NAME = "u_status_cdc.u_request_sync.first$_SDFF_PP0_"
SPARE_CHAIN = 9
SPARE_NAME = "spare_flop_0"
SCAN_OUT_CELLS = re.compile(r"^(BUF|HB|INV|AND2)")


def chains(record):
    result = {}
    for line in open(record):
        fields = line.split(" ", 4)
        if fields[0] == "chain":
            result[int(fields[1])] = re.findall(r"\{([^}]*)\}", fields[4])
    return result


class Nets:
    def __init__(self, text):
        self.text = text
        start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
        end = text.index("\nEND NETS", start) + 1
        self.span = (start, end)
        self.statements = text[start:end].split(";\n")
        self.masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[:start], re.M))
        self.net_of = {}
        self.pins = []
        for index, statement in enumerate(self.statements):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", self.header(statement))
            self.pins.append(pins)
            for pin in pins:
                self.net_of[pin] = index

    @staticmethod
    def header(statement):
        return re.split(r"\s\+\s", statement, maxsplit=1)[0]

    def find(self, inst, pin):
        if (inst, pin) not in self.net_of:
            sys.exit(f"no net on {inst} {pin}")
        return self.net_of[(inst, pin)]

    def reaches(self, inst, port, depth=12):
        """Whether the output of a buffer, inverter or AND gate reaches the port."""
        if depth == 0 or not SCAN_OUT_CELLS.match(self.masters.get(inst, "")) or (inst, "Y") not in self.net_of:
            return False
        pins = self.pins[self.net_of[(inst, "Y")]]
        if ("PIN", port) in pins:
            return True
        return any(self.reaches(load, port, depth - 1) for load, name in pins if name != "Y")

    def move(self, index, remove=(), add=()):
        statement = self.statements[index]
        head = self.header(statement)
        rest = statement[len(head):]
        for inst, pin in remove:
            head, count = re.subn(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?", "", head)
            if count != 1:
                sys.exit(f"{inst} {pin} is not on its net")
        head = head.rstrip() + "".join(f" ( {inst} {pin} )" for inst, pin in add)
        self.statements[index] = head + rest

    def write(self):
        start, end = self.span
        return self.text[:start] + ";\n".join(self.statements) + self.text[end:]


def rename(text, old, new):
    text, count = re.subn(r"(?<=\s)" + re.escape(old) + r"(?=\s)", new.replace("\\", r"\\"), text)
    if count < 2:
        sys.exit(f"{old} is not in the DEF")
    return text


def main():
    mode, def_path, record, output = sys.argv[1:5]
    text = open(def_path).read()
    registers = chains(record)

    if mode == "synchronizer":
        chain = next((number for number, names in registers.items() if FIRST_STAGE in names), None)
        if chain is None:
            sys.exit(f"{FIRST_STAGE} is in no chain of {record}")
        names = registers[chain]
        following = names[names.index(FIRST_STAGE) + 1]
        last = names[-1]
        nets = Nets(text)
        into_stage = nets.find(FIRST_STAGE, "SI")
        from_stage = nets.find(FIRST_STAGE, "QN")
        from_last = nets.find(last, "QN")
        if nets.find(following, "SI") != from_stage:
            sys.exit(f"{following} does not take its scan input straight from {FIRST_STAGE}")
        port = f"scan_out[{chain}]"
        scan_out = [(inst, pin) for inst, pin in nets.pins[from_last] if nets.reaches(inst, port)]
        if not scan_out:
            sys.exit(f"no path from {last} to {port}")

        # The chain then runs ... before, following ... last, first stage, scan_out.
        nets.move(into_stage, remove=[(FIRST_STAGE, "SI")], add=[(following, "SI")])
        nets.move(from_stage, remove=[(following, "SI")], add=scan_out)
        nets.move(from_last, remove=scan_out, add=[(FIRST_STAGE, "SI")])
        text = rename(nets.write(), FIRST_STAGE, FIRST_STAGE_NAME)
        print(f"chain {chain}: {FIRST_STAGE} moved behind {last} and renamed {FIRST_STAGE_NAME}")
    elif mode == "spare":
        last = registers[SPARE_CHAIN][-1]
        text = rename(text, last, SPARE_NAME)
        print(f"chain {SPARE_CHAIN}: {last} renamed {SPARE_NAME}")
    else:
        sys.exit(f"unknown mode {mode}")

    open(output, "w").write(text)


if __name__ == "__main__":
    main()
