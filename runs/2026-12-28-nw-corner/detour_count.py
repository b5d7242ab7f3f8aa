import re
import sys

# Nets of detours.out whose guide box exceeds the box of their pins by more than 200 um (half-perimeter)
rows = []
for line in open(sys.argv[1]):
    match = re.match(r"(\S+)\s+guides x\s+([\d.]+)\.\.\s*([\d.]+) y\s+([\d.]+)\.\.\s*([\d.]+)\s+pins span\s+([\d.]+) um\s+diodes\s+(\d+)", line)
    if not match:
        continue
    name = match.group(1)
    x0, x1, y0, y1, span, diodes = (float(v) for v in match.groups()[1:])
    extra = (x1 - x0) + (y1 - y0) - span
    if extra > 200:
        rows.append((name, extra, x1, diodes))
print(f"{len(rows)} nets detoured by more than 200 um, {sum(1 for r in rows if r[2] > 700)} of them out to the spine (x > 700 um), "
      f"{int(sum(r[3] for r in rows))} antenna diodes on them")
kinds = {}
for name, extra, x1, diodes in rows:
    kind = ("pattern pin net" if name.startswith("pat_in") else
            "first-stage output" if name.startswith("pattern.first_stage") else "other")
    kinds.setdefault(kind, []).append(name)
for kind, names in kinds.items():
    print(f"   {kind}: {len(names)}: {' '.join(names)}")
