"""Reads the report of scripts/antenna_gds.sh and judges it.

Each item of the report is one gate (its polygon) with the ratios of the metal joined to it.
The script prints the item count of every category, and each gate over the kit's ratio of 200
on any layer, with its worst cumulative metal ratio, the layer and the gate's place. A gate up
to a ratio of 220 stands, as the customer's report of the fault allows; one over 220 fails.
The last line is "antenna_gds: PASS ..." or "antenna_gds: FAIL ...". A report that cannot be
parsed, has no categories, or holds an item without its ratio, fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STAND = 220.0
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}

report, gds = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna_gds: FAIL cannot read {report}: {error}")
    sys.exit(1)

top = root.find("categories")
categories = [c.findtext("name") for c in top.findall("category")] if top is not None else []
if not categories or None in categories:
    print(f"antenna_gds: FAIL {report} has no categories, or one without a name")
    sys.exit(1)
counts = {name: 0 for name in categories}
gates = {}  # polygon -> {layer: ratio}
others = []  # items of a category that is not a cumulative metal ratio
for item in root.find("items").findall("item") if root.find("items") is not None else []:
    category = (item.findtext("category") or "").strip("'")
    if category not in counts:
        print(f"antenna_gds: FAIL item of unknown category {category!r}")
        sys.exit(1)
    counts[category] += 1
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text[len("polygon:"):].strip()
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
    rule = re.match(r"Ant\.[be]_(\w+)$", category)
    if rule and rule.group(1) in CUMULATIVE:
        key = CUMULATIVE[rule.group(1)]
        if polygon is None or key not in values:
            print(f"antenna_gds: FAIL item of {category} without its polygon or {key}")
            sys.exit(1)
        gates.setdefault(polygon, {})[rule.group(1)] = values[key]
    else:
        others.append(category)

for name in categories:
    print(f"{name:16s} {counts[name]}")

over = []
for polygon, layers in gates.items():
    layer, ratio = max(layers.items(), key=lambda entry: entry[1])
    first = min(layers, key=list(CUMULATIVE).index)
    points = [tuple(map(float, p.split(","))) for p in polygon.strip("()").split(";")]
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    over.append((ratio, layer, first, x, y))
over.sort(reverse=True)
for ratio, layer, first, x, y in over:
    verdict = "over 220" if ratio > STAND else "stands (200 to 220)"
    print(f"gate at ({x:.3f}, {y:.3f}) um: {ratio:.1f} up to {layer}, first over {LIMIT:.0f} on {first}: {verdict}")

failing = [entry for entry in over if entry[0] > STAND]
standing = len(over) - len(failing)
if failing or others:
    print(f"antenna_gds: FAIL {len(failing)} gates over {STAND:.0f} (worst {failing[0][0]:.1f} up to {failing[0][1]})"
          if failing else f"antenna_gds: FAIL {len(others)} items of other rules ({sorted(set(others))})")
    sys.exit(1)
print(f"antenna_gds: PASS no gate over {STAND:.0f}, {standing} gates between {LIMIT:.0f} and {STAND:.0f}, in {gds}")
