#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

# KIT GRID
SITE_WIDTH = 0.054
TRACK = 0.048               # M4 and M5 pitch, tracks from 0.012 um
ROW_HEIGHT = 0.27
DBU = 0.001
BUMP_PITCH = 50.0           # each rail's bumps
M9_STRAP_PITCH = BUMP_PITCH / 2
M9_GROUP = (-5.4, -1.8, 1.8, 5.4)  # strap centres of a bump column, 1.6 um wide (pdn.tcl)

# PLAN
CHANNEL = 44 * ROW_HEIGHT    # channels, corridors and the east strip: 11.88 um, whole rows and sites under 12
KEEPOUT_SIZE = (40.0, 30.0)
KEEPOUT_CENTRE = (0.40, 0.60)
CORE_MARGIN = 4 * ROW_HEIGHT
ROW_HALO = 2.0              # MACRO_ROWS_HALO_X/Y in config.mk

# Input strip sized for one head's input and ready registers (2 x 73 + 2) as SDFHx1
# at a quarter of the row area, so hold and port buffers fit beside them.
STRIP_FLOPS = 148
STRIP_FLOP_WIDTH = 1.35
STRIP_UTIL = 0.25


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def lef_pin_span(path, macro, prefixes):
    """Lowest and highest x of the pins of MACRO whose names start with one of PREFIXES."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)\nEND\s+%s\b" % (macro, macro), text, re.S)
    if not body:
        sys.exit(f"floorplan.py: no MACRO {macro} in {path}")
    xs = []
    for name, pin in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\S+", body.group(1), re.S):
        if not name.startswith(tuple(prefixes)):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+", pin)
        if not rect:
            sys.exit(f"floorplan.py: pin {name} of {macro} has no RECT in {path}")
        xs += [float(rect.group(1)), float(rect.group(2))]
    if not xs:
        sys.exit(f"floorplan.py: no pin of {macro} starts with {prefixes} in {path}")
    return min(xs), max(xs)


def derive(slice_size, table_size, slice_walk, table_walk):
    """slice_walk: x span of the slice's walk pins; table_walk[h]: x span of head h's table pins."""
    slice_w, slice_h = slice_size
    table_w, table_h = table_size
    keep_w, keep_h = KEEPOUT_SIZE

    strip_rows = math.ceil(STRIP_FLOPS * STRIP_FLOP_WIDTH / (slice_w * STRIP_UTIL))
    strip = up(strip_rows * ROW_HEIGHT + ROW_HALO, ROW_HEIGHT)

    # HEIGHT: strip, slice row, corridor, middle band, corridor, slice row, strip
    height = up(2 * (CORE_MARGIN + strip + slice_h + CHANNEL) + table_h, ROW_HEIGHT)

    # WIDTH: the table must fit between the keep-out (plus a channel) and the east strip,
    # and each slice row must fit with its channel and the east strip.
    width_table = (keep_w / 2 + CHANNEL + table_w + CHANNEL + CORE_MARGIN) / (1 - KEEPOUT_CENTRE[0])
    width_row = 2 * CORE_MARGIN + 2 * slice_w + 2 * CHANNEL
    width = up(max(width_table, width_row) + 2 * SITE_WIDTH, SITE_WIDTH)

    core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
    keep_cx = width * KEEPOUT_CENTRE[0]
    keep_cy = height * KEEPOUT_CENTRE[1]
    # Rounded outward to the database unit, so that the blockage covers the box that
    # 40% and 60% of the die give however the check rounds it.
    keepout = (down(keep_cx - keep_w / 2, DBU), down(keep_cy - keep_h / 2, DBU),
               up(keep_cx + keep_w / 2, DBU), up(keep_cy + keep_h / 2, DBU))

    # SLICE ROWS, east-aligned so that slices 1 and 3 abut the east strip.
    # Every partition origin sits on the top's M4 and M5 tracks (a multiple of the
    # track pitch, and half a pitch off for the mirrored slices, whose pins mirror
    # about their own outline), so that the partitions' pins lie on the top's tracks.
    # Placed on the site and row grid instead, every pin sat 6 to 24 nm off track
    # and detailed routing stalled at about 3,200 rect-only markers on M5 (run P13).
    right_x = up(core[2] - CHANNEL - slice_w, TRACK)
    east_x = right_x + slice_w
    left_x = up(right_x - CHANNEL - slice_w, TRACK)
    north_y = down(core[3] - strip - slice_h, TRACK)
    south_y = up(core[1] + strip - TRACK / 2, TRACK) + TRACK / 2
    band_y0 = south_y + slice_h + CHANNEL
    band_y1 = north_y - CHANNEL

    table_x = up(keepout[2] + CHANNEL, TRACK)
    table_y = round((south_y + slice_h + north_y - table_h) / 2 / TRACK) * TRACK

    errors = []
    if keepout[1] < band_y0 or keepout[3] > band_y1:
        errors.append("keep-out leaves the middle band")
    for corridor in (table_y - south_y - slice_h, north_y - table_y - table_h):
        if not CHANNEL - TRACK <= corridor <= 12.0:
            errors.append(f"a corridor beside the table is {corridor:.3f} um")
    if table_x + table_w > east_x + 1e-6:
        errors.append("table reaches into the east strip")
    if left_x < core[0]:
        errors.append("west slices leave the core")
    if errors:
        sys.exit("floorplan.py: " + "; ".join(errors))

    macros = {
        "u_slice0": (left_x, north_y, "R0"),
        "u_slice1": (right_x, north_y, "R0"),
        "u_slice2": (left_x, south_y, "MX"),
        "u_slice3": (right_x, south_y, "MX"),
        "u_table": (table_x, table_y, "R0"),
    }

    # CELL REGIONS
    north_strip_y = (north_y + slice_h + ROW_HALO, core[3])
    south_strip_y = (core[1], south_y - ROW_HALO)
    channel_x = (left_x + slice_w + ROW_HALO, right_x - ROW_HALO)
    north_corridor = (band_y1 + ROW_HALO / 2, north_y - ROW_HALO)
    south_corridor = (south_y + slice_h + ROW_HALO, band_y0 - ROW_HALO / 2)
    regions = {
        "input_0": (left_x, north_strip_y[0], left_x + slice_w, north_strip_y[1]),
        "input_1": (right_x, north_strip_y[0], right_x + slice_w, north_strip_y[1]),
        "input_2": (left_x, south_strip_y[0], left_x + slice_w, south_strip_y[1]),
        "input_3": (right_x, south_strip_y[0], right_x + slice_w, south_strip_y[1]),
        "station1_0": (channel_x[0], north_corridor[0], channel_x[1], north_y + slice_h / 2),
        "station2_0": (right_x + slice_w / 2, north_corridor[0], east_x, north_corridor[1]),
        "station1_2": (channel_x[0], south_y + slice_h / 2, channel_x[1], south_corridor[1]),
        "station2_2": (right_x + slice_w / 2, south_corridor[0], east_x, south_corridor[1]),
        "east_north": (east_x + ROW_HALO, band_y1, core[2], north_y + slice_h),
        "east_south": (east_x + ROW_HALO, south_y, core[2], band_y0),
        "register_block": (core[0], band_y0, keepout[0] - CHANNEL / 2, band_y1),
    }

    # WALK STATIONS: each head's stations stay in its corridor between the lowest and
    # the highest x of its walk pins on the slice and on the table, where placement
    # puts them. Fixed quarter-table boxes clamped head 1's stations to the west of
    # both its pin rows, and its down channel then crossed one column twice (run P11).
    slice_x = {0: left_x, 1: right_x, 2: left_x, 3: right_x}
    corridor = {0: north_corridor, 1: north_corridor, 2: south_corridor, 3: south_corridor}
    for head in range(4):
        xs = [slice_x[head] + slice_walk[0], slice_x[head] + slice_walk[1],
              table_x + table_walk[head][0], table_x + table_walk[head][1]]
        x0 = max(core[0], down(min(xs), SITE_WIDTH))
        x1 = min(east_x, up(max(xs), SITE_WIDTH))
        regions[f"walk_{head}"] = (x0, corridor[head][0], x1, corridor[head][1])

    # M9 STRAPS AND BUMPS: VDD and VSS bump columns alternate every half bump pitch from
    # the die's origin, VDD first, and each rail's bumps sit every bump pitch along its
    # columns, offset by half a pitch between rails. A bump covers the column's four
    # straps (pdn.tcl), so it feeds each of them.
    sources = {"VDD": [], "VSS": []}
    x = M9_STRAP_PITCH / 2
    index = 0
    while x < width:
        net = "VDD" if index % 2 == 0 else "VSS"
        y = BUMP_PITCH / 2 if net == "VDD" else BUMP_PITCH
        while y < height:
            for place in M9_GROUP:
                if 0.0 < x + place < width:
                    sources[net].append((round(x + place, 3), round(y, 3)))
            y += BUMP_PITCH
        x += M9_STRAP_PITCH
        index += 1

    return {
        "die": (0.0, 0.0, width, height),
        "core": core,
        "keepout": keepout,
        "macros": macros,
        "regions": regions,
        "strip": strip,
        "sources": sources,
    }


def box(values):
    return "{" + " ".join(f"{v:.3f}" for v in values) + "}"


def write_outputs(plan, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as f:
        f.write("# Generated by flow/atc_top/floorplan.py from the partitions' LEFs.\n")
        f.write("export DIE_AREA = %s\n" % " ".join(f"{v:.3f}" for v in plan["die"]))
        f.write("export CORE_AREA = %s\n" % " ".join(f"{v:.3f}" for v in plan["core"]))
    with open(os.path.join(out_dir, "floorplan_data.tcl"), "w") as f:
        f.write("# Generated by flow/atc_top/floorplan.py from the partitions' LEFs.\n")
        f.write(f"set ::atc_floorplan(die) {box(plan['die'])}\n")
        f.write(f"set ::atc_floorplan(core) {box(plan['core'])}\n")
        f.write(f"set ::atc_floorplan(keepout) {box(plan['keepout'])}\n")
        for name, (x, y, orient) in plan["macros"].items():
            f.write(f"set ::atc_floorplan(macro,{name}) {{{x:.3f} {y:.3f} {orient}}}\n")
        for name, region in plan["regions"].items():
            f.write(f"set ::atc_floorplan(region,{name}) {box(region)}\n")
        f.write(f"set ::atc_floorplan(m9_pitch) {M9_STRAP_PITCH:.3f}\n")


def print_summary(plan):
    x0, y0, x1, y1 = plan["die"]
    k = plan["keepout"]
    print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, strip {plan['strip']:.3f} um")
    print(f"keep-out {k[0]:.3f} {k[1]:.3f} {k[2]:.3f} {k[3]:.3f}")
    for name, (x, y, orient) in plan["macros"].items():
        print(f"{name:9s} {x:9.3f} {y:9.3f} {orient}")


def print_sources(plan):
    for net, points in plan["sources"].items():
        items = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{items}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--table-lef", required=True)
    parser.add_argument("--out", help="folder for floorplan.mk and floorplan_data.tcl")
    parser.add_argument("--sources", action="store_true", help="print the bump points for signoff")
    args = parser.parse_args()

    plan = derive(lef_size(args.slice_lef, "atc_slice"), lef_size(args.table_lef, "atc_table"),
                  lef_pin_span(args.slice_lef, "atc_slice", ["up_", "dn_"]),
                  [lef_pin_span(args.table_lef, "atc_table", [f"s{head}_"]) for head in range(4)])
    if args.sources:
        print_sources(plan)
        return
    print_summary(plan)
    if args.out:
        write_outputs(plan, args.out)


if __name__ == "__main__":
    main()
