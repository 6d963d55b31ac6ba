#!/usr/bin/env python3
# ============================================================================
# density_table.py
# Density markers of a DRC report as a datasheet table
# ============================================================================

import argparse
import re
import sys
from xml.etree import ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "LYRDB"), required=True)
    args = parser.parse_args()

    rows = []
    for level, path in args.level:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            sys.exit("density_table: cannot read %s: %s" % (path, error))
        rules = {}
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            ratio = next((float(m.group(1)) for v in values
                          for m in [re.search(r"ratio_percent\s*:\s*([-0-9.]+)", v)] if m), None)
            limit = next((m.group(1) for v in values
                          for m in [re.search(r"limit_percent\s*:\s*([-0-9.]+ \(\w+\))", v)] if m), None)
            if ratio is None or limit is None:
                sys.exit("density_table: %s: marker of %s without a ratio and limit" % (path, rule))
            entry = rules.setdefault(rule, {"limit": limit, "ratios": []})
            entry["ratios"].append(ratio)
        for rule in sorted(rules, key=lambda r: (not r.endswith(("j", "g", "c")), r)):
            entry = rules[rule]
            worst = min(entry["ratios"]) if "min" in entry["limit"] else max(entry["ratios"])
            limit_value = float(entry["limit"].split()[0])
            rows.append((level, rule, "%.2f%%" % worst, "%.0f%% %s" % (limit_value, entry["limit"].split()[1].strip("()")),
                         "%.2f" % abs(limit_value - worst), str(len(entry["ratios"]))))

    widths = [14, 9, 9, 9, 10, 8]
    rule_line = " ".join("=" * width for width in widths)
    print(rule_line)
    print(" ".join(title.ljust(width) for title, width in zip(
        ("Level", "Rule", "Measured", "Limit", "Fill adds", "Markers"), widths)).rstrip())
    print(rule_line)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule_line)


if __name__ == "__main__":
    main()
