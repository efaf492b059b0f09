#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import copy
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_LIMIT = 1400
PIN_TOLERANCE_UM = 1.0

# PROBE PIN GROUPS, north to south on the column-facing edge
PROBE_GROUPS = [
    ("lane 0", r"lane_(req|ret)_\w+\[(0|[0-9]+)\]"),
    ("edge", r"edge_\w+"),
    ("rpt", r"rpt_\w+"),
    ("rule", r"rule_\w+"),
    ("stat", r"stat_\w+"),
    ("scan", r"scan_\w+"),
]


def flow_settings(config):
    """The exported variables of an ORFS config.mk, as written (no make expansion)."""
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def dump(odb, json_path, plan=None):
    env = dict(os.environ, LAYOUT_ODB=str(odb), LAYOUT_JSON=str(json_path))
    if plan is not None:
        env["LAYOUT_PLAN"] = str(plan)
    result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/dump_layout.tcl")],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not Path(json_path).exists():
        raise SystemExit(f"cannot read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return json.loads(Path(json_path).read_text())


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(box, outer):
    return box[0] >= outer[0] - 0.01 and box[1] >= outer[1] - 0.01 and box[2] <= outer[2] + 0.01 \
        and box[3] <= outer[3] + 0.01


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_edge(box, die):
    if abs(box[2] - die[2]) < PIN_TOLERANCE_UM:
        return "east"
    if abs(box[0] - die[0]) < PIN_TOLERANCE_UM:
        return "west"
    if abs(box[3] - die[3]) < PIN_TOLERANCE_UM:
        return "north"
    if abs(box[1] - die[1]) < PIN_TOLERANCE_UM:
        return "south"
    return "inside"


def utilization(layout):
    macro_area = sum(area(macro["box"]) for macro in layout["macros"])
    return 100.0 * (layout["cell_area"] + layout["tap_area"] + macro_area) / area(layout["core"])


def check_cells(layout, faults):
    if layout["unplaced"]:
        faults.append(f"{layout['unplaced']} instances are not placed")
    if layout["open_supplies"]:
        faults.append(f"{layout['open_supplies']} supply pins are on no net")
    for macro in layout["macros"]:
        box, core = macro["box"], layout["core"]
        if macro["status"] not in ("FIRM", "LOCKED", "PLACED") or box[0] < core[0] or box[1] < core[1] \
                or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"macro {macro['name']} is {macro['status']} at {box}, not placed inside the core")


def check_scan(layout, faults):
    if not layout["chains"]:
        faults.append("no scan chain is stitched")
    for chain in layout["chains"]:
        if chain["flops"] > CHAIN_LIMIT:
            faults.append(f"scan chain {chain['name']} holds {chain['flops']} flops, over {CHAIN_LIMIT}")
    if layout["scan_flops"] != layout["flops"]:
        faults.append(f"{layout['flops'] - layout['scan_flops']} of {layout['flops']} flops are not scan flops")


def check_probe(layout, settings, faults):
    die = layout["die"]
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    if abs(ratio - 1.5) > 0.03:
        faults.append(f"partition is {ratio:.3f} times as tall as wide, not 1.5")
    used = utilization(layout)
    if not 45.0 <= used <= 62.0:
        faults.append(f"placed utilization {used:.1f}% is far from the 50% start")
    if layout["macros"]:
        faults.append("the partition holds a macro")
    if settings.get("MAX_ROUTING_LAYER") != "met4":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not met4")
    if settings.get("CORE_UTILIZATION") not in (None, "50"):
        faults.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not 50")

    # PINS
    rows = []
    for pin in layout["pins"]:
        if pin["signal"] in ("POWER", "GROUND"):
            if any(shape["layer"] != "met4" for shape in pin["shapes"]):
                faults.append(f"supply pin {pin['name']} is not on met4")
            continue
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        box = pin["shapes"][0]["box"]
        if pin_edge(box, die) != "east" or pin["shapes"][0]["layer"] != "met3":
            faults.append(f"pin {pin['name']} is on the {pin_edge(box, die)} edge on {pin['shapes'][0]['layer']}, not east on met3")
        rows.append((pin["name"], centre(box)[1]))

    # ORDER
    groups = [(f"lane {lane}", rf"lane_(req|ret)_\w+") for lane in range(4)]
    order = []
    for name, y in rows:
        lane = re.match(r"lane_(req_valid|req_ready|ret_valid)\[(\d+)\]$", name)
        if lane:
            order.append((y, f"lane {lane[2]}"))
            continue
        for label, pattern in PROBE_GROUPS[1:]:
            if re.fullmatch(pattern, name):
                order.append((y, label))
    expected = [label for label, _ in groups] + [label for label, _ in PROBE_GROUPS[1:]]
    seen = []
    for _, label in sorted(order, reverse=True):
        if not seen or seen[-1] != label:
            seen.append(label)
    if seen != expected:
        faults.append(f"port groups run {' / '.join(seen)} from north to south, not {' / '.join(expected)}")
    clock = [y for name, y in rows if name == "core_clk"]
    middle = (die[1] + die[3]) / 2
    if not clock or abs(clock[0] - middle) > 0.1 * (die[3] - die[1]):
        faults.append("core_clk is not at the middle of the port edge")
    check_scan(layout, faults)


def check_rpc(layout, settings, faults):
    die = layout["die"]
    banks = sorted((macro for macro in layout["macros"] if macro["master"].startswith("sky130_sram")),
                   key=lambda macro: (centre(macro["box"])[1], centre(macro["box"])[0]))
    probes = {macro["name"]: macro for macro in layout["macros"] if macro["master"] == "dalyra_probe"}
    if len(banks) != 8 or len(probes) != 4:
        faults.append(f"{len(banks)} banks and {len(probes)} partitions, not 8 and 4")
        return
    middle = sum(centre(bank["box"])[0] for bank in banks) / 8
    for index, bank in enumerate(banks):
        row = index // 2
        west = centre(bank["box"])[0] < middle
        wanted = {(True, 0): "R0", (True, 1): "MX", (False, 0): "MY", (False, 1): "R180"}[(west, row % 2)]
        if bank["orient"] != wanted:
            faults.append(f"{bank['name']} in row {row} {'west' if west else 'east'} is {bank['orient']}, not {wanted}")
    for name, wanted in (("u_probe_0", "R0"), ("u_probe_1", "R0"), ("u_probe_2", "MY"), ("u_probe_3", "MY")):
        found = [macro for key, macro in probes.items() if key.endswith(name)]
        if not found or found[0]["orient"] != wanted:
            faults.append(f"{name} is {found[0]['orient'] if found else 'missing'}, not {wanted}")
    for north, south in (("u_probe_0", "u_probe_1"), ("u_probe_2", "u_probe_3")):
        upper = next(macro for key, macro in probes.items() if key.endswith(north))
        lower = next(macro for key, macro in probes.items() if key.endswith(south))
        gap = upper["box"][1] - lower["box"][3]
        if gap < 0 or gap > 30.0 + 0.01:
            faults.append(f"{north} and {south} are {gap:.2f} um apart, not at most 30")
    for column in (banks[0::2], banks[1::2]):
        column = sorted(column, key=lambda macro: macro["box"][1])
        for lower, upper in zip(column, column[1:]):
            channel = [max(lower["box"][0], upper["box"][0]), lower["box"][3],
                       min(lower["box"][2], upper["box"][2]), upper["box"][1]]
            rows = [row for row in layout["rows"]
                    if row[0] < channel[2] and row[2] > channel[0] and row[1] < channel[3] and row[3] > channel[1]
                    and not any(inside([max(row[0], channel[0]), row[1], min(row[2], channel[2]), row[3]], box)
                                for fence in layout["fences"] for box in fence["boxes"])]
            if rows:
                faults.append(f"{len(rows)} rows outside the bank fences in the channel between {lower['name']}"
                              f" and {upper['name']}")
    fences = {fence["name"]: fence for fence in layout["fences"]}
    for bank in banks:
        index = re.search(r"u_bank_(\d+)", bank["name"]).group(1)
        fence = fences.get(f"bank_{index}")
        if fence is None or fence["members"] == 0:
            faults.append(f"{bank['name']} has no fence with its cells")
        elif fence["foreign"]:
            faults.append(f"{fence['foreign']} cells of other logic stand in fence bank_{index}")
    used = utilization(layout)
    if not 40.0 <= used <= 55.0:
        faults.append(f"utilization {used:.1f}% is far from the 45% start")
    if settings.get("MAX_ROUTING_LAYER") != "met5":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not met5")

    # PINS
    width = die[2] - die[0]
    for pin in layout["pins"]:
        if pin["signal"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        name = pin["name"]
        edge = pin_edge(pin["shapes"][0]["box"], die)
        wanted = "north" if re.match(r"(pix_|core_)", name) else "south"
        if edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not {wanted}")
        if name in ("core_clk", "core_rst_n"):
            x = centre(pin["shapes"][0]["box"])[0]
            if abs(x - (die[0] + die[2]) / 2) > 0.1 * width:
                faults.append(f"pin {name} is not at mid-north")
    check_scan(layout, faults)


CHECKS = {"dalyra_probe": check_probe, "dalyra_rpc": check_rpc}


def run(level, layout, settings):
    faults = []
    check_cells(layout, faults)
    CHECKS[level](layout, settings, faults)
    return faults


def self_test(level, layout, settings):
    """Each bad input must be caught, or the check itself is broken."""
    bad_inputs = []
    moved = copy.deepcopy(layout)
    signal = next(pin for pin in moved["pins"] if pin["signal"] not in ("POWER", "GROUND") and pin["shapes"])
    box = signal["shapes"][0]["box"]
    height = box[3] - box[1]
    if pin_edge(box, moved["die"]) == "south":
        signal["shapes"][0]["box"] = [box[0], moved["die"][3] - height, box[2], moved["die"][3]]
        bad_inputs.append(("a south pin moved to the north edge", moved, settings))
    else:
        signal["shapes"][0]["box"] = [box[0], moved["die"][1], box[2], moved["die"][1] + height]
        bad_inputs.append(("a pin moved to the south edge", moved, settings))
    long_chain = copy.deepcopy(layout)
    long_chain["chains"] = [{"name": "chain_0", "flops": CHAIN_LIMIT + 1}]
    bad_inputs.append(("a chain one flop too long", long_chain, settings))
    open_supply = copy.deepcopy(layout)
    open_supply["open_supplies"] = 1
    bad_inputs.append(("a supply pin on no net", open_supply, settings))
    if level == "dalyra_rpc" and layout.get("fences"):
        intruded = copy.deepcopy(layout)
        intruded["fences"][0]["foreign"] = 1
        bad_inputs.append(("a cell of other logic in a bank fence", intruded, settings))
        row_in_channel = copy.deepcopy(layout)
        banks = sorted((macro["box"] for macro in layout["macros"] if macro["master"].startswith("sky130_sram")),
                       key=lambda box: (box[0], box[1]))
        lower, upper = banks[0], banks[1]
        middle = (lower[3] + upper[1]) / 2
        row_in_channel["rows"].append([lower[0], middle - 1.36, lower[2], middle + 1.36])
        bad_inputs.append(("a row in a bank channel outside the fences", row_in_channel, settings))
    bad_inputs.append(("one more routing layer", layout, dict(settings, MAX_ROUTING_LAYER="met5" if level == "dalyra_probe" else "met4")))
    missed = [name for name, bad, bad_settings in bad_inputs if not run(level, bad, bad_settings)]
    for name in missed:
        print(f"self-test: the check passed {name}")
    return not missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CHECKS), required=True)
    parser.add_argument("--odb", help="default: build/LEVEL/results/3_place.odb")
    parser.add_argument("--config", help="default: flow/LEVEL/config.mk")
    arguments = parser.parse_args()
    odb = Path(arguments.odb or ROOT / f"build/{arguments.level}/results/3_place.odb")
    config = Path(arguments.config or ROOT / f"flow/{arguments.level}/config.mk")
    if not odb.exists():
        print(f"FAIL: {odb} does not exist")
        return 1
    json_path = ROOT / f"build/{arguments.level}/floorplan_check.json"
    plan = odb.parent.parent / "floorplan.json"
    if arguments.level == "dalyra_rpc" and not plan.exists():
        print(f"FAIL: {plan} does not exist")
        return 1
    layout = dump(odb, json_path, plan if arguments.level == "dalyra_rpc" else None)
    settings = flow_settings(config)

    faults = run(arguments.level, layout, settings)
    print(f"{arguments.level}: utilization {utilization(layout):.1f}%, {len(layout['chains'])} chains, "
          f"{layout['scan_flops']} of {layout['flops']} flops are scan flops")
    for fault in faults:
        print(f"FAIL: {fault}")
    tested = self_test(arguments.level, layout, settings)
    if faults or not tested:
        return 1
    print(f"PASS: {arguments.level} floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
