"""Counts the markers of a KLayout report database by rule.

Prints one line a rule with markers and the verdict "antenna: PASS" (no
marker) or "antenna: FAIL"; a missing or unreadable report fails."""

import collections
import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL report {path} can't be read: {error}")
        return 1
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print(f"antenna: FAIL {path} is not a report database with categories and items")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    counts = collections.Counter(item.findtext("category", "").strip("'") for item in root.find("items"))
    print(f"antenna: {len(rules)} rules read, {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"antenna: {rule} {count}")
    if counts:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
