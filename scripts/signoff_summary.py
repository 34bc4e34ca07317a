#!/usr/bin/env python3
"""Summary of make signoff: every configuration's sign-off verdict and own checks' results.

The summary passes when every own check and proof passes and every sign-off says PASS. A sign-off that says OPEN
(all it failed stands on the pending list) leaves the summary OPEN, which exits 0 as the sign-off does; any other
verdict, a missing or unread report, or a failed own check fails it.
"""
import argparse
import json
import sys
from pathlib import Path

FIGURES = [
    ("setup_slack_ns", "setup ns"),
    ("hold_slack_ns", "hold ns"),
    ("power_mw", "power mW"),
    ("synth_cells", "cells"),
    ("die_area_um2", "die um2"),
    ("bench_lane_scanline_cycles", "scanline cycles"),
]


def check_result(path):
    if not path.is_file():
        return "NOT RUN", ""
    lines = path.read_text().splitlines()
    results = [line for line in lines if line.startswith("RESULT ")]
    if not results:
        return "UNREAD", "no RESULT line"
    detail = next((line.strip() for line in reversed(lines[:-1]) if line.strip()), "")
    return results[-1].split(None, 1)[1], detail


def verdict(path):
    if not path.is_file():
        return "NOT RUN", {}, []
    try:
        report = json.loads(path.read_text())
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a", "na")]
        state = report["verdict"] + (" (release)" if report.get("release") else "")
        return state, report.get("figures", {}), failed
    except (ValueError, KeyError) as error:
        return "UNREAD", {}, [f"report.json: {error}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top", default="ocarina_frc")
    parser.add_argument("--revisions", nargs="*", default=["base", "eco"])
    parser.add_argument("--proofs", nargs="+", default=["sec", "equiv", "handoff", "handoff_records"])
    parser.add_argument("--own", nargs="+",
                        default=["placement", "vt", "clock", "scan", "reset", "power_sources", "pins"])
    parser.add_argument("--eco-own", nargs="+", default=["eco_equiv", "eco_check"])
    parser.add_argument("--grade-own", nargs="+", default=["equiv", "handoff", "handoff_records"],
                        help="a grade's proof, views and records, beside its layout checks")
    parser.add_argument("--grades", nargs="+", default=["fast", "spare", "lp"])
    parser.add_argument("--metal-own", nargs="+", default=["wiring", "masks"],
                        help="the metal-only ECO's wiring and mask checks, beside an ECO's own")
    parser.add_argument("--lp-own", nargs="+", default=["macro_gates"],
                        help="the power-recovered configurations' clock-gate checks")
    parser.add_argument("--lp-proofs", nargs="+", default=["lp_equiv", "lp_wrappers"],
                        help="the power-recovered base's proofs against the released RTL")
    args = parser.parse_args()

    checks = Path(args.checks)
    failures = 0
    open_names = []
    print("Sign-off summary")
    for proof in args.proofs:
        state, detail = check_result(checks / f"{proof}.txt")
        failures += state != "PASS"
        print(f"  {state:8s} {proof:14s} {detail}")
    for revision in args.revisions:
        names = args.own + (args.eco_own if revision.split("-")[-1] == "eco" else []) \
            + (args.metal_own if revision.endswith("metal-eco") else []) \
            + (args.grade_own if revision in args.grades else []) \
            + (args.lp_own if revision.startswith("lp") else []) \
            + (args.lp_proofs if revision == "lp" else [])
        # A grade's ECO keeps its checks in a folder under the grade's (fast-eco in fast/eco), and a metal-only
        # ECO under its ECO-ready base's (metal-eco in spare/eco, lp-metal-eco in lp/eco).
        folder = checks.joinpath(*revision.replace("lp-metal-eco", "lp-eco").replace("metal-eco", "spare-eco").split("-"))
        print(f"{revision}:")
        for name in names:
            state, detail = check_result(folder / f"{name}.txt")
            failures += state != "PASS"
            print(f"  {state:8s} {name:14s} {detail}")
        state, figures, failed = verdict(Path(args.signoff) / f"{args.top}-{revision}" / "report.json")
        if state.startswith("OPEN"):
            open_names.append(revision)
        else:
            failures += not state.startswith("PASS")
        shown = ", ".join(f"{label} {figures[key]}" for key, label in FIGURES if key in figures)
        print(f"  SIGNOFF {state} {args.top}-{revision}" + (f": failed {', '.join(failed)}" if failed else ""))
        if shown:
            print(f"    {shown}")
    if failures:
        print(f"SIGNOFF SUMMARY FAIL: {failures} items not passed"
              + (f"; open on pending rows: {', '.join(open_names)}" if open_names else ""))
        return 1
    if open_names:
        print(f"SIGNOFF SUMMARY OPEN: every own check passed; open on pending rows, not signed off: "
              f"{', '.join(open_names)}")
        return 0
    print("SIGNOFF SUMMARY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
