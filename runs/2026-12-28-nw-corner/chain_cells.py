import collections
import re
import sys

# Where the cells of the pattern input chains stand, from the listing of pattern_paths.py
counts = collections.Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s+pat_in\[(\d+)\]", line)
    if not match:
        continue
    bit = int(match.group(1))
    corner = "NW" if bit < 64 else "NE"
    for name, master, x, y in re.findall(r"(\w+)\((\w+)\)@(-?\d+),(-?\d+)", line):
        x, y = int(x), int(y)
        role = "hold buffer" if name.startswith("hold") else "input buffer"
        if corner == "NW":
            if x > 69.46:
                place = "north margin above lane 0 (x > 69.5)"
            elif y >= 2420.56:
                place = "register box"
            else:
                place = "west margin south of the box"
        else:
            if x < 1605.86:
                place = "north margin above lane 1"
            elif y >= 2420.56:
                place = "register box"
            else:
                place = "east margin south of the box"
        counts[(corner, role, place)] += 1
for key in sorted(counts):
    print(f"{key[0]} {key[1]:13} {key[2]:40} {counts[key]:4}")
