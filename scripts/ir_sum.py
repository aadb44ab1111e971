#!/usr/bin/env python3
# Static drop across the levels

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]
REPORTS = Path(__file__).resolve().parent.parent / "build" / "signoff"


# Read a level's name, its ir status and each rail's drop in percent
def rail_drops(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise LookupError("the report has no ir check")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))

    # Take each rail's own drop from the check's items (drop/VDD, drop/VSS)
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if match and match.group(1) in RAILS:
            number = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if number is None:
                raise ValueError(f"unparsed item {item.get('name')}: {item.get('text')}")
            drops[match.group(1)] = (float(number.group(1)), "own")

    # Take each rail's own figure where the report gives one
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_pct[/:._-](\w+)|(\w+)[/:._-]ir_drop_pct", key)
        rail = match and (match.group(1) or match.group(2))
        if rail in RAILS and isinstance(value, (int, float)):
            drops[rail] = (float(value), "own")

    # Fall back to the worst net's figure, which bounds every rail
    worst = figures.get("ir_drop_pct")
    if not drops and isinstance(worst, (int, float)):
        drops = {rail: (float(worst), "worst net") for rail in RAILS}
    for rail in RAILS:
        if rail not in drops:
            raise LookupError(f"the report gives no ir_drop_pct for {rail}")
    return report.get("name", "?"), check.get("status", "?"), drops


def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of the top and its worst partition for each rail.")
    parser.add_argument("--top", default=str(REPORTS / "mme_top" / "report.json"))
    parser.add_argument("--partition", action="append",
                        help="a partition's report.json (default: mme_bank and mme_seq under build/signoff)")
    arguments = parser.parse_args()
    partitions = arguments.partition or [str(REPORTS / level / "report.json") for level in ("mme_bank", "mme_seq")]

    # Read every level's report
    levels = []
    failed = False
    for role, path in [("top", arguments.top)] + [("partition", path) for path in partitions]:
        try:
            name, status, drops = rail_drops(path)
        except (OSError, ValueError, LookupError) as error:
            print(f"ir_sum: FAIL {path}: {error}")
            failed = True
            continue
        print(f"ir_sum: read {path}: {name}, ir check {status}, "
              + ", ".join(f"{rail} {drops[rail][0]:.3f}% ({drops[rail][1]})" for rail in RAILS))
        levels.append((role, name, drops))
    if failed:
        print("ir_sum: FAIL a level's drop could not be read")
        return 1

    # Add the top and the worst partition for each rail
    print(f"ir_sum: {'rail':<5} {'top %':>8} {'partition %':>12} {'worst partition':<16} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        top = next(drops[rail][0] for role, name, drops in levels if role == "top")
        worst, worst_name = max((drops[rail][0], name) for role, name, drops in levels if role == "partition")
        total = top + worst
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"ir_sum: {rail:<5} {top:>8.3f} {worst:>12.3f} {worst_name:<16} {total:>8.3f} {LIMIT_PCT:>8.2f} {verdict}")
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
