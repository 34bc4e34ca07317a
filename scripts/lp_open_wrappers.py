#!/usr/bin/env python3
"""Released SRAM wrappers with the gated wrappers' two extra inputs, which they leave unread."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPERS = ("frc_sram_256x128", "frc_sram_256x64", "frc_sram_128x64")

target = Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
for wrapper in WRAPPERS:
    text = (ROOT / "rtl" / f"{wrapper}.sv").read_text()
    old = "  input  logic         clk,\n" if "logic         clk," in text else "  input  logic        clk,\n"
    if text.count(old) != 1:
        sys.exit(f"{wrapper}: no clock port of the expected form")
    added = old + old.replace("clk,", "clock_enable,") + old.replace("clk,", "test_enable,")
    text = text.replace(old, "  /* verilator lint_off UNUSEDSIGNAL */\n" + added + "  /* verilator lint_on UNUSEDSIGNAL */\n")
    (target / f"{wrapper}.sv").write_text(text)
print(f"open wrappers in {target}")
