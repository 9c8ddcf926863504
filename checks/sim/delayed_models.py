#!/usr/bin/env python3
"""Kit cell and SRAM models for Icarus with a delay on every storage output."""

import re
import sys
from pathlib import Path

# Icarus runs a zero-delay clock tree as a series of delta steps, so a flop
# at the end of a deeper branch samples the new Q of a flop on a shorter one
# and a bit is lost. We give every flop, latch and SRAM output 100 ps, so all
# clock edges of a time step are done before any data moves. The kit's
# specify delays are all zero, so -gspecify would not help.
DELAY = "#0.1"


def main():
    stdcell, sram_core, out_dir = (Path(arg) for arg in sys.argv[1:4])
    out_dir.mkdir(parents=True, exist_ok=True)

    # Flop and latch primitives of the standard cells
    text = stdcell.read_text()
    storage = re.compile(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", re.MULTILINE)
    text, count = storage.subn(rf"\1 {DELAY} (", text)
    if count == 0:
        sys.exit(f"delayed_models: no flop or latch primitive found in {stdcell}")
    (out_dir / "stdcell_delayed.v").write_text(text)

    # Read data of the SRAM
    text = sram_core.read_text()
    read_data = re.compile(r"assign\s+A_DOUT\s*=\s*dr_r\s*;")
    text, sram_count = read_data.subn(f"assign {DELAY} A_DOUT = dr_r;", text)
    if sram_count != 1:
        sys.exit(f"delayed_models: expected one A_DOUT assignment in {sram_core}, found {sram_count}")
    (out_dir / "sram_core_delayed.v").write_text("`timescale 1ns/10ps\n" + text)

    print(f"delayed_models: {count} storage primitives and the SRAM read data delayed by 100 ps")


if __name__ == "__main__":
    main()
