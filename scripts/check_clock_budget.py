#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "atc_top"))
from clock_budget import BUDGET_PS, SIGNOFF_CORNER, TOLERANCE_SHARE  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LEVEL=report.json of a partition's sign-off run")
    args = parser.parse_args()

    failures = 0
    seen = set()
    for entry in args.reports:
        level, _, path = entry.partition("=")
        if level not in BUDGET_PS:
            sys.exit(f"CLOCK BUDGET FAIL: no budget for {level}")
        try:
            with open(path) as source:
                figures = json.load(source)["checks"]["clocks"]["figures"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"CLOCK BUDGET FAIL: {path}: {error}")
        seen.add(level)

        # MEAN ARRIVAL AT THE PORT REGISTERS
        for corner, budget in BUDGET_PS[level].items():
            name = f"clock_arrival_core_clk_func_{SIGNOFF_CORNER[corner]}_ns"
            if name not in figures:
                print(f"FAIL {level} {corner}: no figure {name} in {path}")
                failures += 1
                continue
            arrival = 1000.0 * figures[name]["value"]
            off = arrival - budget
            tolerance = TOLERANCE_SHARE * budget
            ok = abs(off) <= tolerance
            print(f"{'PASS' if ok else 'FAIL'} {level} {corner}: mean port-register arrival {arrival:.1f} ps,"
                  f" budget {budget:.0f} +- {tolerance:.0f} ps ({off:+.1f})")
            failures += not ok

    missing = set(BUDGET_PS) - seen
    if missing:
        print(f"FAIL no report for {', '.join(sorted(missing))}")
        failures += 1
    print("CLOCK BUDGET PASS" if not failures else f"CLOCK BUDGET FAIL: {failures} items")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
