#!/usr/bin/env python3
"""Each clock-gated SRAM wrapper of the power-recovered RTL against its released wrapper."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# wrapper, macro model
WRAPPERS = [
    ("frc_sram_256x128", "fakeram_256x128"),
    ("frc_sram_256x64", "fakeram_256x64"),
    ("frc_sram_128x64", "fakeram7_128x64"),
]

# Each proof gets 20 minutes.
TIME_LIMIT = 1200


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"WRAPPER PROOF FAIL: {what}: the text to change occurs {text.count(old)} times")
    return text.replace(old, new)


def ports(files, top, scratch):
    out = scratch / f"{top}.json"
    script = f"read_slang -DSYNTHESIS {' '.join(str(f) for f in files)} --top {top}; hierarchy -top {top}; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=scratch)
    module = json.loads(out.read_text())["modules"][top]
    return {name: (info["direction"], len(info["bits"])) for name, info in module["ports"].items()}


def write_miter(path, wrapper, released_ports, gated_ports, words, read_data_only):
    shared = [(name, width) for name, (direction, width) in released_ports.items() if direction == "input"]
    added = [name for name in gated_ports if name not in released_ports]
    if sorted(added) != ["clock_enable", "test_enable"] or any(gated_ports[n] != released_ports[n] for n in released_ports):
        raise SystemExit(f"WRAPPER PROOF FAIL: {wrapper}: the gated ports are not the released ones plus "
                         f"clock_enable and test_enable ({', '.join(added)})")
    width = released_ports["rdata"][1]
    lines = ["module wrapper_miter ("]
    lines.append(",\n".join([f"  input logic [{w - 1}:0] {n}" for n, w in shared] +
                            ["  input logic clock_enable", "  input logic test_enable"]))
    lines.append(");")
    connections = ", ".join(f".{n}({n})" for n, _ in shared if n != "rdata")
    lines += [
        f"  logic [{width - 1}:0] released_rdata;",
        f"  logic [{width - 1}:0] gated_rdata;",
        f"  {wrapper}_released u_released ({connections}, .rdata(released_rdata));",
        f"  {wrapper}_gated u_gated ({connections}, .clock_enable(clock_enable), .test_enable(test_enable), "
        ".rdata(gated_rdata));",
        "",
        "  // sampled at each edge of the ungated clock",
        "  logic first_edge = 1'b1;",
        "  logic selected_edge = 1'b0;",
        "  logic enable_missing = 1'b0;",
        "  always_ff @(posedge clk) begin",
        "    first_edge <= 1'b0;",
        "    selected_edge <= ce;",
        "    enable_missing <= ce && !(clock_enable || test_enable);",
        "  end",
        "",
        "  logic contents_equal;",
        "  always_comb begin",
        "    contents_equal = 1'b1;",
        f"    for (int i = 0; i < {words}; i++) begin",
        "      if (u_released.u_macro.mem[i] != u_gated.u_macro.mem[i]) contents_equal = 1'b0;",
        "    end",
        "  end",
        "",
        "  always_comb begin",
        "    if (first_edge) assume (contents_equal);",
        "    assume (!enable_missing);",
        f"    assume (addr < {words});",
        "    if (selected_edge) read_data: assert (gated_rdata == released_rdata);",
    ]
    if not read_data_only:
        lines.append("    contents: assert (contents_equal);")
    lines += ["  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def prove(wrapper, model, gated_dir, workdir, depth_steps, words, read_data_only):
    if workdir.exists():
        shutil.rmtree(workdir)
    workdir.mkdir(parents=True)

    # Proof copies
    # The model's branches for unknown controls and addresses are taken out, because with two-state inputs
    # they are never taken and would otherwise give the memory a write port for every word.
    model_text = (ROOT / "rtl" / "sim" / f"{model}.sv").read_text()
    model_text = replace_once(model_text, "ce_in !== 1'b1 || $isunknown(addr_in)", "1'b0", model)
    model_text = replace_once(model_text, "end else if (we_in !== 1'b0)", "end else if (1'b0)", model)
    model_text, count = re.subn(r"\bmem\s*\[\s*0\s*:\s*\d+\s*\]", f"mem [0:{words - 1}]", model_text)
    if count != 1:
        raise SystemExit(f"WRAPPER PROOF FAIL: {model}: no memory array of the expected form")
    (workdir / f"{model}.sv").write_text(model_text)
    released = (ROOT / "rtl" / f"{wrapper}.sv").read_text()
    released = replace_once(released, f"module {wrapper} ", f"module {wrapper}_released ", wrapper)
    (workdir / f"{wrapper}_released.sv").write_text(released)
    gated = (gated_dir / f"{wrapper}.sv").read_text()
    gated = replace_once(gated, f"module {wrapper} ", f"module {wrapper}_gated ", wrapper)
    (workdir / f"{wrapper}_gated.sv").write_text(gated)
    shutil.copy(gated_dir / "frc_clock_gate.sv", workdir)
    shutil.copy(ROOT / "rtl" / "sim" / "ICGx1_ASAP7_75t_L.sv", workdir)

    sources = [f"{model}.sv", f"{wrapper}_released.sv", f"{wrapper}_gated.sv", "frc_clock_gate.sv",
               "ICGx1_ASAP7_75t_L.sv"]
    released_ports = ports([workdir / s for s in sources], f"{wrapper}_released", workdir)
    gated_ports = ports([workdir / s for s in sources], f"{wrapper}_gated", workdir)
    write_miter(workdir / "wrapper_miter.sv", wrapper, released_ports, gated_ports, words, read_data_only)
    sources.append("wrapper_miter.sv")

    # The gate's latch needs real clock edges, so the clock is a free input and every register samples on
    # its own edges. Read data that the model leaves unknown is free at every step.
    sby = [
        "[options]", "mode prove", f"depth {depth_steps}", "multiclock on", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        f"read_slang -DSYNTHESIS {' '.join(sources)} --top wrapper_miter",
        "prep -nordff -top wrapper_miter",
        "memory_map",
        "opt_clean",
        "setundef -undriven -anyseq",
        "setundef -anyseq",
        "",
        "[files]",
    ] + [str(workdir / s) for s in sources]
    (workdir / "wrapper.sby").write_text("\n".join(sby) + "\n")
    start = time.time()
    result = subprocess.run(["timeout", str(TIME_LIMIT), "sby", "-f", "wrapper.sby"], cwd=workdir,
                            capture_output=True, text=True)
    seconds = time.time() - start
    (workdir / "sby.log").write_text(result.stdout + result.stderr)
    status = "UNKNOWN"
    for line in result.stdout.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    failed = sorted(set(re.findall(r"failed assertion wrapper_miter\.(\w+) at \S+ step \d+", result.stdout)))
    return status, result.returncode, failed, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gated", default="build/lp/rtl", help="the folder of the gated wrappers")
    parser.add_argument("--out", default="build/lp_proof/wrappers")
    parser.add_argument("--only", action="append", help="a wrapper to prove (default: all three)")
    parser.add_argument("--depth", type=int, default=12, help="induction depth in steps of the free clock")
    parser.add_argument("--words", type=int, default=4, help="memory words in the proof copies of the models")
    parser.add_argument("--refute", metavar="ASSERTION",
                        help="the proof must fail at this assertion alone, with the other assertions left out")
    args = parser.parse_args()
    gated_dir = (ROOT / args.gated).resolve()
    wrappers = [pair for pair in WRAPPERS if not args.only or pair[0] in args.only]
    if not wrappers:
        print("WRAPPER PROOF FAIL: no wrapper selected")
        return 1

    threads = int(os.environ.get("THREADS", "4"))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = {wrapper: pool.submit(prove, wrapper, model, gated_dir, ROOT / args.out / wrapper, args.depth,
                                     args.words, args.refute == "read_data")
                for wrapper, model in wrappers}
        results = {wrapper: job.result() for wrapper, job in jobs.items()}

    passed = 0
    for wrapper, (status, code, failed, seconds) in results.items():
        log = Path(args.out) / wrapper / "sby.log"
        if args.refute:
            ok = status == "FAIL" and failed == [args.refute]
            verdict = "REFUTED, as expected," if ok else "NOT REFUTED"
            where = f" at {', '.join(failed)}" if failed else ""
            print(f"WRAPPER PROOF {verdict} {wrapper}{where}: {status} in {seconds:.0f} s ({log})")
        else:
            ok = status == "PASS" and code == 0
            print(f"WRAPPER PROOF {'PASS' if ok else 'FAIL'} {wrapper} against the released wrapper: "
                  f"{status} in {seconds:.0f} s ({log})")
        passed += ok
    print(f"{passed} of {len(results)} wrapper proofs as expected")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
