import sys

source, target = sys.argv[1:3]

# The report is cut off halfway, as by a run that was stopped while writing.
with open(source) as file:
    text = file.read()
with open(target, "w") as file:
    file.write(text[: len(text) // 2])
