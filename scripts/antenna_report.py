# Verdict on a report of the strict antenna deck: every marker fails, and so does a report that
# is missing, unreadable or without the antenna categories
import collections
import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna_strict: FAIL, cannot read {path}: {error}")
    sys.exit(1)

categories = [category.findtext("name") for category in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print(f"antenna_strict: FAIL, {path} has no Ant.b categories, so the deck did not run to its end")
    sys.exit(1)

markers = collections.Counter()
for item in root.iter("item"):
    markers[item.findtext("category", "").strip("'")] += 1
for rule, count in sorted(markers.items()):
    print(f"antenna_strict: {rule} {count} markers")
if markers:
    print(f"antenna_strict: FAIL, {sum(markers.values())} markers in {len(markers)} rules")
    sys.exit(1)
print(f"antenna_strict: PASS, no marker in {len(categories)} rules")
