#!/usr/bin/env python3
# ECO size against the sequencer's cells
#
# Run: eco_size.py --report OUT/report.json --base-netlist 6_final.v [--limit-pct 1.0]
#      eco_size.py --report OUT/report.json --base-report BASE/report.json

import argparse
import json
import re
import sys

# Physical cells that sign-off's placed_cells leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def report_figure(report, name):
    # A figure of the run, or of one of its checks
    if name in report.get("figures", {}):
        value = report["figures"][name]
        return value["value"] if isinstance(value, dict) else value
    for check in report.get("checks", {}).values():
        figures = check.get("figures", {})
        if name in figures:
            value = figures[name]
            return value["value"] if isinstance(value, dict) else value
    return None


def netlist_cells(path):
    # Count cell instances of a flat netlist, physical cells aside
    count = 0
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                if not PHYSICAL.match(match.group(1)):
                    count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--base-netlist")
    parser.add_argument("--base-report")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    args = parser.parse_args()

    # Read the ECO's figures
    print(f"eco_size: reading {args.report}")
    with open(args.report) as stream:
        report = json.load(stream)
    added = report_figure(report, "cells_added")
    moved = report_figure(report, "cells_moved")
    if added is None or moved is None:
        sys.exit(f"eco_size: FAIL, {args.report} gives no cells_added or cells_moved (run the frozen check)")

    # Read the base's cell count
    if args.base_report:
        print(f"eco_size: reading {args.base_report}")
        with open(args.base_report) as stream:
            base = report_figure(json.load(stream), "placed_cells")
        source = "placed_cells of the base sign-off"
    elif args.base_netlist:
        print(f"eco_size: counting cells in {args.base_netlist}")
        base = netlist_cells(args.base_netlist)
        source = "cells of the base netlist"
    else:
        sys.exit("eco_size: FAIL, give --base-report or --base-netlist")
    if not base:
        sys.exit("eco_size: FAIL, the base has no cells")

    # Compare the share with the limit
    share = 100.0 * (added + moved) / base
    print(f"eco_size: {added} cells added, {moved} moved, {base} {source}")
    print(f"eco_size: {share:.2f}% of the sequencer's cells, limit {args.limit_pct:.2f}%")
    if share > args.limit_pct:
        print("eco_size: FAIL")
        sys.exit(1)
    print("eco_size: PASS")


if __name__ == "__main__":
    main()
