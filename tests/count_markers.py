"""Counts the markers of a KLayout report database by rule.

    count_markers.py REPORT [LABEL]

Prints one line a rule with markers and the verdict "LABEL: PASS" (no
marker) or "LABEL: FAIL"; a missing or unreadable report fails. LABEL is
"antenna" unless given."""

import collections
import sys
import xml.etree.ElementTree as ElementTree


def main(path, label="antenna"):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"{label}: FAIL report {path} can't be read: {error}")
        return 1
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print(f"{label}: FAIL {path} is not a report database with categories and items")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    counts = collections.Counter(item.findtext("category", "").strip("'") for item in root.find("items"))
    print(f"{label}: {len(rules)} rules read, {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"{label}: {rule} {count}")
    if counts:
        print(f"{label}: FAIL")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
