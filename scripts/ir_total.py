#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
FIGURE = re.compile(r"\s*(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%")


class CheckError(Exception):
    pass


def worst_drop(level, path):
    """The worst static drop of each rail, in percent, from one level's sign-off report."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{level}: missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{level}: {path} is not JSON ({error})")
    if report.get("name") != level:
        raise CheckError(f"{level}: {path} is the report of {report.get('name')!r}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise CheckError(f"{level}: {path} has no ir check")
    items = {item.get("name"): item for item in check["items"] if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CheckError(f"{level}: {path} has no item drop/{rail}")
        text = str(item.get("text", ""))
        match = FIGURE.match(text)
        if not match:
            raise CheckError(f"{level}: drop/{rail} unparsed figure '{text}'")
        drops[rail] = float(match.group(1))
    return drops


def own_drop(level, path):
    """The worst static drop of each rail, in percent, from the drops.json of make ir-top."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{level}: missing ir-top result {path}")
    try:
        result = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{level}: {path} is not JSON ({error})")
    if result.get("name") != level:
        raise CheckError(f"{level}: {path} is the ir-top result of {result.get('name')!r}")
    rails = result.get("rails")
    if not isinstance(rails, dict):
        raise CheckError(f"{level}: {path} has no rails")
    drops = {}
    for rail in RAILS:
        if not isinstance(rails.get(rail), dict):
            raise CheckError(f"{level}: {path} has no rail {rail}")
        figure = rails[rail].get("drop_pct")
        if isinstance(figure, bool) or not isinstance(figure, (int, float)):
            raise CheckError(f"{level}: {rail} unparsed figure '{figure}'")
        drops[rail] = float(figure)
    return drops


def main():
    parser = argparse.ArgumentParser()
    top = parser.add_mutually_exclusive_group(required=True)
    top.add_argument("--top", nargs=2, metavar=("LEVEL", "REPORT"), help="the top's figures from its sign-off report")
    top.add_argument("--top-own", nargs=2, metavar=("LEVEL", "RESULT"), help="the top's figures from make ir-top")
    parser.add_argument("--part", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"))
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, each rail")
    args = parser.parse_args()

    top, source = args.top_own or args.top
    levels = [(top, source)] + [tuple(part) for part in args.part]
    drops = {}
    failures = []
    for index, (level, path) in enumerate(levels):
        read = own_drop if args.top_own and index == 0 else worst_drop
        try:
            drops[level] = read(level, path)
        except CheckError as error:
            failures.append(str(error))

    if not failures:
        if args.top_own:
            print(f"{top} from make ir-top ({source})")
        parts = [level for level, _ in args.part]
        print(f"{'rail':5}" + "".join(f"{level:>12}" for level, _ in levels) + f"{'total':>10}{'limit':>8}")
        for rail in RAILS:
            worst = max(parts, key=lambda level: drops[level][rail])
            total = drops[top][rail] + drops[worst][rail]
            print(f"{rail:5}" + "".join(f"{drops[level][rail]:11.2f}%" for level, _ in levels)
                  + f"{total:9.2f}%{args.limit:7.2f}%")
            if total > args.limit:
                failures.append(f"{rail}: {top} {drops[top][rail]:.2f}% + {worst} {drops[worst][rail]:.2f}% "
                                f"= {total:.2f}%, over {args.limit:.2f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print("IR TOTAL " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
