#!/usr/bin/env python3
"""Deliberate test bug: tie off the set or reset of the flop that drives one output, to see the reset check fail."""
import re
import sys

source, target, output = sys.argv[1], sys.argv[2], sys.argv[3]
cells = re.split(r"(?<=;)\n", open(source).read())
cut = 0
for index, cell in enumerate(cells):
    if f".Q({output})" in cell:
        cells[index] = re.sub(r"\.(SET_B|RESET_B)\([^)]*\)", r".\1(1'b1)", cell)
        cut += 1
if cut != 1:
    sys.exit(f"expected one flop driving {output}, found {cut}")
open(target, "w").write("\n".join(cells))
print(f"cut the reset of the flop driving {output}")
