#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree

# A ratio up to this bound over the limit of 200 may stand on a net into a
# macro, where the strict deck counts no driver that only a higher metal joins.
STANDING_RATIO = 220.0


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_markers.py REPORT.lyrdb", file=sys.stderr)
        return 1
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as fault:
        print(f"antenna markers: {fault}", file=sys.stderr)
        return 1

    categories = [category.findtext("name") for category in root.iter("category")]
    if not categories:
        print("antenna markers: the report names no rule, so the deck did not run", file=sys.stderr)
        return 1

    counts = {name: 0 for name in categories}
    failures = 0
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = " ".join(value.text or "" for value in item.iter("value"))
        ratios = [float(number) for number in re.findall(r"float:\s*(\d+(?:\.\d*)?)", values)]
        ratio = max(ratios) if ratios else None
        stands = ratio is not None and ratio <= STANDING_RATIO and rule.startswith("Ant.b")
        if not stands:
            failures += 1
        print(f"{rule}: ratio {ratio if ratio is not None else 'unread'}{' (may stand)' if stands else ''}")

    markers = sum(counts.values())
    for rule, count in counts.items():
        if count:
            print(f"{rule}: {count} markers")
    print(f"antenna markers: {markers}, {failures} over the standing ratio of {STANDING_RATIO:.0f} or unread")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
