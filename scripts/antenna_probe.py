import re
import sys
import xml.etree.ElementTree as ElementTree

# cumulative ratio that each category of the kit's deck reports
ratio_key = {
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (ElementTree.ParseError, OSError) as error:
    sys.exit(f"Error: {sys.argv[1]}: {error}")
if root.tag != "report-database" or root.find("categories") is None:
    sys.exit(f"Error: {sys.argv[1]} is no marker database")

markers = {}
for item in root.iter("item"):
    category = item.find("category").text.strip("'")
    layer = category.split("_", 1)[-1]
    if layer not in ratio_key:
        sys.exit(f"Error: unknown category {category}")
    values = {}
    where = ""
    for value in item.iter("value"):
        found = re.match(r"\[#(\w+)\] float: (\S+)", value.text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif value.text.startswith("polygon"):
            where = value.text
    if ratio_key[layer] not in values:
        sys.exit(f"Error: a marker of {category} has no {ratio_key[layer]}")
    markers.setdefault(category, []).append((values[ratio_key[layer]], where))

print(f"{sum(len(found) for found in markers.values())} markers in {sys.argv[1]}")
for category, found in sorted(markers.items()):
    found.sort(reverse=True)
    corner = re.findall(r"\(([\d.]+),([\d.]+)", found[0][1])
    print("%-16s markers %3d  worst ratio %6.1f  over 220: %3d  worst at %s" % (
        category, len(found), found[0][0], sum(1 for ratio, _ in found if ratio > 220),
        ",".join(corner[0]) if corner else "?"))
