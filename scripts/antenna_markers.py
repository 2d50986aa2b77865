import sys
import xml.etree.ElementTree as ElementTree

report = sys.argv[1]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL antenna report {report} unreadable: {error}")

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"FAIL antenna report {report} has no categories or items")

rules = [category.findtext("name") for category in categories.findall("category")]
markers = {}
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    markers[rule] = markers.get(rule, 0) + 1

for rule, count in sorted(markers.items()):
    print(f"FAIL {rule}: {count} markers")
if not rules:
    sys.exit(f"FAIL antenna report {report} lists no rule")
verdict = "FAIL" if markers else "PASS"
print(f"{verdict} antenna: {len(rules)} rule categories, {sum(markers.values())} markers")
sys.exit(1 if markers else 0)
