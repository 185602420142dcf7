import json
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    report = json.load(file)

# The VDD item says why it has no figure instead of giving one.
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = "no current source reaches VDD"
with open(target, "w") as file:
    json.dump(report, file)
