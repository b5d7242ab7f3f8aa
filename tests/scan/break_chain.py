#!/usr/bin/env python3
"""Deliberate test bug: tie the scan input of one flop low, to see the scan flush fail."""
import re
import sys

source, target, which = sys.argv[1], sys.argv[2], int(sys.argv[3])
cells = re.split(r"(?<=;)\n", open(source).read())
found = 0
for index, cell in enumerate(cells):
    if ".SCD(" in cell and "sky130_fd_sc_hd__sdf" in cell:
        if found == which:
            cells[index] = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
            print("broke the chain at", cell.split("(")[0].split()[-1])
        found += 1
if found <= which:
    sys.exit(f"only {found} scan flops")
open(target, "w").write("\n".join(cells))
