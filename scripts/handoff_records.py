#!/usr/bin/env python3
"""Adds a revision's sign-off verdict, proofs and check results to its hand-off folder and manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

# A verdict line opens with an upper-case label ending in PASS, FAIL or MISS, as every check of the project
# prints them (VT CHECK PASS, SCAN FAIL: ..., EQUIVALENCE PASS: ..., MISS item: ...).
VERDICT = re.compile(r"^\s*(?:[A-Z][A-Z ]*\s)?(PASS|FAIL|MISS)\b")


def digest(path):
    with open(path, "rb") as file:
        return hashlib.file_digest(file, "sha256").hexdigest()


def common_tail(first, second):
    """The number of trailing path components that two paths share."""
    count = 0
    for a, b in zip(reversed(os.path.normpath(first).split(os.sep)), reversed(os.path.normpath(second).split(os.sep))):
        if a != b:
            break
        count += 1
    return count


def text_verdict(path):
    """Returns (passed, detail) from the verdict lines of a check's output."""
    with open(path, errors="replace") as file:
        lines = [line.rstrip() for line in file]
    verdicts = [(match.group(1), line.strip()) for line in lines if (match := VERDICT.match(line))]
    failed = [line for word, line in verdicts if word != "PASS"]
    if not verdicts:
        return False, "no verdict line"
    if failed:
        return False, f"{len(failed)} failing lines, such as '{failed[0]}'"
    # The last line that says more than its verdict, such as "SCAN PASS: 16 chains, 2972 shifts"
    detailed = [line for word, line in verdicts if line.split(word, 1)[1].strip(" :")]
    return True, detailed[-1] if detailed else verdicts[-1][1]


def signoff_summary(report):
    """The verdict line and a table of checks and figures, from the sign-off's report.json."""
    by_status = {}
    for name, check in report["checks"].items():
        by_status.setdefault(check["status"], []).append(name)
    parts = [f"{len(by_status.pop('pass', []))} passed"]
    if "n/a" in by_status:
        parts.append(f"not applicable: {', '.join(by_status.pop('n/a'))}")
    parts += [f"{status}: {', '.join(names)}" for status, names in by_status.items()]
    lines = [f"SIGNOFF {report['verdict']} {report['name']}: {'; '.join(parts)}"]
    if report.get("not_run"):
        lines.append(f"Not run: {', '.join(report['not_run'])}")
    lines += ["", f"{'check':<14} status"]
    lines += [f"{name:<14} {check['status']}" for name, check in report["checks"].items()]
    lines += ["", f"{'figure':<40} value"]
    lines += [f"{name:<40} {value}" for name, value in report.get("figures", {}).items()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the revision's hand-off folder, with its manifest")
    parser.add_argument("--signoff", required=True, help="report.json of the revision's sign-off run")
    parser.add_argument("--record", action="append", default=[], metavar="NAME=SOURCE",
                        help="a file to copy into records/ under NAME")
    parser.add_argument("--tie", action="append", default=[], metavar="FILE[=SOURCE]",
                        help="a file that the sign-off report must list with the same checksum, found there by "
                             "the name of its source if it is a copy")
    arguments = parser.parse_args()
    folder = arguments.dir
    manifest = os.path.join(folder, "manifest.txt")
    records = [tuple(item.split("=", 1)) for item in arguments.record]

    # Every input first, so that a missing one leaves the folder as it was
    missing = []
    for label, path in [("views' manifest", manifest), ("sign-off report", arguments.signoff)] + records \
            + [("layout", tie.partition("=")[0]) for tie in arguments.tie]:
        if not os.path.isfile(path):
            missing.append(path)
            print(f"MISS {label}: {path} is missing")
    if missing:
        print(f"RECORDS FAIL: {len(missing)} files missing, nothing written to {folder}")
        return 1
    with open(arguments.signoff) as file:
        report = json.load(file)

    target = os.path.join(folder, "records")
    shutil.rmtree(target, ignore_errors=True)
    results = []
    notes = []

    # Sign-off verdict and figures
    os.makedirs(target)
    shutil.copyfile(arguments.signoff, os.path.join(target, "signoff_report.json"))
    summary = signoff_summary(report)
    with open(os.path.join(target, "signoff.txt"), "w") as file:
        file.write(summary)
    # A sign-off that says OPEN failed only items of the pending list: the records say so and stay open, and
    # the hand-off is not signed off.
    opened = []
    if report["verdict"] == "OPEN":
        opened.append(("sign-off verdict", summary.splitlines()[0] + " (failed items on the pending list)"))
    else:
        results.append((report["verdict"] == "PASS", "sign-off verdict", summary.splitlines()[0]))

    # The sign-off must have read the files that the views come from, and the GDS that is handed off. A report
    # can list several files of one name (the ECO's own final.def and the base's, for example), so a file is
    # matched with the inputs that share the most trailing path components with it, or with its source.
    inputs = report.get("inputs", {})
    for tie in arguments.tie:
        path, _, source = tie.partition("=")
        shared = {key: common_tail(key, source or path) for key in inputs}
        most = max(shared.values(), default=0)
        named = {key: inputs[key] for key in inputs if most and shared[key] == most}
        item = f"sign-off input {os.path.basename(path)}"
        if not named:
            results.append((False, item, "the report lists no such input"))
            continue
        same = all(value == digest(path) for value in named.values())
        results.append((same, item, f"{', '.join(named)} {'matches' if same else 'differs from'} {path} by checksum"))

    # Proofs and check results
    for name, source in records:
        copy = os.path.join(target, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        if name.endswith(".json"):
            try:
                with open(copy) as file:
                    json.load(file)
                notes.append(f"NOTE {name}: copied from {source}, and judged by the check result that names it")
            except ValueError as error:
                results.append((False, name, f"not JSON: {error}"))
            continue
        passed, detail = text_verdict(copy)
        results.append((passed, name, detail))

    lines = [f"{'PASS' if passed else 'MISS'} {item}: {detail}" for passed, item, detail in results] \
        + [f"OPEN {item}: {detail}" for item, detail in opened] + notes
    misses = sum(1 for passed, _, _ in results if not passed)
    if misses:
        lines.append(f"RECORDS FAIL: {misses} misses")
    elif opened:
        lines.append(f"RECORDS OPEN: {len(results)} records passed; the sign-off is open, not signed off")
    else:
        lines.append(f"RECORDS PASS: {len(results)} records")
    with open(os.path.join(target, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Manifest: the views' rows, then one for every record
    with open(manifest) as file:
        rows = [line for line in file if not line.startswith("records/")]
    for root, _, files in sorted(os.walk(target)):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            rows.append(f"{relative} {os.path.getsize(path)} {digest(path)}\n")
    with open(manifest, "w") as file:
        file.writelines(rows)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
