#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_classes.py : full-die DRC rules against sign-off's stock rules
# -----------------------------------------------------------------------------
"""Counts the markers of a DRC report database by rule and fails when a rule
appears that sign-off does not take as a stock block's. The stock rules are
those of sign-off's own DRC run (its drc/violations.txt) that its report does
not fail (report.json, items rule/NAME)."""

import argparse
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def rule_name(name, description):
    """The flow's deck joins some rule names to their description (a comma is
    missing between the two strings) and leaves one name blank. The rule is
    then the text ahead of ' : ', once where the deck wrote it twice."""
    text = name.strip() or description.strip()
    if " : " in text:
        text = text.split(" : ", 1)[0].strip()
        half = len(text) // 2
        if len(text) % 2 == 0 and text[:half] == text[half:]:
            text = text[:half]
    return text


def report_rules(path):
    """Marker count of each rule in a report database."""
    counts = Counter()
    root = ElementTree.parse(path).getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name.strip("'")] = category.findtext("description") or ""
    items = root.find("items")
    if items is None:
        sys.exit(f"{path}: no items section")
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            sys.exit(f"{path}: a marker without a rule")
        name = category.strip().strip("'")
        rule = rule_name(name, descriptions.get(name, ""))
        if not rule:
            sys.exit(f"{path}: a marker whose rule has no name")
        counts[rule] += 1
    return counts


def stock_rules(signoff_dir):
    """Rules that sign-off's own run found and did not fail."""
    violations = signoff_dir / "drc" / "violations.txt"
    report = signoff_dir / "report.json"
    seen = set()
    for line in violations.read_text().splitlines():
        if line.strip():
            seen.add(line.split()[0])
    checks = json.loads(report.read_text())["checks"]
    if "drc" not in checks:
        sys.exit(f"{report}: no drc check")
    failed = {item["name"].split("/", 1)[1] for item in checks["drc"]["items"]
              if item["name"].startswith("rule/") and item["status"] != "pass"}
    return seen - failed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb", type=pathlib.Path)
    parser.add_argument("signoff_dir", type=pathlib.Path)
    args = parser.parse_args()
    counts = report_rules(args.lyrdb)
    stock, failed = stock_rules(args.signoff_dir)
    beyond = {rule: count for rule, count in counts.items() if rule not in stock}
    for rule, count in sorted(counts.items()):
        state = "beyond stock" if rule in beyond else "stock"
        print(f"DRC {rule:<20} {count:>8}  {state}")
    print(f"DRC {sum(counts.values())} markers in {len(counts)} rules, "
          f"{sum(beyond.values())} in {len(beyond)} rules beyond a stock block's")
    if failed:
        print(f"DRC sign-off failed rules: {', '.join(sorted(failed))}")
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())
