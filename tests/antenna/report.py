import re
import sys
import xml.etree.ElementTree as tree

report, tolerated = sys.argv[1], float(sys.argv[2])
limit = 200.0
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]

# worst cumulative ratio of each gate, and every other marker
gates = {}
others = []
unparsed = 0
for item in tree.parse(report).getroot().iter("item"):
    category = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((text for text in values if text.startswith("polygon:")), None)
    if not category.startswith("Ant.b_"):
        others.append((category, polygon))
        continue
    layer = category[len("Ant.b_"):]
    name = sums[layers.index(layer)] if layer in layers else None
    ratio = None
    for text in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match and match.group(1) == name:
            ratio = float(match.group(2))
    if polygon is None or ratio is None:
        unparsed += 1
        continue
    if polygon not in gates or ratio > gates[polygon][0]:
        gates[polygon] = (ratio, layer)

faults = 0
for polygon, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    verdict = "fault" if ratio > tolerated else "stands"
    faults += ratio > tolerated
    print(f"{verdict} ratio {ratio:.1f} on {layer} against {limit:.0f}, gate {polygon[len('polygon: '):]}")
for category, polygon in others:
    print(f"fault {category} at {polygon}")
faults += len(others)
if unparsed:
    print(f"FAIL antenna: {unparsed} markers without a gate or ratio")
    sys.exit(1)
print(f"gates over {limit:.0f}: {len(gates)}, over {tolerated:.0f}: {faults - len(others)}, other markers: {len(others)}")
if faults:
    print(f"FAIL antenna: {faults} faults")
    sys.exit(1)
print("PASS antenna")
