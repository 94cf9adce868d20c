#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)]
              + sys.argv[1:])

UNMOVED_SHARE = 98.0        # percent of the base's placed instances
SHOWN = 100                 # names printed for each kind of change
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER", "FIXED"}


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return chip.getBlock()


def microns(block, point):
    scale = block.getDbUnitsPerMicron()
    return f"({point[0] / scale:.3f}, {point[1] / scale:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed database the ECO starts from")
    parser.add_argument("--eco", required=True, help="ECO database")
    args = parser.parse_args()

    try:
        base = load(args.base)
        eco = load(args.eco)
    except RuntimeError as error:
        print(f"FAIL input: {error}")
        print("ECO MOVES FAIL")
        return 1

    # COMPARISON
    changes = {"moved": [], "removed": [], "resized": []}
    placed = 0
    for inst in base.getInsts():
        if inst.getPlacementStatus() not in PLACED:
            continue
        placed += 1
        name = inst.getName()
        other = eco.findInst(name)
        if other is None:
            changes["removed"].append(name)
        elif other.getMaster().getName() != inst.getMaster().getName():
            changes["resized"].append(f"{name} {inst.getMaster().getName()} -> {other.getMaster().getName()}")
        elif other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
            changes["moved"].append(f"{name} {microns(base, inst.getLocation())} {inst.getOrient()}"
                                    f" -> {microns(eco, other.getLocation())} {other.getOrient()}")
    added = sum(1 for inst in eco.getInsts() if base.findInst(inst.getName()) is None)

    # REPORT
    for kind, names in changes.items():
        for line in names[:SHOWN]:
            print(f"{kind} {line}")
        if len(names) > SHOWN:
            print(f"{kind}: {len(names) - SHOWN} more")
    changed = sum(len(names) for names in changes.values())
    if placed == 0:
        print(f"FAIL input: no placed instance in {args.base}")
        print("ECO MOVES FAIL")
        return 1
    share = 100.0 * (placed - changed) / placed
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    verdict = "PASS" if share >= UNMOVED_SHARE else "FAIL"
    print(f"{verdict} unmoved {share:.2f}% of {placed} placed instances ({counts}, {added} added),"
          f" at least {UNMOVED_SHARE:.0f}% needed")
    print(f"ECO MOVES {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
