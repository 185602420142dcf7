import json
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    report = json.load(file)

# The VSS drop is missing, as if the grid analysis had stopped after VDD.
check = report["checks"]["ir"]
check["items"] = [item for item in check["items"] if item["name"] != "drop/VSS"]
with open(target, "w") as file:
    json.dump(report, file)
