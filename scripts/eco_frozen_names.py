#!/usr/bin/env python3
"""Print the [frozen] except list of an ECO sign-off configuration from the ECO's change report."""
import argparse
import re
import sys

SORTER = ["u_sorter/_*_", "u_sorter/place*", "u_sorter/rebuffer*", "u_sorter/hold*"]

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?", default="build/osd_part_eco/eco_changes.rpt")
parser.add_argument("--level", choices=["osd_part", "osd_top"], default="osd_part")
args = parser.parse_args()

# The partition's list starts with the sorter's own gates, which its reason
# lets move; the top's lists every removed or moved cell by name.
patterns = SORTER if args.level == "osd_part" else []
section = None
names = set()
with open(args.report) as lines:
    for line in lines:
        heading = re.match(r"^(added|removed|resized|moved):$", line.strip())
        if heading:
            section = heading.group(1)
            continue
        if section in ("removed", "moved") and line.startswith("  "):
            name = line.split()[0]
            if not (patterns and name.startswith("u_sorter/")):
                names.add(name)

if section is None:
    sys.exit(f"{args.report}: no cell lists found")

entries = [f'"{pattern}"' for pattern in patterns] + [f'"{name}"' for name in sorted(names)]
print("except = [")
for start in range(0, len(entries), 5):
    print("  " + ", ".join(entries[start:start + 5]) + ",")
print("]")
print(f"# {len(names)} cells outside the listed patterns", file=sys.stderr)
