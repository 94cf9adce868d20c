import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import plan  # noqa: E402

# The cell area is the synthesis with every flop swapped to SDFH (3,500 um2
# and 5,826 flops, 3,925 um2 with scan), plus the 4% that port buffers and
# repair added in the first placement.
CELL_AREA = 4082          # um2, taps left out
UTILIZATION = 0.52
# The outline frozen at RTL freeze (52% of the free area) is kept, and its
# width is set so that the top comes out near 1.5:1. The top's width is
# (20 + 2 x 11.88 + table + 1.08) / 0.6 um, so a 229.8 um table gives 1.50:1.
DIE_AREA = 25154.0        # um2
DIE_WIDTH = 229.824       # um, 4,256 sites
HALO = 2.0                # MACRO_ROWS_HALO_X and _Y
MARGIN = 1.08             # die edge to core edge, room for the pins
BANK = "fakeram_256x128"
INDEX = "fakeram7_64x256"

# ESCAPE WIDTH OF A BANK CHANNEL
# Each facing pair brings 2 x 267 pins to its channel on M4. About half of
# them leave it vertically on M3 and M5 (48.6 tracks per um together), and
# at half use of those tracks the channel needs 11 um between pin edges.
PAIR_CHANNEL = 11.0 - 2 * HALO
# The north and south strips hold the four down-channel output registers
# and the port buffers, and carry the corrected entries east and west.
# Strips of 5.6 um gave 78 overflows at global route, 7.7 um gave none.
STRIP_MIN = 6.0

# Where two macros turn their backs to each other no pin and no cell lies
# between them, so they stand 10 sites apart rather than two halos.
BACK_GAP = 0.54

# Pin channels by the slot they lie west of, as shares of the spare width.
# The index channel also holds the walk pipeline and was the densest in the
# first placement, so it gets half as much again as a pair channel.
CHANNEL_SHARE = {1: 1.0, 3: 1.0, 5: 1.5, 6: 1.0, 8: 1.0}

# MACROS WEST TO EAST
# Two bank pairs, the index with its pins east, then two more bank pairs.
# The index channel between the index and bank 4 holds the walk pipeline
# (level-1 keys, index key compare), half way between the two bank groups.
# Each pair's channel holds its two banks' correction and range match.
SLOTS = [
    ("bank", r"^g_bank.0.\.u_sram\.", "MY"),
    ("bank", r"^g_bank.1.\.u_sram\.", "R0"),
    ("bank", r"^g_bank.2.\.u_sram\.", "MY"),
    ("bank", r"^g_bank.3.\.u_sram\.", "R0"),
    ("index", r"^u_index\.", "MY"),
    ("bank", r"^g_bank.4.\.u_sram\.", "MY"),
    ("bank", r"^g_bank.5.\.u_sram\.", "R0"),
    ("bank", r"^g_bank.6.\.u_sram\.", "MY"),
    ("bank", r"^g_bank.7.\.u_sram\.", "R0"),
]


def main():
    args = plan.arguments(CELL_AREA, "atc_table floorplan")
    bank_w, bank_h = plan.macro_size(BANK)
    index_w, index_h = plan.macro_size(INDEX)
    back_slots = len(SLOTS) - 1 - len(CHANNEL_SHARE)
    macro_row = 8 * bank_w + index_w + len(CHANNEL_SHARE) * 2 * HALO + back_slots * BACK_GAP
    core_x0, core_y0 = MARGIN, MARGIN

    def layout(core_width, core_height):
        unit = (core_width - macro_row) / sum(CHANNEL_SHARE.values())
        bank_y = plan.macro_row_y(core_y0, core_y0 + (core_height - bank_h) / 2)
        index_y = plan.macro_row_y(core_y0, core_y0 + (core_height - index_h) / 2)
        placed = []
        x = 0.0
        for number, (kind, glob, orient) in enumerate(SLOTS):
            master, width, height, y = ((BANK, bank_w, bank_h, bank_y) if kind == "bank"
                                        else (INDEX, index_w, index_h, index_y))
            if number in CHANNEL_SHARE:
                x += 2 * HALO + unit * CHANNEL_SHARE[number]
            elif number:
                x += BACK_GAP
            placed.append((glob, master, orient, core_x0 + plan.snap_down(x, plan.SITE_WIDTH), y, width, height))
            x += width
        return unit, placed

    def free_area(core_width, core_height, placed):
        core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)
        boxes = [(x, y, width, height) for _, _, _, x, y, width, height in placed]
        return core_width * core_height - plan.blocked_area(boxes, core, HALO)

    # CORE SIZE
    # The width is fixed by the top's aspect ratio and the height by the
    # frozen area. Every pair channel must still reach the escape width.
    core_width = plan.snap_down(DIE_WIDTH - 2 * MARGIN, plan.SITE_WIDTH)
    core_height = plan.snap_up(DIE_AREA / DIE_WIDTH - 2 * MARGIN, plan.ROW_HEIGHT)
    unit, placed = layout(core_width, core_height)
    if unit < PAIR_CHANNEL:
        raise SystemExit(f"pair channel {unit:.2f} um is under the escape width {PAIR_CHANNEL:.2f} um")
    needed = (args.cell_area + plan.taps_area(core_width, core_height)) / UTILIZATION
    if free_area(core_width, core_height, placed) < needed:
        raise SystemExit("the frozen area leaves too little room for the cells")
    unit, placed = layout(core_width, core_height)
    macros = [(glob, master, orient, x, y) for glob, master, orient, x, y, _, _ in placed]
    bank_y = placed[0][4]
    index_y = placed[4][4]

    die = (0.0, 0.0, core_width + 2 * MARGIN, core_height + 2 * MARGIN)
    core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)

    # PINS
    # Slices 0 and 1 on the north edge, 2 and 3 on the south edge, each over
    # its own half. Firmware, clock, reset and test come from the west.
    def slice_pins(number):
        prefix = f"s{number}_"
        return [prefix + name for name in
                ["up_valid", "up_key*", "up_entry*", "up_ack",
                 "dn_valid", "dn_kind", "dn_entry*", "dn_status*", "dn_data*"]]

    middle = (core[0] + core[2]) / 2
    pins = [
        ("N", "M5", core[0] + 2.0, middle - 1.0, slice_pins(0)),
        ("N", "M5", middle + 1.0, core[2] - 2.0, slice_pins(1)),
        ("S", "M5", core[0] + 2.0, middle - 1.0, slice_pins(2)),
        ("S", "M5", middle + 1.0, core[2] - 2.0, slice_pins(3)),
        ("W", "M4", core[1] + 1.0, core[3] - 1.0,
         ["scan_in*", "scan_en", "test_mode", "fw_valid", "fw_ready", "fw_op*", "fw_host*",
          "fw_index*", "fw_data*", "core_clk", "rst_n", "fw_done", "fw_error", "fw_hold*",
          "fw_release_busy", "fw_release_done", "fw_rdata*", "scan_out*"]),
    ]

    free = free_area(core_width, core_height, placed)
    taps = plan.taps_area(core_width, core_height)
    notes = [
        "atc_table: core %.2f x %.2f um, die %.2f x %.2f um" % (core_width, core_height, die[2], die[3]),
        "cells %.0f um2 and taps %.0f um2 over %.0f um2 free: %.1f%%"
        % (args.cell_area, taps, free, 100 * (args.cell_area + taps) / free),
        "pair channels %.2f um and index channel %.2f um between halos, strips %.2f um (banks) and %.2f um (index)"
        % (unit, unit * CHANNEL_SHARE[5], bank_y - core_y0 - HALO, index_y - core_y0 - HALO),
    ]
    plan.write_plan(args.out, die, core, macros, pins, notes)


if __name__ == "__main__":
    main()
