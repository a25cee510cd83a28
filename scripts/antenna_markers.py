# ============================================================================
# antenna_markers.py: strict antenna deck's copy and its markers
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--deck")
parser.add_argument("--report")
parser.add_argument("--log")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Deck copy
# ----------------------------------------------------------------------------

# Each edit of the kit's deck must have taken, or the copy is the kit's own.
if arguments.deck:
    text = open(arguments.deck).read()
    expected = {
        "diode flag cleared": "\"put('has_diode', 0)\"",
        "diode layer joined to each ratio": "{ \"d\" => diode, var =>",
        "ratio zero where a diode is reached": "area(d) > 0.16 ? 0 : area(#{var})",
        "kit's deck folder": "script_dir = '",
    }
    missing = [name for name, pattern in expected.items() if pattern not in text]
    for name in missing:
        print(f"antenna-strict: the deck copy lacks the edit '{name}'")
    if missing:
        sys.exit(1)
    print("antenna-strict: deck copy has its four edits")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

log = open(arguments.log).read()
if "Executing rule Ant.i" not in log:
    print("antenna-strict: the deck's log shows no end of the run")
    sys.exit(1)

root = ElementTree.parse(arguments.report).getroot()
categories = [category.findtext("name") for category in root.iter("category")]
if not any(name and name.startswith("Ant.b") for name in categories):
    print("antenna-strict: the report lists no Ant.b rule, so the deck did not run its checks")
    sys.exit(1)

markers = []
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = [value.text or "" for value in item.iter("value")]
    markers.append((category, cell, values))

counts = {}
for category, cell, values in markers:
    counts[category] = counts.get(category, 0) + 1
for category in sorted(counts):
    print(f"antenna-strict: {counts[category]} markers of {category}")
cumulative_keys = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                   "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
for category, cell, values in markers:
    shape = values[0] if values else ""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", shape)]
    if len(numbers) >= 4:
        xs, ys = numbers[0::2], numbers[1::2]
        where = f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f})"
    else:
        where = shape[:80]
    layer = category.split("_", 1)[-1]
    key = cumulative_keys.get(layer)
    found = re.search(r"\[#" + key + r"\] float: ([-\d.e]+)", " ".join(values)) if key else None
    ratio = f"cumulative ratio {float(found.group(1)):.1f}" if found else "ratio not given"
    print(f"antenna-strict: {category} in {cell} at {where}, {ratio}")
print(f"antenna-strict: {len(markers)} markers over the ratio limit of 200")
sys.exit(1 if markers else 0)
