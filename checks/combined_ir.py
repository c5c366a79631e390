#!/usr/bin/env python3
# ==========================================================================
# combined_ir.py   tile and top static drop added per rail
# ==========================================================================

import argparse
import json
import re
import sys

# ==========================================================================
# Target
# ==========================================================================
# The two levels' drops add, and static drop scales with current, so the
# sum at 1.0 times virus power is scaled to the specification's 1.25.
VIRUS_SCALE = 1.25
COMBINED_MOST_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([0-9.]+) %")


# ==========================================================================
# Sign-off reports
# ==========================================================================
def worst_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"no ir check in {path}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"unread drop item {name!r} in {path}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"no drop of {', '.join(missing)} in {path}")
    return report.get("verdict", "unknown"), check.get("status", "unknown"), drops


# ==========================================================================
# Main
# ==========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    try:
        levels = {"tile": worst_drops(arguments.tile), "top": worst_drops(arguments.top)}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL   combined_ir        {error}")
        sys.exit(1)

    failed = False
    for level, (verdict, status, _) in levels.items():
        print(f"       {level:18} sign-off verdict {verdict}, ir check {status}")
    for rail in RAILS:
        tile = levels["tile"][2][rail]
        top = levels["top"][2][rail]
        combined = VIRUS_SCALE * (tile + top)
        passed = combined <= COMBINED_MOST_PCT
        failed |= not passed
        print(f"{'pass' if passed else 'FAIL':6} combined_ir {rail:6} {combined:.2f}% at {VIRUS_SCALE} times virus power "
              f"(tile {tile:.2f}% + top {top:.2f}% at 1.0 times), most {COMBINED_MOST_PCT:.1f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
