#!/usr/bin/env python3
"""Sequential equivalence of each restructured ordering loop against its first form."""
import json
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


def write_miter(path, first, restructured, ports):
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
    lines.append("  always_comb begin")
    lines.append("    if (in_reset_cycle) assume (rst);")
    for name, _ in outputs:
        lines.append(f"    if (!in_reset_cycle) assert (first_{name} == restructured_{name});")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def prove(first, restructured, files, workdir):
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
    write_miter(workdir / "sec_miter.sv", first, restructured, ports)

    # Datapath registers without reset start at zero in both forms, then reset is applied in the first cycle.
    sources = [str(f) for f in files] + [str(workdir / "sec_miter.sv")]
    sby = [
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]",
        "read_slang " + " ".join(Path(s).name for s in sources) + " --top sec_miter",
        "prep -top sec_miter",
        "async2sync",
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
    print(f"SEC {'PASS' if passed else 'FAIL'} {restructured} against {first}: {status}")
    return passed


def main():
    pairs = PAIRS
    rtl = ROOT / "rtl"
    if len(sys.argv) > 1:
        # explicit pair and file list, for the checker's own tests
        pairs = [(sys.argv[1], sys.argv[2])]
        files = [Path(f).resolve() for f in sys.argv[3:]]
    else:
        files = sorted(rtl.glob("frc_*.sv"))
    with ThreadPoolExecutor(max_workers=len(pairs)) as pool:
        jobs = [pool.submit(prove, first, restructured, files, ROOT / "build" / "sec" / restructured)
                for first, restructured in pairs]
        results = [job.result() for job in jobs]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
