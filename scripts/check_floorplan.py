#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)]
              + sys.argv[1:])

# PLAN TARGETS
UTILIZATION = {"atc_slice": 54.0, "atc_table": 52.0}
UTILIZATION_TOLERANCE = 3.0          # points either way
MAX_LAYER = {"atc_slice": "M6", "atc_table": "M6", "atc_top": "M7"}
SUPPLY_PIN_LAYER = "M6"
CHAINS = {"atc_slice": 4, "atc_table": 4, "atc_top": 24}
MACRO_ORIENTATIONS = {"R0", "MY"}
KEEPOUT = {"size": (40.0, 30.0), "centre": (0.40, 0.60)}
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHANNEL = 12.0
PARTITIONS = {"u_slice0": "R0", "u_slice1": "R0", "u_slice2": "MX", "u_slice3": "MX", "u_table": "R0"}

# Edge of each port, first match wins
PIN_SIDES = {
    "atc_slice": [("hd_*", "N"), ("mc_*", "E"), ("*", "S")],
    "atc_table": [("s0_*", "N"), ("s1_*", "N"), ("s2_*", "S"), ("s3_*", "S"), ("fw_*", "W")],
    "atc_top": [("h0_*", "N"), ("h1_*", "N"), ("h2_*", "S"), ("h3_*", "S"), ("m*", "E"), ("*", "W")],
}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# the level's settings as ORFS sees them, includes and defaults resolved
def flow_settings(config, level):
    if not config:
        return {}
    names = ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}",
               f"WORK_HOME={os.path.join(root, 'build', level)}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL settings: make could not read {config}\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            settings[name] = value.strip()
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.db:
        odb.read_db(db, args.db)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
        lefs += args.lef
        tech = odb.read_lef(db, lefs[0])
        for path in lefs[1:]:
            odb.read_lef(db, path)
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("FAIL load: no design read")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_utilization(block, level, settings):
    core = block.getCoreArea()
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2"))
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            x0 = max(box.xMin() - halo_x * dbu, core.xMin())
            y0 = max(box.yMin() - halo_y * dbu, core.yMin())
            x1 = min(box.xMax() + halo_x * dbu, core.xMax())
            y1 = min(box.yMax() + halo_y * dbu, core.yMax())
            if x1 > x0 and y1 > y0:
                macro_area += (x1 - x0) * (y1 - y0) / dbu / dbu
            continue
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    free = core.dx() * core.dy() / dbu / dbu - macro_area
    utilization = 100.0 * cell_area / free if free > 0 else float("inf")
    detail = f"{utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2)"
    if level in UTILIZATION:
        target = UTILIZATION[level]
        report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
               f"{detail}, target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")
    else:
        report(True, "utilization", detail)


def edge_of(block, box):
    die = block.getDieArea()
    distances = {"W": box.xMin() - die.xMin(), "E": die.xMax() - box.xMax(),
                 "S": box.yMin() - die.yMin(), "N": die.yMax() - box.yMax()}
    side = min(distances, key=distances.get)
    return side if distances[side] <= block.getDbUnitsPerMicron() else "inside"


def check_pins(block, level):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((edge for pattern, edge in PIN_SIDES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            continue
        count += 1
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        placed = edge_of(block, pins[0].getBBox())
        if placed != side:
            wrong.append(f"{name} on {placed}, plan {side}")
    report(not wrong, "pin_sides", f"{count} ports checked" + ("; " + ", ".join(wrong[:10]) if wrong else ""))


def check_macros(block, level):
    wrong = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        orient = inst.getOrient()
        name = inst.getName()
        if level == "atc_top" and name in PARTITIONS:
            if orient != PARTITIONS[name]:
                wrong.append(f"{name} {orient}, plan {PARTITIONS[name]}")
        elif master.getName().startswith("fakeram") and orient not in MACRO_ORIENTATIONS:
            wrong.append(f"{name} {orient}")
        if not inst.isFixed():
            wrong.append(f"{name} not fixed")
    if level == "atc_top":
        missing = [name for name in PARTITIONS if block.findInst(name) is None]
        wrong += [f"{name} missing" for name in missing]
    report(not wrong, "macro_orientation", ", ".join(wrong) if wrong else "every macro in its planned orientation")


def check_channels(block):
    boxes = {name: block.findInst(name).getBBox() for name in PARTITIONS if block.findInst(name)}
    if len(boxes) != len(PARTITIONS):
        report(False, "channels", "partitions missing")
        return
    gaps = {
        "north row": microns(block, boxes["u_slice1"].xMin() - boxes["u_slice0"].xMax()),
        "south row": microns(block, boxes["u_slice3"].xMin() - boxes["u_slice2"].xMax()),
        "north corridor": microns(block, boxes["u_slice1"].yMin() - boxes["u_table"].yMax()),
        "south corridor": microns(block, boxes["u_table"].yMin() - boxes["u_slice3"].yMax()),
    }
    wide = [f"{name} {gap:.2f} um" for name, gap in gaps.items() if gap > CHANNEL + 0.5]
    report(not wide, "channels", ", ".join(wide) if wide else
           ", ".join(f"{name} {gap:.2f} um" for name, gap in gaps.items()))


def keepout_box(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = KEEPOUT["size"]
    cx = die.xMin() + KEEPOUT["centre"][0] * die.dx()
    cy = die.yMin() + KEEPOUT["centre"][1] * die.dy()
    return (int(cx - width / 2 * dbu), int(cy - height / 2 * dbu), int(cx + width / 2 * dbu), int(cy + height / 2 * dbu))


def overlaps(box, x0, y0, x1, y1):
    return x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]


def covers(shape, box):
    return shape[0] <= box[0] and shape[1] <= box[1] and shape[2] >= box[2] and shape[3] >= box[3]


def check_keepout(block):
    box = keepout_box(block)
    found = []
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if overlaps(box, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
            found.append(f"cell {inst.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in KEEPOUT_LAYERS and overlaps(box, wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()):
                    found.append(f"{net.getName()} {layer} strap")
        wire = net.getWire()
        if wire is not None:
            path_iter = odb.dbWirePathItr()
            path_iter.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while path_iter.getNextPath(path):
                while path_iter.getNextShape(shape):
                    layer = shape.layer.getName() if shape.layer else ""
                    rect = shape.shape.getBox()
                    if layer in KEEPOUT_LAYERS and overlaps(box, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()):
                        found.append(f"{net.getName()} {layer} wire")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and covers((obstruction.getBBox().xMin(), obstruction.getBBox().yMin(),
                           obstruction.getBBox().xMax(), obstruction.getBBox().yMax()), box)}
    unblocked = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    placement = any(covers((b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()), box)
                    for b in block.getBlockages())
    if unblocked:
        found.append("no routing blockage on " + " ".join(unblocked))
    if not placement:
        found.append("no placement blockage")
    where = " ".join(f"{microns(block, value):.3f}" for value in box)
    report(not found, "keepout", f"box {where}" + ("; " + ", ".join(found[:10]) if found else ", empty"))


def is_register(inst):
    return inst.getMaster().isSequential() or re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


# scan inputs that a net reaches through buffers and inverters
def next_in_chain(net):
    targets = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                targets.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock() and pin.startswith("scan_in"):
                targets.append(("partition", inst, pin))
            elif is_register(inst) and pin == "SI":
                targets.append(("register", inst))
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return targets


def check_chains(block, level):
    results = []
    complete = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        index = match.group(1)
        net = bterm.getNet()
        length = 0
        end = None
        while net is not None and length < 100000:
            targets = next_in_chain(net)
            if len(targets) != 1:
                end = f"{len(targets)} scan inputs after {length} flops"
                break
            target = targets[0]
            if target[0] == "port":
                end = target[1]
                break
            if target[0] == "partition":
                inst, pin = target[1], target[2]
                out = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = out.getNet() if out else None
                length += 1
                continue
            outputs = [iterm for iterm in target[1].getITerms()
                       if iterm.isOutputSignal() and iterm.getMTerm().getName() in ("Q", "QN")]
            net = outputs[0].getNet() if outputs else None
            length += 1
        if end == f"scan_out[{index}]":
            complete += 1
        else:
            results.append(f"scan_in[{index}] ends at {end}")
    expected = CHAINS[level]
    ok = complete == expected and not results
    report(ok, "scan_chains", f"{complete} of {expected} chains from scan_in[k] to scan_out[k]"
           + ("; " + ", ".join(results[:6]) if results else ""))


def check_layers(block, level, settings):
    limit = MAX_LAYER[level]
    problems = []
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting != limit:
        problems.append(f"MAX_ROUTING_LAYER is {setting}")
    tech = block.getTech()
    top = tech.findLayer(limit).getRoutingLevel()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top and bterm.getSigType() not in ("POWER", "GROUND"):
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        path_iter = odb.dbWirePathItr()
        path_iter.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_iter.getNextPath(path):
            while path_iter.getNextShape(shape):
                if shape.layer is not None and shape.layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} on {shape.layer.getName()}")
                    break
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName().startswith("fakeram"):
            continue
        for mterm in master.getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                      if box.getTechLayer() is not None}
            if layers != {SUPPLY_PIN_LAYER}:
                problems.append(f"{master.getName()} {mterm.getName()} on {' '.join(sorted(layers))}")
    unique = sorted(set(problems))
    report(not unique, "routing_layers", f"top layer {limit}" + ("; " + ", ".join(unique[:10]) if unique else ""))


# Spare cells of the slice: about 1% of the cells, gathered at both rights
# checks and spread over the core, every input tied
SPARE_SHARE = 0.009
SPARE_NEAR = 20.0                    # um from a rights check's registers
SPARE_AT_CHECK = 30
# The rights check reads the decide stage's rights, write-disable bit and
# header (its opcode), and its result goes to the status output register.
RIGHTS_CHECKS = {"u_req": ["decide_read", "decide_header", "mc_status"],
                 "u_rwd": ["decide_write", "decide_wdis", "decide_header", "mc_status"]}


def check_spares(block):
    spares = []
    cells = 0
    checks = {channel: [] for channel in RIGHTS_CHECKS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        name = inst.getName()
        if name.startswith("spare_"):
            if not master.getName().startswith("TIE"):
                spares.append(inst)
            continue
        cells += 1
        for channel, registers in RIGHTS_CHECKS.items():
            if any(name.startswith(f"{channel}.{register}") for register in registers):
                checks[channel].append(inst.getLocation())
    report(bool(spares) and len(spares) >= SPARE_SHARE * cells, "spare_cells",
           f"{len(spares)} spare cells for {cells} cells ({100.0 * len(spares) / max(cells, 1):.2f}%)")

    untied = []
    for inst in spares:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            drivers = [] if net is None else [t.getInst().getMaster().getName() for t in net.getITerms()
                                              if t.isOutputSignal()]
            if not drivers or not drivers[0].startswith("TIE"):
                untied.append(inst.getName())
                break
    report(not untied, "spare_inputs", f"{len(spares) - len(untied)} of {len(spares)} spares with every input tied"
           + ("; " + ", ".join(untied[:5]) if untied else ""))

    for channel, places in checks.items():
        if not places:
            report(False, "spare_places", f"no rights-check register of {channel}")
            continue
        cx = sum(x for x, _ in places) / len(places)
        cy = sum(y for _, y in places) / len(places)
        near = [inst for inst in spares
                if abs(inst.getLocation()[0] - cx) + abs(inst.getLocation()[1] - cy) <= SPARE_NEAR * 1000]
        report(len(near) >= SPARE_AT_CHECK, "spare_places",
               f"{len(near)} spares within {SPARE_NEAR:.0f} um of the {channel} rights check at "
               f"({cx / 1000:.1f}, {cy / 1000:.1f}) um")

    core = block.getCoreArea()
    mid_x = (core.xMin() + core.xMax()) / 2
    mid_y = (core.yMin() + core.yMax()) / 2
    quadrants = {(inst.getLocation()[0] > mid_x, inst.getLocation()[1] > mid_y) for inst in spares}
    report(len(quadrants) == 4, "spare_spread", f"spares in {len(quadrants)} of the core's 4 quadrants")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF")
    parser.add_argument("--config", help="the level's ORFS config.mk")
    args = parser.parse_args()

    settings = flow_settings(args.config, args.level)
    db, block = load(args)
    print(f"design {block.getName()}, level {args.level}")
    if block.getName() != args.level:
        report(False, "design", f"{block.getName()} is not {args.level}")
    checks = [
        lambda: check_utilization(block, args.level, settings),
        lambda: check_pins(block, args.level),
        lambda: check_macros(block, args.level),
        lambda: check_chains(block, args.level),
        lambda: check_layers(block, args.level, settings),
    ]
    if args.level == "atc_top":
        checks += [lambda: check_keepout(block), lambda: check_channels(block)]
    if args.level == "atc_slice":
        checks.append(lambda: check_spares(block))
    for check in checks:
        try:
            check()
        except Exception as error:
            report(False, "crash", f"{type(error).__name__}: {error}")
    print("CHECK FLOORPLAN " + ("FAIL" if failures else "PASS"))
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
