#!/usr/bin/env python3
# ============================================================================
# drc_markers.py
# Verdict from a KLayout DRC report database
# ============================================================================

"""Counts the markers of a KLayout report database by rule and fails on any.
A missing or unreadable report, or one that names no rule at all, fails
too, since the deck then did not run its rules."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--what", required=True, help="what was checked, for the verdict line")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {args.name}: no readable report ({error})")
        return 1

    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        print(f"FAIL {args.name}: the report names no rule, so the deck ran none")
        return 1

    markers = collections.Counter()
    for item in root.iter("item"):
        markers[(item.findtext("category") or "").strip("'")] += 1

    if markers:
        listed = ", ".join(f"{rule} {count}" for rule, count in markers.most_common())
        print(f"FAIL {args.name}: {sum(markers.values())} markers in {args.what}: {listed}")
        return 1
    print(f"PASS {args.name}: no marker of {len(rules)} rules in {args.what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
