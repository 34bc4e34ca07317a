#!/usr/bin/env python3
"""Copy the RTL, apply the ECO patch and write the ECO revision's design description."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = ROOT / "eco" / "edge_order.patch"
OUT = ROOT / "build" / "eco"


def main():
    copy = OUT / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    OUT.mkdir(parents=True, exist_ok=True)
    shutil.copytree(ROOT / "rtl", copy)
    with PATCH.open() as patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s"],
                                stdin=patch, cwd=OUT)
    if result.returncode != 0:
        print("ECO patch does not apply")
        return 1

    design = json.loads((ROOT / "design.json").read_text())
    relative = OUT.relative_to(ROOT)
    design["files"] = [str(relative / name) for name in design["files"]]
    # The testbench checks the ECO revision's behaviour only when told so.
    design["bench"]["plusargs"] = [f"{args} +rev=eco" for args in design["bench"]["plusargs"]]
    (OUT / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO RTL in {relative / 'rtl'}, description in {relative / 'design.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
