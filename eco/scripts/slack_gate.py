import re
import sys

# worst setup and hold of the extraction log, both at least 0
text = open(sys.argv[1]).read()
slacks = dict(re.findall(r"^worst slack (max|min) (-?[0-9.]+)$", text, re.MULTILINE))
if set(slacks) != {"max", "min"}:
    sys.exit(f"slack_gate: FAIL no worst slack in {sys.argv[1]}")
for kind, value in slacks.items():
    print(f"slack_gate: worst {kind} slack {value} ns")
if min(float(value) for value in slacks.values()) < 0:
    sys.exit("slack_gate: FAIL negative slack on the extracted wires")
print("slack_gate: PASS")
