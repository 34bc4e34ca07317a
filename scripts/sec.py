#!/usr/bin/env python3
"""Sequential equivalence of each restructured ordering loop against its first form, and proofs for
the mutants that no testbench input reaches."""
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# first form, restructured form
PAIRS = [
    ("frc_ref_sort_merge", "frc_sort_merge"),
    ("frc_ref_insert_select", "frc_insert_select"),
    ("frc_ref_order_window", "frc_order_window"),
]


# Mutants that no input of the block reaches, each against the RTL of its unit. The assumptions
# state what the rest of the block guarantees at the unit's inputs, and every proof is run a second
# time without them, which must fail. The testbench README gives the argument from the unit to the
# block's ports.
XLIM_BIT = 15
MUTANTS = [
    {
        # clamp branch of the bucket key, never taken by a new piece
        "name": "bucket_key_clamp",
        "unit": "frc_lane_bucket_queue",
        "source": "rtl/frc_lane_bucket_queue.sv",
        "change": ("key[i] <= entry_key(captured);",
                   "key[i] <= {captured[XLIM_BIT] ? ~(captured[Q_LSB + 15] ? KEY_X_WEST : KEY_X_EAST) "
                   ": captured[14:0] + 15'd1, captured[W_BIT], captured[ARRIVAL_LSB +: 8]};"),
        "assume": [
            "logic [1:0] read_history = 2'b00;",
            "always_ff @(posedge clk) read_history <= {read_history[0], first_read_enable};",
            f"always_comb if (read_history[1]) assume (!captured[{XLIM_BIT}]);",
        ],
    },
]


def module_ports(files, top):
    scratch = ROOT / "build" / "sec" / "ports"
    scratch.mkdir(parents=True, exist_ok=True)
    out = scratch / f"{top}.json"
    reads = " ".join(str(f) for f in files)
    script = f"read_slang {reads} --top {top}; hierarchy -top {top}; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=ROOT)
    netlist = json.loads(out.read_text())
    ports = netlist["modules"][top]["ports"]
    return {name: (info["direction"], len(info["bits"])) for name, info in ports.items()}


def write_miter(path, first, restructured, ports, assume=()):
    inputs = [(n, w) for n, (d, w) in ports.items() if d == "input"]
    outputs = [(n, w) for n, (d, w) in ports.items() if d == "output"]
    lines = ["module sec_miter ("]
    lines.append(",\n".join(f"  input logic [{w - 1}:0] {n}" for n, w in inputs))
    lines.append(");")
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] first_{name};")
        lines.append(f"  logic [{width - 1}:0] restructured_{name};")
    lines.append("  logic in_reset_cycle = 1'b1;")
    lines.append("  always_ff @(posedge clk) in_reset_cycle <= 1'b0;")
    connect_first = ", ".join([f".{n}({n})" for n, _ in inputs] + [f".{n}(first_{n})" for n, _ in outputs])
    connect_new = ", ".join([f".{n}({n})" for n, _ in inputs] + [f".{n}(restructured_{n})" for n, _ in outputs])
    lines.append(f"  {first} u_first ({connect_first});")
    lines.append(f"  {restructured} u_restructured ({connect_new});")
    lines += ["  " + line for line in assume]
    lines.append("  always_comb begin")
    lines.append("    if (in_reset_cycle) assume (rst);")
    for name, _ in outputs:
        lines.append(f"    if (!in_reset_cycle) assert (first_{name} == restructured_{name});")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def prove(first, restructured, files, workdir, assume=(), label=None, prepare=(), must_fail=False):
    if workdir.exists():
        shutil.rmtree(workdir)
    workdir.mkdir(parents=True)
    ports = module_ports(files, first)
    other = module_ports(files, restructured)
    if ports != other:
        print(f"SEC FAIL {restructured}: ports differ from {first}")
        return False
    if "clk" not in ports or "rst" not in ports:
        print(f"SEC FAIL {restructured}: needs clk and rst ports")
        return False
    write_miter(workdir / "sec_miter.sv", first, restructured, ports, assume)

    # Datapath registers without reset start at zero in both forms, then reset is applied in the first cycle.
    # The mutant proofs map arrays to registers first, so that these start at zero too.
    sources = [str(f) for f in files] + [str(workdir / "sec_miter.sv")]
    sby = [
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]",
        "read_slang " + " ".join(Path(s).name for s in sources) + " --top sec_miter",
        "prep -top sec_miter",
        "async2sync",
    ] + list(prepare) + [
        "setundef -undriven -init -zero",
        "",
        "[files]",
    ] + sources
    (workdir / "sec.sby").write_text("\n".join(sby) + "\n")
    # The sort merge's proof took 14 minutes on a loaded machine, so each proof gets 30.
    result = subprocess.run(["timeout", "1800", "sby", "-f", "sec.sby"], cwd=workdir,
                            capture_output=True, text=True)
    (workdir / "sby.log").write_text(result.stdout + result.stderr)
    status = "UNKNOWN"
    for line in result.stdout.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    passed = result.returncode == 0 and status == "PASS"
    if must_fail:
        refused = result.returncode != 0 and status == "FAIL"
        print(f"SEC {'PASS' if refused else 'FAIL'} {label} refused: {status}")
        return refused
    print(f"SEC {'PASS' if passed else 'FAIL'} {label or restructured} against {first}: {status}")
    return passed


def mutant_source(mutant, workdir):
    """The unit's RTL with the mutant in place, under the module name UNIT_mutant."""
    text = (ROOT / mutant["source"]).read_text()
    old, new = mutant["change"]
    if text.count(old) != 1:
        raise SystemExit(f"SEC FAIL {mutant['name']}: the changed text occurs {text.count(old)} times")
    text = text.replace(old, new).replace(f"module {mutant['unit']}", f"module {mutant['unit']}_mutant", 1)
    workdir.mkdir(parents=True, exist_ok=True)
    path = workdir / f"{mutant['unit']}_mutant.sv"
    path.write_text(text)
    return path


def prove_mutant(mutant, files, assumed):
    """The mutant against its unit: with the assumptions it must pass, without them it must fail."""
    suffix = "" if assumed else "_unassumed"
    workdir = ROOT / "build" / "sec" / (mutant["name"] + suffix)
    source = mutant_source(mutant, ROOT / "build" / "sec" / "mutants" / (mutant["name"] + suffix))
    label = mutant["name"] if assumed else f"{mutant['name']} without its assumptions"
    return prove(mutant["unit"], mutant["unit"] + "_mutant", files + [source], workdir,
                 mutant["assume"] if assumed else (), label=label, prepare=["memory_map", "opt_clean"],
                 must_fail=not assumed)


def main():
    pairs = PAIRS
    mutants = MUTANTS
    rtl = ROOT / "rtl"
    if sys.argv[1:] == ["--mutants"]:
        pairs = []
        files = sorted(rtl.glob("frc_*.sv"))
    elif len(sys.argv) > 1:
        # explicit pair and file list, for the checker's own tests
        pairs = [(sys.argv[1], sys.argv[2])]
        mutants = []
        files = [Path(f).resolve() for f in sys.argv[3:]]
    else:
        files = sorted(rtl.glob("frc_*.sv"))
    with ThreadPoolExecutor(max_workers=int(os.environ.get("THREADS", "4"))) as pool:
        jobs = [pool.submit(prove, first, restructured, files, ROOT / "build" / "sec" / restructured)
                for first, restructured in pairs]
        jobs += [pool.submit(prove_mutant, mutant, files, assumed) for mutant in mutants for assumed in (True, False)]
        results = [job.result() for job in jobs]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
