#!/usr/bin/env python3
"""Copy the RTL, apply the ECO patch and write the ECO revision's design description."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = ROOT / "eco" / "edge_order.patch"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the description of the layout that takes the ECO")
    parser.add_argument("--out", default="build/eco", help="the ECO's build folder")
    args = parser.parse_args()
    out = ROOT / args.out
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copytree(ROOT / "rtl", copy)
    with PATCH.open() as patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s"],
                                stdin=patch, cwd=out)
    if result.returncode != 0:
        print("ECO patch does not apply")
        return 1

    design = json.loads((ROOT / args.design).read_text())
    relative = out.relative_to(ROOT)
    design["files"] = [str(relative / name) for name in design["files"]]
    # The testbench checks the ECO revision's behaviour only when told so.
    design["bench"]["plusargs"] = [f"{args} +rev=eco" for args in design["bench"]["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO RTL in {relative / 'rtl'}, description in {relative / 'design.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
