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
    macro_row = 8 * bank_w + index_w + 9 * 2 * HALO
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
            if number:
                x += 2 * HALO + unit * CHANNEL_SHARE.get(number, 0.0)
            placed.append((glob, master, orient, core_x0 + plan.snap_down(x, plan.SITE_WIDTH), y, width, height))
            x += width
        return unit, placed

    def free_area(core_width, core_height, placed):
        core = (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height)
        boxes = [(x, y, width, height) for _, _, _, x, y, width, height in placed]
        return core_width * core_height - plan.blocked_area(boxes, core, HALO)

    # CORE SIZE
    # The height starts from the banks with the thinnest strips, and the
    # width follows from utilization. Where that leaves a pair channel under
    # the escape width, the width is held there and the height grows instead.
    core_height = plan.snap_up(bank_h + 2 * HALO + 2 * STRIP_MIN, plan.ROW_HEIGHT)
    narrowest = macro_row + PAIR_CHANNEL * sum(CHANNEL_SHARE.values())
    core_width = narrowest
    for _ in range(6):
        needed = (args.cell_area + plan.taps_area(core_width, core_height)) / UTILIZATION
        unit, placed = layout(core_width, core_height)
        blocked = core_width * core_height - free_area(core_width, core_height, placed)
        wanted = (needed + blocked) / core_height
        if wanted >= narrowest:
            core_width = plan.snap_up(wanted, 0.432)
        else:
            core_width = plan.snap_up(narrowest, 0.432)
            core_height = plan.snap_up(max(core_height, (needed + blocked) / core_width), plan.ROW_HEIGHT)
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
