#!/usr/bin/env python3
# Static drop budget

import argparse
import json
import sys

# Shares of the 3% static drop limit, lane and top
SHARES = {"lane": 0.75, "top": 2.25}
TOTAL = 3.0


def drop(path):
    """Return the level's name and its worst static drop in percent from a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir-budget: can't read {path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        sys.exit(f"ir-budget: {path} has no ir_drop_pct figure")
    level = report.get("top")
    if not isinstance(level, str):
        sys.exit(f"ir-budget: {path} names no top module")
    return level, float(figure)


def main():
    parser = argparse.ArgumentParser(description="Check the lane's and the top's static drop against their shares.")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    args = parser.parse_args()

    drops = {"lane": drop(args.lane), "top": drop(args.top)}
    if drops["lane"][0] != "ekf_lane" or drops["top"][0] == "ekf_lane":
        sys.exit(f"ir-budget: the reports are of {drops['lane'][0]} and {drops['top'][0]}, not of the lane and a top")
    failed = 0
    for role, (level, value) in drops.items():
        verdict = "within" if value <= SHARES[role] else "over"
        failed += verdict == "over"
        print(f"ir-budget: {level} {value:.2f}% {verdict} its share of {SHARES[role]:.2f}%")
    total = sum(value for _, value in drops.values())
    verdict = "within" if total <= TOTAL else "over"
    failed += verdict == "over"
    print(f"ir-budget: lane and top together {total:.2f}% {verdict} {TOTAL:.2f}%")
    print("ir-budget: PASS" if failed == 0 else f"ir-budget: FAIL {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
