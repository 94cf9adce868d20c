import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import plan  # noqa: E402

# The cell area is the synthesis (ABC_AREA = 1, MISS_ENTRIES = 8) with every
# flop swapped to SDFH (4,351 um2 and 5,216 flops, 4,731 um2 with scan), plus
# the 3% that port buffers and repair added in the placement of that netlist.
CELL_AREA = 4866          # um2, taps left out
UTILIZATION = 0.54
CORE_ROWS = 296           # 79.92 um, the height that clears the keep-out in the top
HALO = 2.0                # MACRO_ROWS_HALO_X and _Y
MARGIN = 1.08             # die edge to core edge, room for the pins
MASTER = "fakeram7_64x256"

# SRAMS WEST TO EAST
# Each channel's A and B macros face each other across its match logic, and
# the pinless backs of the two pairs meet in the middle. Names are Tcl
# regexps on the hierarchical instance name.
SLOTS = [
    (r"^u_req_a\.", "MY"),
    (r"^u_req_b\.", "R0"),
    (r"^u_rwd_a\.", "MY"),
    (r"^u_rwd_b\.", "R0"),
]


def main():
    args = plan.arguments(CELL_AREA, "atc_slice floorplan")
    width, height = plan.macro_size(MASTER)
    core_height = CORE_ROWS * plan.ROW_HEIGHT

    # MACRO ROW
    # The outer macros sit flush with the core edges and the two backs abut
    # with one halo each, so no row is left shorter than a tap spacing.
    core_x0, core_y0 = MARGIN, MARGIN
    row_y = plan.macro_row_y(core_y0, core_y0 + (core_height - height) / 2)

    def macro_row(core_width):
        channel = (core_width - 4 * width - 6 * HALO) / 2
        xs = [0.0,
              width + 2 * HALO + channel,
              2 * width + 4 * HALO + channel,
              3 * width + 6 * HALO + 2 * channel]
        return channel, [core_x0 + plan.snap_down(x, plan.SITE_WIDTH) for x in xs]

    # CORE WIDTH FROM UTILIZATION
    # Cells and taps over the core less each macro with its halo.
    core_width = 4 * width + 6 * HALO + 16.0
    for _ in range(4):
        channel, xs = macro_row(core_width)
        core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)
        blocked = plan.blocked_area([(x, row_y, width, height) for x in xs], core, HALO)
        taps = plan.taps_area(core_width, core_height)
        core_width = plan.snap_up(((args.cell_area + taps) / UTILIZATION + blocked) / core_height, 0.432)
    channel, xs = macro_row(core_width)
    if channel < 8.0:
        raise SystemExit(f"match channel {channel:.1f} um is too narrow for the read pins")
    macros = [(glob, MASTER, orient, x, row_y) for (glob, orient), x in zip(SLOTS, xs)]

    die = (0.0, 0.0, core_width + 2 * MARGIN, core_height + 2 * MARGIN)
    core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)

    # PINS
    # Head pins above their own channel, media pins clear of the macro row
    # on the east edge, Req above and RwD below.
    middle = xs[2] - HALO
    req_span = (core_x0 + 2.0, middle - 2.0)
    rwd_span = (middle + 2.0, core[2] - 2.0)
    head = ["valid", "ready", "addr*", "tag*", "opcode*"]
    media = ["valid", "status*", "addr*", "tag*", "opcode*"]
    top_of_row = row_y + height + HALO
    bottom_of_row = row_y - HALO
    pins = [
        ("N", "M5", *req_span, ["hd_req_" + name for name in head]),
        ("N", "M5", *rwd_span, ["hd_rwd_" + name for name in head]),
        ("E", "M4", top_of_row + 1.0, core[3] - 1.0, ["mc_req_" + name for name in media]),
        ("E", "M4", core[1] + 1.0, bottom_of_row - 1.0, ["mc_rwd_" + name for name in media]),
        ("S", "M5", core[0] + 2.0, core[2] - 2.0,
         ["scan_in*", "test_mode", "scan_en", "st_*", "up_valid", "up_key*", "up_entry*", "up_ack",
          "core_clk", "rst_n", "dn_valid", "dn_kind", "dn_entry*", "dn_status*", "dn_data*", "scan_out*"]),
    ]

    blocked = plan.blocked_area([(x, row_y, width, height) for x in xs], core, HALO)
    free = core_width * core_height - blocked
    notes = [
        "atc_slice: core %.2f x %.2f um, die %.2f x %.2f um" % (core_width, core_height, die[2], die[3]),
        "cells %.0f um2 and taps %.0f um2 over %.0f um2 free: %.1f%%"
        % (args.cell_area, plan.taps_area(core_width, core_height), free,
           100 * (args.cell_area + plan.taps_area(core_width, core_height)) / free),
        "match channels %.2f um between halos, macro row at y %.3f um" % (channel, row_y),
    ]
    plan.write_plan(args.out, die, core, macros, pins, notes)


if __name__ == "__main__":
    main()
