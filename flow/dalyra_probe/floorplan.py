#!/usr/bin/env python3
import argparse
import json
import math
import re

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
PITCH_X = 2 * SITE_WIDTH  # met2 and met4 pitches divide it, so MY copies stay on track


def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def scan_twin(cell, areas):
    """The scan flop that scan replacement puts in place of a plain one."""
    match = re.match(r"(\w+__)(e?)(df\w+)_(\d+)$", cell)
    if not match:
        return None
    prefix, enable, body, drive = match.groups()
    for strength in (drive, "1"):
        twin = f"{prefix}s{enable}{body}_{strength}"
        if twin in areas:
            return twin
    return None


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="Size the partition's die from its synthesized cell area.")
    parser.add_argument("--stat", required=True, help="synth_stat.json written by yosys stat -json")
    parser.add_argument("--liberty", required=True, help="Liberty that gives cell areas")
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--aspect", type=float, default=1.5, help="height over width")
    parser.add_argument("--margin-sites", type=int, default=10)
    parser.add_argument("--margin-rows", type=int, default=2)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.stat))["design"]
    areas = liberty_areas(args.liberty)
    cells = {name: count for name, count in design["num_cells_by_type"].items() if name in areas}

    synthesized = sum(areas[name] * count for name, count in cells.items())
    scan_growth = 0.0
    flops = 0
    for name, count in cells.items():
        twin = scan_twin(name, areas)
        if twin:
            scan_growth += (areas[twin] - areas[name]) * count
            flops += count
    cell_area = synthesized + scan_growth

    margin_x = args.margin_sites * SITE_WIDTH
    margin_y = args.margin_rows * ROW_HEIGHT
    core_width = math.sqrt(cell_area / args.utilization / args.aspect)
    die_width = snap_up(core_width + 2 * margin_x, PITCH_X)
    die_height = snap_up(args.aspect * die_width, ROW_HEIGHT)
    while (die_width - 2 * margin_x) * (die_height - 2 * margin_y) * args.utilization < cell_area:
        die_width += PITCH_X
        die_height = snap_up(args.aspect * die_width, ROW_HEIGHT)

    core = (margin_x, margin_y, die_width - margin_x, die_height - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    with open(args.output, "w") as output:
        output.write("# Written by flow/dalyra_probe/floorplan.py from the synthesized area.\n")
        output.write(f"# cells {sum(cells.values())}, flops {flops}, cell area {synthesized:.0f} um2,"
                     f" after scan replacement {cell_area:.0f} um2\n")
        output.write(f"# core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um,"
                     f" utilization {100 * cell_area / core_area:.1f}%\n")
        output.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        output.write("export CORE_AREA = " + " ".join(f"{value:.2f}" for value in core) + "\n")
    print(f"die {die_width:.2f} x {die_height:.2f} um, cell area {cell_area:.0f} um2,"
          f" utilization {100 * cell_area / core_area:.1f}%")


if __name__ == "__main__":
    main()
