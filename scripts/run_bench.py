#!/usr/bin/env python3
"""Build the testbench on the RTL with Verilator and run every listed run."""
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--only", help="run only plusargs that contain this text")
    parser.add_argument("--extra", nargs="*", default=[], help="more plusargs for every run")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)

    models = sorted(str(p) for p in (ROOT / "rtl" / "sim").glob("*.sv"))
    sources = design["files"] + models + bench["files"]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert",
               "--top-module", bench["top"], "-Mdir", str(build / "obj"), "-o", "bench"] + sources
    log = build / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for plusargs in bench["plusargs"]:
        if args.only and args.only not in plusargs:
            continue
        run = plusargs.split() + args.extra + [f"+period_ns={period}"]
        name = "_".join(a.lstrip("+").replace("=", "-") for a in plusargs.split())
        start = time.time()
        try:
            result = subprocess.run([str(build / "obj" / "bench")] + run, cwd=ROOT,
                                    capture_output=True, text=True, timeout=bench.get("seconds", 30) * 4)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode() + "\nTIMEOUT\n"
            code = -1
        (build / f"{name}.log").write_text(output)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        ok = code == 0 and last.strip() == "BENCH PASS" and "BENCH FAIL" not in output
        figure = [line for line in lines if line.startswith("FIGURE")]
        status = "pass" if ok else "FAIL"
        print(f"{status:4} {plusargs:32} {time.time() - start:6.1f} s {' '.join(figure)}")
        if not ok:
            for line in [l for l in lines if "FAIL" in l or "rror" in l][:5]:
                print("     " + line[:160])
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
