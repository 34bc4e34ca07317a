#!/usr/bin/env python3
"""Run the core reset bench on a design's RTL or on a netlist."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import netlist_checks  # noqa: E402

TOP = "frc_reset_gate_tb"
BENCH_FILES = [
    "tb/frc_tb_if.sv",
    "tb/frc_tb_pkg.sv",
    "tb/reset_gate/frc_reset_gate_pkg.sv",
    "tb/reset_gate/frc_reset_gate_tb.sv",
]
RTL_RUNS = [
    "+test=reset_gate +seed=1",
    "+test=reset_gate +seed=2",
    "+test=reset_gate +seed=3",
    "+test=reset_gate +seed=4 +variant=sweep +cuts=6",
    "+test=reset_gate +seed=5 +variant=flow",
]
NETLIST_RUN = ["+test=reset_gate", "+seed=1"]


def revision_plusargs(design):
    """The +rev= plusarg that every run of the design's own bench carries, if any."""
    runs = [set(plusargs.split()) for plusargs in design["bench"]["plusargs"]]
    common = set.intersection(*runs) if runs else set()
    return sorted(word for word in common if word.startswith("+rev="))


def rtl(args):
    design = json.loads((ROOT / args.design).read_text())
    revision = revision_plusargs(design)
    design["bench"] = {
        "top": TOP,
        "files": BENCH_FILES,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 150,
        "plusargs": [" ".join([plusargs] + revision) for plusargs in RTL_RUNS],
    }
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    (build / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    command = [sys.executable, str(ROOT / "scripts" / "run_bench.py"), "--design", str(build / "design.json"),
               "--build", str(build)]
    return subprocess.run(command, cwd=ROOT).returncode


def netlist(args):
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    path = (ROOT / args.netlist).resolve()
    try:
        instances, text = netlist_checks.read_netlist(path)
        sources = netlist_checks.write_cell_models(args.cell_models, build, instances, text)
    except netlist_checks.CheckError as error:
        print(f"BENCH FAIL: {error}")
        return 1
    sources = sources + [path] + [ROOT / name for name in BENCH_FILES]
    plusargs = NETLIST_RUN + args.plusargs
    status, output, seconds = netlist_checks.run_simulation(TOP, sources, build, build, plusargs)
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if "FAIL" in line or line.startswith(("full", "sweep", "drain", "flow")):
            print(line)
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    print(f"{'BENCH PASS' if passed else 'BENCH FAIL'}: {path.name} {' '.join(plusargs)}, exit {status}, "
          f"{seconds:.0f} s; see {build / (TOP + '.log')}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", choices=("rtl", "netlist"))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist")
    parser.add_argument("--cell-models", type=Path, help="folder of the PDK's RVT cell models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    args = parser.parse_args()
    if args.target == "netlist" and (args.netlist is None or args.cell_models is None):
        parser.error("netlist needs --netlist and --cell-models")
    return rtl(args) if args.target == "rtl" else netlist(args)


if __name__ == "__main__":
    sys.exit(main())
