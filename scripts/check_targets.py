#!/usr/bin/env python3
import argparse
import collections
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)]
              + sys.argv[1:])

# TARGETS
SLVT_SHARE = 35.0           # percent of standard cells
CHANNEL = 12.0              # um, widest plain top channel
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

VT_SUFFIXES = {"_ASAP7_75t_SL": "SL", "_ASAP7_75t_L": "L", "_ASAP7_75t_R": "R", "_ASAP7_75t_SRAM": "SRAM"}
LEFT_OUT = [("DECAP", "decap"), ("FILL", "fill"), ("TAPCELL", "tap")]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def load(args):
    path = args.db or args.def_file
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    db = odb.dbDatabase.create()
    if args.db:
        odb.read_db(db, path)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
        odb.read_lef(db, lefs[0])
        for lef in lefs[1:] + args.lef:
            if odb.read_lef(db, lef) is None:
                raise RuntimeError(f"cannot read {lef}")
        if odb.read_def(db.getTech(), path) is None:
            raise RuntimeError(f"cannot read {path}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# SLVT SHARE

def cell_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    for prefix, kind in LEFT_OUT:
        if name.startswith(prefix):
            return kind
    if master.isFiller():
        return "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "cell"


def vt_of(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return "other"


def check_slvt(block):
    left_out = collections.Counter()
    by_vt = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_kind(master)
        if kind == "cell":
            by_vt[vt_of(master.getName())] += 1
        else:
            left_out[kind] += 1
    counted = sum(by_vt.values())
    skipped = (f"{left_out['macro']} macros and partitions, {left_out['tap']} tap, {left_out['fill']} fill"
               f" and {left_out['decap']} decap cells")
    if counted == 0:
        report(False, f"{block.getName()} SLVT share", f"no standard cells to count (left out {skipped})")
        return
    share = 100.0 * by_vt["SL"] / counted
    mix = ", ".join(f"{vt} {100.0 * by_vt[vt] / counted:.1f}%" for vt in ("SL", "L", "R", "SRAM", "other")
                    if by_vt[vt])
    report(share <= SLVT_SHARE, f"{block.getName()} SLVT share",
           f"{share:.1f}% of {counted} standard cells, limit {SLVT_SHARE:.0f}% ({mix}; left out {skipped})")


# TOP CHANNELS

def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def gap(a, b):
    if a[1] < b[3] and b[1] < a[3]:
        return max(b[0] - a[2], a[0] - b[2])
    if a[0] < b[2] and b[0] < a[2]:
        return max(b[1] - a[3], a[1] - b[3])
    raise RuntimeError("boxes share no side")


# The keep-out is the placement blockage that routing obstructions on M1 to M7 cover.
def find_keepout(block):
    found = []
    for blockage in block.getBlockages():
        box = box_of(blockage.getBBox())
        layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer() is not None
                  and box_of(obstruction.getBBox()) == box}
        if layers >= set(KEEPOUT_LAYERS):
            found.append(box)
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} keep-outs found, expected 1")
    return found[0]


def check_channels(block):
    slices = []
    tables = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "atc_slice":
            slices.append((inst.getName(), box_of(inst.getBBox())))
        elif inst.getMaster().getName() == "atc_table":
            tables.append((inst.getName(), box_of(inst.getBBox())))
    if len(slices) != 4 or len(tables) != 1:
        raise RuntimeError(f"{len(slices)} atc_slice and {len(tables)} atc_table instances, expected 4 and 1")
    table_name, table = tables[0]
    keepout = find_keepout(block)
    if not block.getRows():
        raise RuntimeError("no rows, so no core edge")
    core = box_of(block.getCoreArea())
    limit = int(round(CHANNEL * block.getDbUnitsPerMicron()))

    def measure(name, first, second, width):
        report(width <= limit, name, f"{first} to {second} {microns(block, width):.3f} um, limit {CHANNEL:.1f} um")

    # Rows are told apart by the table's centre line, and the corridor is taken at the
    # slice farther from the table in case the two slices of a row differ in height.
    centre = table[1] + table[3]
    north = sorted((item for item in slices if item[1][1] + item[1][3] > centre), key=lambda item: item[1][0])
    south = sorted((item for item in slices if item[1][1] + item[1][3] < centre), key=lambda item: item[1][0])
    corridors = {"north": lambda box: box[1] - table[3], "south": lambda box: table[1] - box[3]}
    for row, members in (("north", north), ("south", south)):
        if len(members) != 2:
            raise RuntimeError(f"{len(members)} slices in the {row} row, expected 2")
        (west, west_box), (east, east_box) = members
        measure(f"{row} row channel", west, east, gap(west_box, east_box))

        widest = max(members, key=lambda item: corridors[row](item[1]))
        measure(f"{row} corridor", widest[0], table_name, corridors[row](widest[1]))

    measure("keep-out channel", "keep-out", table_name, gap(keepout, table))

    # East strip, from every partition with nothing east of it to the core edge
    partitions = slices + tables
    for name, box in partitions:
        shadowed = any(other[1] < box[3] and box[1] < other[3] and other[0] >= box[2]
                       for _, other in partitions)
        if not shadowed:
            measure(f"east strip at {name}", name, "core edge", core[2] - box[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["slvt", "channels"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF")
    args = parser.parse_args()

    try:
        db, block = load(args)
        print(f"design {block.getName()} from {args.db or args.def_file}")
        if args.check == "slvt":
            check_slvt(block)
        else:
            check_channels(block)
    except Exception as error:
        report(False, "input", f"{type(error).__name__}: {error}")
    print("CHECK TARGETS " + ("FAIL" if failures else "PASS"))
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
