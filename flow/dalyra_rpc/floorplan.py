#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005
GCELL = 6.9                     # global-route tile, from the die origin

UTILIZATION = 0.45
TAP_FRACTION = 0.46 / 28.0      # one tap cell each 2 x 14 um of row
MARGIN = (10.12, 10.88)         # least die to core, x and y

# Widths of the vertical corridors. Wires run up and down the column only
# beside it and in the gap, since the SRAMs and partitions block met1 to met4
# and met5 runs level. About 1,300 nets cross the column's middle.
STRIP = 360.0                   # top logic between a partition and the column
# rpc-10's global routing overflowed in the gap at the height of the port 0
# channel, vertically as much as horizontally, and the gap went from 60 to 70
# tiles. rpc-12 still overflowed 3,914 after 15 rounds, in the gap and at its
# bank edges between 1,000 and 1,400 um, where about 990 nets cross the gap's
# middle against about 1,260 vertical tracks. The gap is 100 tiles, and the
# lower core keeps 45% utilization.
CENTRE_GAP = 100 * GCELL        # between the bank columns, port 1 address logic
READ_CHANNEL = 100.0            # between bank rows 0 and 1, and 2 and 3
# The port 0 channel between rows 1 and 2 also carries the partitions' wires
# to the centre gap at the junction of the stacks. At 80 um its mouths and the
# banks beside it overflowed in global routing; at 120 um the overflow halved.
# rpc-10 still overflowed there most (1,000 of 1,502 after 15 rounds, in the
# rows of tiles from 1,200 to 1,400 um), so it is 180 um now.
PORT0_CHANNEL = 180.0
STACK_GAP = 30.0                # between the two partitions of a stack
MIN_REGION = 150.0              # least logic region north and south of the column
MERGER_HALF_WIDTH = 300.0       # merger region, each side of the gap's centre line
SCANNER_HALF = (240.0, 300.0)   # scanner region, each side of its centre, x and y

# Edges with pins sit where their global-route tile lies mostly outside the
# macro: a top or east edge just above a tile boundary, a bottom or west edge
# just below one. A bank has pins on both side edges and is a whole number of
# tiles wide, so its side edges sit halfway.
PORT_EDGE_OFFSET = (0.7, 1.5)   # partition east edge above a tile boundary
BANK_EDGE_OFFSET = (3.0, 3.9)   # bank side edges
BANK_TOP_OFFSET = 0.8           # bank top edge above a tile boundary

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PROBE = "dalyra_probe"

# The two banks of a lane (l and l + 4) face each other across one read
# channel in one column, so bit i of both dout1 edges meets at the same x and
# the lane's return mux sits between them. The south channel then holds lanes
# 0 and 1, the north channel lanes 2 and 3, and each partition pair takes
# half its lanes from the channel level with it.
BANK_PLACES = {
    0: ("west", 0), 4: ("west", 1), 2: ("west", 2), 6: ("west", 3),
    1: ("east", 0), 5: ("east", 1), 3: ("east", 2), 7: ("east", 3),
}
BANK_ORIENT = {
    ("west", 0): "R0", ("west", 1): "MX",
    ("east", 0): "MY", ("east", 1): "R180",
}
PROBE_PLACES = {0: ("west", "north"), 1: ("west", "south"), 2: ("east", "north"), 3: ("east", "south")}
PROBE_ORIENT = {"west": "R0", "east": "MY"}


def snap(value, step, mode=round):
    return round(mode(round(value / step, 6)) * step, 3)


def aligned(start, origin, step, width, window):
    # First position from start on the step grid (counted from origin) where
    # the far edge, position + width, lies in window modulo the tile.
    position = origin + math.ceil(round((start - origin) / step, 6)) * step
    while not window[0] <= (position + width) % GCELL <= window[1]:
        position += step
    return round(position, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
    for master in pattern.findall(pathlib.Path(path).read_text()):
        counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--probe-lef", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    sizes = lef_sizes([args.cell_lef, args.sram_lef, args.probe_lef])
    counts = netlist_masters(args.netlist)
    sram_w, sram_h = sizes[SRAM]
    probe_w, probe_h = sizes[PROBE]

    # AREA
    cells = sum(count for master, count in counts.items() if master.startswith("sky130_fd_sc_hd__"))
    cell_area = sum(count * sizes[master][0] * sizes[master][1]
                    for master, count in counts.items() if master.startswith("sky130_fd_sc_hd__"))
    banks = counts.get(SRAM, 0)
    probes = counts.get(PROBE, 0)
    macro_area = banks * sram_w * sram_h + probes * probe_w * probe_h
    # util x core = cells + macros + taps, with taps a fixed share of the free rows
    core_area = (cell_area + (1 - TAP_FRACTION) * macro_area) / (UTILIZATION - TAP_FRACTION)
    tap_area = TAP_FRACTION * (core_area - macro_area)

    # WIDTH FROM THE DATA FLOW
    # Left to right: west partitions flush with the core edge, strip, west
    # bank column, centre gap, east bank column, strip, east partitions flush
    # with the core edge. Each edge with pins is put on its tile offset.
    core_x0 = aligned(MARGIN[0], 0.0, SITE_WIDTH, probe_w, PORT_EDGE_OFFSET)
    west_x = aligned(core_x0 + probe_w + STRIP, core_x0, SITE_WIDTH, 0.0, BANK_EDGE_OFFSET)
    east_x = west_x + sram_w + CENTRE_GAP
    column_x1 = east_x + sram_w
    mirrored = (GCELL - PORT_EDGE_OFFSET[1], GCELL - PORT_EDGE_OFFSET[0])
    east_probe_x = aligned(column_x1 + STRIP, core_x0, SITE_WIDTH, 0.0, mirrored)
    core_x1 = east_probe_x + probe_w
    core_w = core_x1 - core_x0
    strips = (west_x - core_x0 - probe_w, east_probe_x - column_x1)

    # HEIGHT FROM THE AREA
    read_pitch = math.ceil((sram_h + READ_CHANNEL) / GCELL) * GCELL
    port0_pitch = math.ceil((sram_h + PORT0_CHANNEL) / GCELL) * GCELL
    row_y = [0.0, read_pitch, read_pitch + port0_pitch, 2 * read_pitch + port0_pitch]
    column_h = row_y[3] + sram_h
    core_h = snap(core_area / core_w, ROW_HEIGHT, math.ceil)
    if core_h < column_h + 2 * MIN_REGION:
        core_h = snap(column_h + 2 * MIN_REGION, ROW_HEIGHT, math.ceil)
    core = [core_x0, MARGIN[1], round(core_x1, 3), round(MARGIN[1] + core_h, 3)]
    die = [0.0, 0.0, round(core[2] + MARGIN[0], 3), round(core[3] + MARGIN[1], 3)]

    # BANK COLUMN
    centre_y = (core[1] + core[3]) / 2
    first_top = centre_y - column_h / 2 + sram_h
    first_top = math.floor((first_top - BANK_TOP_OFFSET) / GCELL) * GCELL + BANK_TOP_OFFSET
    column_bottom = first_top - sram_h
    column_top = column_bottom + column_h
    column_centre = (column_bottom + column_top) / 2

    bank_list = []
    for bank, (side, row) in sorted(BANK_PLACES.items()):
        x = west_x if side == "west" else east_x
        y = column_bottom + row_y[row]
        bank_list.append({"bank": bank, "side": side, "row": row, "orient": BANK_ORIENT[(side, row % 2)],
                          "box": [round(x, 3), round(y, 3), round(x + sram_w, 3), round(y + sram_h, 3)]})

    # PARTITION STACKS AND THEIR STRIPS
    probe_list = []
    strip_list = []
    for index, (side, stack) in sorted(PROBE_PLACES.items()):
        x = core_x0 if side == "west" else east_probe_x
        y = column_centre + STACK_GAP / 2 if stack == "north" else column_centre - STACK_GAP / 2 - probe_h
        x, y = snap(x, GRID), snap(y, GRID)
        probe_list.append({"index": index, "side": side, "stack": stack, "orient": PROBE_ORIENT[side],
                           "box": [x, y, round(x + probe_w, 3), round(y + probe_h, 3)]})
        strip_x = (x + probe_w, west_x) if side == "west" else (column_x1, x)
        strip_list.append({"name": f"strip_{index}", "instances": [f"u_strip_{index}"], "beside": f"u_probe_{index}",
                           "box": [round(strip_x[0], 3), y, round(strip_x[1], 3), round(y + probe_h, 3)]})

    # MERGER
    # The merger's slots, arbitration and queue sit south of the column, where
    # its viol pins are. In rpc-11 the placer drew each slot towards its strip,
    # and the arbitration's select and data crossed the die twice (-6.48 ns).
    gap_centre = west_x + sram_w + CENTRE_GAP / 2
    strip_list.append({"name": "merger", "instances": ["u_merger"],
                       "box": [round(gap_centre - MERGER_HALF_WIDTH, 3), round(core[1], 3),
                               round(gap_centre + MERGER_HALF_WIDTH, 3), round(column_bottom, 3)]})

    # SCANNER
    # The scanner picks three words a cycle from the eight banks' port 0
    # registers, which lie in the south region, the port 0 channel and the
    # north region. Left free, the placer strung each bit's 8:1 multiplexer
    # from bank to bank along the column (rpc-13: -14.01 ns at
    # u_scanner.held_vertical[11]). It sits in the gap at the port 0 channel.
    port0_mid = column_bottom + row_y[1] + sram_h + (PORT0_CHANNEL / 2)
    strip_list.append({"name": "scanner", "instances": ["u_scanner"],
                       "box": [round(gap_centre - SCANNER_HALF[0], 3), round(port0_mid - SCANNER_HALF[1], 3),
                               round(gap_centre + SCANNER_HALF[0], 3), round(port0_mid + SCANNER_HALF[1], 3)]})

    # CHANNELS
    # Cells placed in the channels between banks were joined by repair buffers
    # straight over the bank between them, which global routing cannot follow.
    # The channels carry wires only, and their cells go to the gap and strips.
    channels = []
    blockages = []
    for row in range(3):
        bottom = column_bottom + row_y[row] + sram_h
        top = column_bottom + row_y[row + 1]
        kind = "port 0" if row == 1 else "read"
        channels.append({"rows": [row, row + 1], "kind": kind, "y": [round(bottom, 3), round(top, 3)]})
        for left in (west_x, east_x):
            blockages.append([round(left, 3), round(bottom, 3), round(left + sram_w, 3), round(top, 3)])

    plan = {"die": die, "core": core, "centre_gap": CENTRE_GAP,
            "column": [round(west_x, 3), round(column_bottom, 3), round(column_x1, 3), round(column_top, 3)],
            "banks": bank_list, "probes": probe_list, "regions": strip_list,
            "channels": channels, "blockages": blockages}
    # The plan is rewritten only when it changes, since the floorplan stage
    # restarts whenever the plan is newer than its database.
    plan_text = json.dumps(plan, indent=2) + "\n"
    plan_path = pathlib.Path(args.json)
    if not plan_path.exists() or plan_path.read_text() != plan_text:
        plan_path.write_text(plan_text)
    pathlib.Path(args.mk).write_text(
        "# Generated by flow/dalyra_rpc/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    # DERIVATION
    core_real = core_w * core_h
    used = cell_area + tap_area + macro_area
    print("dalyra_rpc floorplan")
    print(f"  standard cells   {cells:8d} cells  {cell_area:12.0f} um2")
    print(f"  banks            {banks:8d} x {sram_w:.2f} x {sram_h:.2f} = {banks * sram_w * sram_h:12.0f} um2")
    print(f"  partitions       {probes:8d} x {probe_w:.2f} x {probe_h:.2f} = {probes * probe_w * probe_h:12.0f} um2")
    print(f"  core area        (cells + (1 - t) macros) / (u - t), u = {UTILIZATION}, t = {TAP_FRACTION:.4f}"
          f" -> {core_area:.0f} um2")
    print(f"  taps             t x (core - macros) = {tap_area:.0f} um2")
    print(f"  core width       2 x {probe_w:.2f} + {strips[0]:.2f} + {strips[1]:.2f} + 2 x {sram_w:.2f}"
          f" + {CENTRE_GAP:.2f} = {core_w:.2f} um (strips and gap from routing, edges on route tiles)")
    print(f"  core height      {core_area:.0f} / {core_w:.2f}, to whole rows = {core_h:.2f} um"
          f" (column {column_h:.2f}, bank pitches {read_pitch:.2f} and {port0_pitch:.2f})")
    print(f"  core             {core_w:.2f} x {core_h:.2f} = {core_real:.0f} um2,"
          f" utilization {100 * used / core_real:.1f}%")
    print(f"  die              {die[2]:.2f} x {die[3]:.2f} um")


if __name__ == "__main__":
    main()
