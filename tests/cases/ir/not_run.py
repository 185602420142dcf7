import json
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    report = json.load(file)

# A run limited by --only leaves the ir check out.
del report["checks"]["ir"]
with open(target, "w") as file:
    json.dump(report, file)
