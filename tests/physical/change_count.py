#!/usr/bin/env python3
"""B's change count against A: instances added or resized, and moved.

Usage: change_count.py A_INSTANCES B_INSTANCES [MAX_CHANGED_PCT MAX_MOVED_PCT]
Each file has one line per instance: name cell x y orientation
(tests/physical/instances.tcl). Shares are of A's instances; a removed
instance counts as changed. Fails over 2 % added or resized or 1 % moved.
"""
import sys


def read(path):
    instances = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"CHANGE COUNT FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
            name, cell, x, y, orient = fields
            instances[name] = (cell, int(x), int(y), orient)
    if not instances:
        sys.exit(f"CHANGE COUNT FAIL: {path} lists no instance")
    return instances


a = read(sys.argv[1])
b = read(sys.argv[2])
max_changed = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
max_moved = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0

added = [name for name in b if name not in a]
removed = [name for name in a if name not in b]
resized = [name for name in b if name in a and b[name][0] != a[name][0]]
moved = [name for name in b if name in a and b[name][1:] != a[name][1:]]
changed_pct = 100.0 * (len(added) + len(resized) + len(removed)) / len(a)
moved_pct = 100.0 * len(moved) / len(a)
print(f"A {len(a)} instances, B {len(b)}: {len(added)} added, {len(resized)} resized, "
      f"{len(removed)} removed, {len(moved)} moved")
print(f"{changed_pct:.2f} % added, resized or removed (at most {max_changed} %), "
      f"{moved_pct:.2f} % moved (at most {max_moved} %)")
if changed_pct > max_changed or moved_pct > max_moved:
    print("CHANGE COUNT FAIL")
    sys.exit(1)
print("CHANGE COUNT PASS")
