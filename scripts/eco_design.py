#!/usr/bin/env python3
"""Copy the RTL, apply the ECO patch or patches in order and write the patched revision's design description."""
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = "eco/edge_order.patch"


def sync_tree(source, target):
    """Make target hold exactly the files of source, writing only those that differ."""
    written = 0
    wanted = {path.relative_to(source) for path in source.rglob("*") if path.is_file()}
    for relative in sorted(wanted):
        text = (source / relative).read_bytes()
        destination = target / relative
        if destination.is_file() and destination.read_bytes() == text:
            continue
        destination.parent.mkdir(parents=True, exist_ok=True)
        staged = destination.with_name(destination.name + ".new")
        staged.write_bytes(text)
        os.replace(staged, destination)
        written += 1
    if target.exists():
        for path in sorted(target.rglob("*"), reverse=True):
            if path.is_file() and path.relative_to(target) not in wanted:
                path.unlink()
                written += 1
            elif path.is_dir() and not any(path.iterdir()):
                path.rmdir()
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the description of the layout that takes the ECO")
    parser.add_argument("--out", default="build/eco", help="the ECO's build folder")
    parser.add_argument("--patch", action="append", help="a patch to apply, in the order given (default: the ECO's)")
    parser.add_argument("--revision", default="eco", help="the testbench's revision plusarg, or '' for none")
    args = parser.parse_args()
    patches = args.patch or [PATCH]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # The patch is applied in a scratch copy, and a file of the ECO's copy is written only where its content
    # changes, so that a sign-off that reads the copy is never disturbed by another make that evaluates it.
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(ROOT / "rtl", Path(scratch) / "rtl")
        before = {path.name for path in (Path(scratch) / "rtl").glob("*.sv")}
        for name in patches:
            with (ROOT / name).open() as patch:
                result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s"],
                                        stdin=patch, cwd=scratch)
            if result.returncode != 0:
                print(f"{name} does not apply")
                return 1
        added = sorted({path.name for path in (Path(scratch) / "rtl").glob("*.sv")} - before)
        written = sync_tree(Path(scratch) / "rtl", out / "rtl")

    design = json.loads((ROOT / args.design).read_text())
    relative = out.relative_to(ROOT)
    # A description of a patched copy already names its files under that copy's rtl folder.
    files = ["rtl/" + name.split("rtl/", 1)[1] for name in design["files"]]
    files[-1:-1] = ["rtl/" + name for name in added if "rtl/" + name not in files]
    design["files"] = [str(relative / name) for name in files]
    # The testbench checks the ECO revision's behaviour only when told so.
    if args.revision:
        design["bench"]["plusargs"] = [f"{plusargs} +rev={args.revision}" for plusargs in design["bench"]["plusargs"]]
    text = json.dumps(design, indent=2) + "\n"
    if not (out / "design.json").exists() or (out / "design.json").read_text() != text:
        (out / "design.json").write_text(text)
        written += 1
    print(f"ECO RTL in {relative / 'rtl'}, description in {relative / 'design.json'}, {written} files written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
