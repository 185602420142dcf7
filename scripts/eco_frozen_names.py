#!/usr/bin/env python3
"""Print the [frozen] except list of signoff/osd_part_eco.toml from the ECO's change report."""
import re
import sys

SORTER = ["u_sorter/_*_", "u_sorter/place*", "u_sorter/rebuffer*", "u_sorter/hold*"]

report = sys.argv[1] if len(sys.argv) > 1 else "build/osd_part_eco/eco_changes.rpt"
section = None
names = set()
with open(report) as lines:
    for line in lines:
        heading = re.match(r"^(added|removed|resized|moved):$", line.strip())
        if heading:
            section = heading.group(1)
            continue
        if section in ("removed", "moved") and line.startswith("  "):
            name = line.split()[0]
            if not name.startswith("u_sorter/"):
                names.add(name)

if section is None:
    sys.exit(f"{report}: no cell lists found")

entries = [f'"{pattern}"' for pattern in SORTER] + [f'"{name}"' for name in sorted(names)]
print("except = [")
for start in range(0, len(entries), 5):
    print("  " + ", ".join(entries[start:start + 5]) + ",")
print("]")
print(f"# {len(names)} cells outside the sorter", file=sys.stderr)
