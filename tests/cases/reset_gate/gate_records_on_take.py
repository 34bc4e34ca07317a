#!/usr/bin/env python3
"""Copy a design's RTL with the end record's count register clocked only on a take."""
import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# The register keeps its synchronous reset, but its clock is gated by the load enable alone, so a core reset in
# a cycle without a take leaves the count of the cut swath in it.
OLD_RESET = "      swath_records <= '0;\n    end else begin\n"
OLD_TAKE = "        swath_records <= swath_records + 16'd1;\n"
OLD_END = "      if (take_end) begin\n        swath_records <= '0;\n      end\n"
GATED_ENABLE = "    .enable      (rst || take_lane || take_end),\n"
NARROWED_ENABLE = "    .enable      (take_lane || take_end),\n"
GATED = """
  logic records_clock;

  frc_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (take_lane || take_end),
    .test_enable (TEST_ENABLE),
    .gclk        (records_clock)
  );

  always_ff @(posedge records_clock) begin
    if (rst) begin
      swath_records <= '0;
    end else if (take_lane) begin
      swath_records <= swath_records + 16'd1;
    end else if (take_end) begin
      swath_records <= '0;
    end
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the RTL to copy")
    parser.add_argument("out", help="folder for the copy and its description")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    files = []
    for name in design["files"]:
        target = out / "rtl" / Path(name).name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
        files.append(str(target.relative_to(ROOT)))
    design["files"] = files

    merge = out / "rtl" / "frc_trap_merge.sv"
    text = merge.read_text()

    # The power-recovered RTL already gates the register: its enable loses the reset, and the copy loses the
    # assertion that compares it with an ungated shadow, so that the bench itself must see the stale count.
    if GATED_ENABLE in text:
        assertion_start = text.find("  records_gate_exact: assert property")
        assertion_end = text.find(");\n", text.find("else $error", assertion_start))
        if text.count(GATED_ENABLE) != 1 or assertion_start < 0 or assertion_end < 0:
            print(f"{merge}: the count register's gate is not as expected")
            return 1
        text = text[:assertion_start] + text[assertion_end + 3:]
        merge.write_text(text.replace(GATED_ENABLE, NARROWED_ENABLE))
        (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        print(f"{merge.relative_to(ROOT)}: swath_records gate enabled on take_lane or take_end alone")
        return 0

    for old in (OLD_RESET, OLD_TAKE, OLD_END):
        if text.count(old) != 1:
            print(f"{merge}: the count register's code is not as expected ({old.strip()!r})")
            return 1
    text = text.replace(OLD_RESET, "    end else begin\n").replace(OLD_TAKE, "").replace(OLD_END, "")
    test_enable = "scan_en" if "input  logic                   scan_en," in text else "1'b0"
    anchor = "  always_ff @(posedge clk) begin\n    if (rst) begin\n      stage_valid <= 1'b0;\n"
    if text.count(anchor) != 1:
        print(f"{merge}: no staging register block")
        return 1
    text = text.replace(anchor, GATED.replace("TEST_ENABLE", test_enable).lstrip("\n") + "\n" + anchor)
    merge.write_text(text)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{merge.relative_to(ROOT)}: swath_records clocked on take_lane or take_end alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
