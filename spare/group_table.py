#!/usr/bin/env python3
# ============================================================================
# group_table.py
# Datasheet table of the spare groups by region
# ============================================================================

import argparse
import sys

REGIONS = {
    "0": "lane 0 (north half)",
    "1": "lane 1 (south half)",
    "corridor": "channels of rows",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "GROUPS_TSV"), required=True)
    args = parser.parse_args()

    rows = []
    for level, path in args.level:
        regions = {}
        with open(path) as table:
            for line in table:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit("group_table: cannot read %s: %s" % (path, line.strip()))
                group, unit, x, y, spares, ties = fields
                regions.setdefault(unit, []).append((group.replace("spare_", ""), float(x), float(y), int(spares)))
        for unit in sorted(regions, key=lambda u: (u == "corridor", u)):
            groups = regions[unit]
            places = ", ".join("%s (%.0f %.0f)" % (name, x, y) for name, x, y, _ in groups)
            rows.append((level, REGIONS.get(unit, unit), str(len(groups)), str(sum(g[3] for g in groups)), places))

    widths = [14, 20, 6, 6, 50]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(("Level", "Region", "Groups", "Cells",
                                                                 "Groups and centres (x y in um)"), widths)).rstrip())
    print(rule)
    for row in rows:
        entries = row[4].split(", ")
        entries = [entry + "," for entry in entries[:-1]] + entries[-1:]
        lines = [""]
        for entry in entries:
            if lines[-1] and len(lines[-1]) + len(entry) + 1 > widths[4]:
                lines.append("")
            lines[-1] = (lines[-1] + " " + entry).strip()
        print(" ".join(value.ljust(width) for value, width in zip(row[:4] + (lines[0],), widths)).rstrip())
        for more in lines[1:]:
            print(" " * (sum(widths[:4]) + 4) + more)
    print(rule)


if __name__ == "__main__":
    main()
