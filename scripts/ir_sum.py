import json
import re
import sys

RAILS = ("VDD", "VSS")


def worst_drops(path):
    with open(path) as file:
        report = json.load(file)
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    drops = {}
    for rail in RAILS:
        text = items[f"drop/{rail}"]
        match = re.match(r"([0-9.]+) % ", text)
        if not match:
            raise ValueError(f"drop/{rail}: cannot read '{text}'")
        drops[rail] = float(match.group(1))
    return report["name"], drops


limit = float(sys.argv[1])  # percent a rail
levels = []
for path in sys.argv[2:]:
    try:
        levels.append(worst_drops(path))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir-sum: no drop per rail in {path} ({type(error).__name__}: {error})")
        sys.exit(1)

# DROPS PER RAIL
print(f"{'rail':6}" + "".join(f"{name:>12}" for name, _ in levels) + f"{'sum':>12}{'limit':>12}")
totals = {}
for rail in RAILS:
    totals[rail] = sum(drops[rail] for _, drops in levels)
    figures = "".join(f"{drops[rail]:>11.3f}%" for _, drops in levels)
    print(f"{rail:6}{figures}{totals[rail]:>11.3f}%{limit:>11.1f}%")

summary = ", ".join(f"{rail} {totals[rail]:.2f}%" for rail in RAILS)
names = " + ".join(name for name, _ in levels)
print(f"FIGURE ir_sum_pct {max(totals.values()):.3f}")
if max(totals.values()) > limit:
    print(f"FAIL ir-sum: {summary} ({names}) against {limit:g}% a rail")
    sys.exit(1)
print(f"PASS ir-sum: {summary} ({names}) against {limit:g}% a rail")
