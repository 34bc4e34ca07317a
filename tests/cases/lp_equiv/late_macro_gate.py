#!/usr/bin/env python3
"""Copy the gated SRAM wrappers with each macro gate's enable one cycle late.

The late enable starts open, so that a refutation shows a late opening and not a closed gate at power-up.
"""
import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "frc_clock_gate.sv", target)
for wrapper in ("frc_sram_256x128", "frc_sram_256x64", "frc_sram_128x64"):
    text = (source / f"{wrapper}.sv").read_text()
    text, enables = re.subn(r"\.enable(\s*)\(\s*clock_enable\s*\)", r".enable\1(clock_enable_late)", text)
    text, gates = re.subn(r"^(\s*)frc_clock_gate u_clock_gate",
                          r"\1logic clock_enable_late = 1'b1;\n\1always_ff @(posedge clk) clock_enable_late <= clock_enable;\n\n"
                          r"\1frc_clock_gate u_clock_gate", text, flags=re.M)
    if enables != 1 or gates != 1:
        sys.exit(f"{wrapper}: no macro gate enable to delay")
    (target / f"{wrapper}.sv").write_text(text)
print(f"late macro gate enables in {target}")
