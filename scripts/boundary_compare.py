#!/usr/bin/env python3
import argparse
import math
import statistics
import sys
from pathlib import Path

COLUMNS = ["pin", "direction", "setup", "setup_startpoint", "setup_endpoint",
           "hold", "hold_startpoint", "hold_endpoint"]
CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


# TABLES

def read_table(path):
    """{pin: (direction, {check: (slack or None, startpoint, endpoint)})}"""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}:1: unparsed header, expected {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(COLUMNS) or words[1] not in ("input", "output") or words[0] in rows:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        paths = {}
        for index, check in enumerate(CHECKS):
            slack, start, end = words[2 + 3 * index:5 + 3 * index]
            if slack == "-" and start == "-" and end == "-":
                paths[check] = (None, "-", "-")
                continue
            try:
                paths[check] = (float(slack), start, end)
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            if not math.isfinite(paths[check][0]) or "-" in (start, end):
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        rows[words[0]] = (words[1], paths)
    if not rows:
        raise CheckError(f"{path}: no pins")
    return rows


# COMPARISON

def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(label, views_path, flat_path, limit, show):
    """Prints the session's figures and returns its failures."""
    try:
        views = read_table(views_path)
        flat = read_table(flat_path)
    except CheckError as error:
        return [f"{label}: {error}"]

    failures = []
    for name, only, other in (("views", views, flat), ("flat", flat, views)):
        missing = sorted(set(only) - set(other))
        if missing:
            failures.append(f"{label}: {len(missing)} pins of the {name} table are missing from the other "
                            f"(first: {', '.join(missing[:3])})")
    pins = sorted(set(views) & set(flat))
    turned = [pin for pin in pins if views[pin][0] != flat[pin][0]]
    if turned:
        failures.append(f"{label}: {len(turned)} pins differ in direction (first: {turned[0]})")

    differences = {check: [] for check in CHECKS}
    for check in CHECKS:
        one_sided = []
        for pin in pins:
            ours = views[pin][1][check]
            theirs = flat[pin][1][check]
            if ours[0] is not None and theirs[0] is not None:
                differences[check].append((ours[0] - theirs[0], pin, ours, theirs))
            elif ours[0] is not None or theirs[0] is not None:
                one_sided.append(f"{pin} ({'flat' if ours[0] is not None else 'views'} has none)")
        if one_sided:
            failures.append(f"{label}: {check}: {len(one_sided)} pins have a path on one side only "
                            f"(first: {', '.join(one_sided[:3])})")

    print(f"{label}: {len(pins)} pins compared (views {views_path}, flat {flat_path})")
    print(f"  {'check':6} {'paths':>6} {'min':>8} {'10%':>8} {'median':>8} {'90%':>8} {'max':>8} "
          f"{'over ' + format(limit, 'g') + ' ps':>11}   (views minus flat, ps)")
    for check in CHECKS:
        values = [entry[0] for entry in differences[check]]
        over = [entry for entry in differences[check] if abs(entry[0]) > limit]
        if not values:
            print(f"  {check:6} {0:6}")
            continue
        print(f"  {check:6} {len(values):6} {min(values):8.1f} {percentile(values, 0.1):8.1f} "
              f"{statistics.median(values):8.1f} {percentile(values, 0.9):8.1f} {max(values):8.1f} {len(over):11}")
        if over:
            worst = max(over, key=lambda entry: abs(entry[0]))
            failures.append(f"{label}: {check}: {len(over)} pins differ by more than {limit:g} ps "
                            f"(largest {worst[1]} {worst[0]:+.1f} ps)")

    largest = sorted(((entry, check) for check in CHECKS for entry in differences[check]),
                     key=lambda item: -abs(item[0][0]))[:show]
    if largest:
        print(f"  largest differences (slack in ps)")
        for (difference, pin, ours, theirs), check in largest:
            print(f"    {check:5} {difference:+8.1f}  {pin}")
            print(f"          views {ours[0]:9.1f}  {ours[1]} -> {ours[2]}")
            print(f"          flat  {theirs[0]:9.1f}  {theirs[1]} -> {theirs[2]}")
    print()
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=3, action="append", required=True,
                        metavar=("LABEL", "VIEWS_TSV", "FLAT_TSV"))
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    failures = []
    for label, views_path, flat_path in args.session:
        failures += compare(label, views_path, flat_path, args.limit, args.show)
    for failure in failures:
        print(f"FAIL {failure}")
    print("BOUNDARY COMPARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
