import argparse
import math
import os
import re

# ASAP7 grids in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048          # horizontal tracks, offset 0.012
TAP_AREA = 0.108 * 0.270  # TAPCELL_ASAP7_75t_*
SCAN_GROWTH = 0.270 * 0.270  # SDFHx1 over DFFHQNx1, and alike for x2 and x3
TAP_DISTANCE = 25.0       # tapcell -distance in the platform script

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def macro_size(master):
    """Width and height of a kit macro, read from its LEF."""
    path = os.path.join(LIBRARY_DIR, "lef", master + ".lef")
    with open(path) as lef:
        text = lef.read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not found:
        raise SystemExit(f"{path}: no SIZE line")
    return float(found.group(1)), float(found.group(2))


def macro_row_y(core_y0, wanted):
    """Lowest y at or above wanted that lies on the row grid and puts the
    macro's M4 pins (centred 0.012 off a 0.048 grid) on the M4 tracks."""
    step = 0
    while True:
        y = core_y0 + snap_up(wanted - core_y0, ROW_HEIGHT) + step * ROW_HEIGHT
        if abs(round(y / M4_PITCH) * M4_PITCH - y) < 1e-6:
            return round(y, 4)
        step += 1
        if step > 64:
            raise SystemExit("no macro row position on both grids")


def blocked_area(macros, core, halo):
    """Macro area with the row halo around each macro, clipped to the core,
    as the utilization of the plan counts it. macros: (x, y, width, height)."""
    total = 0.0
    for x, y, width, height in macros:
        x0 = max(x - halo, core[0])
        y0 = max(y - halo, core[1])
        x1 = min(x + width + halo, core[2])
        y1 = min(y + height + halo, core[3])
        total += max(0.0, x1 - x0) * max(0.0, y1 - y0)
    return total


def taps_area(core_width, core_height):
    rows = int(core_height / ROW_HEIGHT)
    per_row = math.ceil(core_width / TAP_DISTANCE) + 2
    return rows * per_row * TAP_AREA


def cell_area_from_report(path):
    """Standard-cell area of a Yosys stat report, SRAMs left out, and the
    number of flip-flops, which grow when they are swapped to scan flops."""
    area = None
    flops = 0
    macros = 0.0
    with open(path) as report:
        for line in report:
            found = re.search(r"Chip area for (?:top )?module .*: ([\d.]+)", line)
            if found:
                area = float(found.group(1))
            found = re.match(r"\s+(\d+)\s+([\d.Ee+-]+)\s+(DFFHQN\w+|DFFLQN\w+)", line)
            if found:
                flops += int(found.group(1))
            found = re.match(r"\s+(\d+)\s+([\d.Ee+-]+)\s+(fakeram\w+)", line)
            if found:
                macros += float(found.group(2))
    if area is None:
        raise SystemExit(f"{path}: no chip area line")
    return area - macros, flops


def arguments(cell_area, description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--cell-area", type=float, default=cell_area,
                        help="standard-cell area in um2 after scan swap, taps left out")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and plan.tcl")
    return parser.parse_args()


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write_plan(out, die, core, macros, pins, notes):
    """macros: (glob, master, orient, x, y); pins: (edge, layer, start, end, globs)."""
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "floorplan.mk"), "w") as make:
        make.write("# written by the level's floorplan.py\n")
        make.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
        make.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)
        make.write("export FLOORPLAN_PLAN = %s\n" % os.path.join(os.path.abspath(out), "plan.tcl"))
    with open(os.path.join(out, "plan.tcl"), "w") as plan:
        plan.write("# written by the level's floorplan.py\n")
        for line in notes:
            plan.write(f"# {line}\n")
        plan.write("set plan_die %s\n" % tcl_list("%.3f" % v for v in die))
        plan.write("set plan_core %s\n" % tcl_list("%.3f" % v for v in core))
        plan.write("set plan_macros {\n")
        for glob, master, orient, x, y in macros:
            plan.write("  {%s %s %s %.3f %.3f}\n" % (glob, master, orient, x, y))
        plan.write("}\n")
        plan.write("set plan_pins {\n")
        for edge, layer, start, end, globs in pins:
            plan.write("  {%s %s %.3f %.3f %s}\n" % (edge, layer, start, end, tcl_list(globs)))
        plan.write("}\n")
    for line in notes:
        print(line)


if __name__ == "__main__":
    # Print the cell area that a synthesis report gives once every flop is
    # a scan flop, for CELL_AREA in a level's floorplan.py.
    import sys
    logic, flop_count = cell_area_from_report(sys.argv[1])
    print("synthesis %.1f um2, %d flops, with scan %.1f um2"
          % (logic, flop_count, logic + flop_count * SCAN_GROWTH))
