#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the .lyrdb that the deck wrote")
    parser.add_argument("--log", required=True, help="the deck's log, which must end as completed")
    parser.add_argument("--rules", required=True, help="rules that the report must list, with commas")
    args = parser.parse_args()

    with open(args.log) as log:
        if "completed in" not in log.read():
            sys.exit(f"FAIL wells: the deck's log {args.log} does not say that the run completed")

    root = ElementTree.parse(args.report).getroot()
    rules = [category.findtext("name") for category in root.find("categories").findall("category")]
    missing = [rule for rule in args.rules.split(",") if rule not in rules]
    if missing:
        sys.exit(f"FAIL wells: the report lists no rule {', '.join(missing)}")

    counts = {rule: 0 for rule in rules}
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            sys.exit(f"FAIL wells: a marker of the unlisted rule {rule!r}")
        counts[rule] += 1

    for rule in rules:
        print(f"{rule:16s} {counts[rule]:6d}")
    total = sum(counts.values())
    if total:
        sys.exit(f"FAIL wells: {total} markers")
    print(f"PASS wells: no marker on {len(rules)} rules")


if __name__ == "__main__":
    main()
