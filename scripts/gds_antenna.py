#!/usr/bin/env python3
"""Antenna ratios measured on a level's GDS, macros' own metal and gates
included.

check_antennas sees a macro only through its LEF, which states no metal, so
a net that crosses a partition's edge is judged there on the top's wires
alone. This check reads the final GDS flat through every cell, finds the
gates (poly over diffusion) and the diffusion that protects them (source,
drain and diode diffusion, and the substrate and well taps, as the kit's
Magic rules count all diffusion that is not a transistor), and for
each routing layer joins the layers from poly up to that layer only, as they
stand when that layer is etched: a driver or diode counts only through the
metal that joins it then. Each joined net's side area on that layer
(perimeter times the technology LEF's THICKNESS) over its gate area is held
to the technology LEF's ANTENNADIFFSIDEAREARATIO: 400 on met1 to met5 with no
diffusion joined, and 2,600 plus 400 per um2 of joined diffusion above its
first 0.0225 um2 (the PWL's 2,609 at 0.0225 um2, read as a line; the line is
at most 9 under the PWL); on li1 75 plus 450 per um2 (the PWL, which is
linear there).

Writes the report and exits 1 where any net breaks a rule, 2 where the check
cannot run.
"""
import argparse
import re
import sys
import time

import klayout.db as db

# sky130 GDS layers (drawing purpose).
LAYERS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Routing layers from the bottom, with the cut below each.
STACK = [("li1", "licon"), ("met1", "mcon"), ("met2", "via"), ("met3", "via2"),
         ("met4", "via3"), ("met5", "via4")]


def tlef_rules(tlef):
    """THICKNESS and ANTENNADIFFSIDEAREARATIO PWL of each routing layer."""
    text = open(tlef).read()
    rules = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        thickness = re.search(r"THICKNESS\s+([\d.]+)", body)
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*?)\)\s*;", body, re.S)
        if thickness and pwl:
            points = [tuple(map(float, p)) for p in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(1))]
            rules[name] = (float(thickness.group(1)), points)
    missing = [name for name, _ in STACK if name not in rules]
    if missing:
        raise SystemExit(f"gds antenna: the technology LEF gives no THICKNESS or side area PWL for {missing}")
    return rules


def pwl_lines(points):
    """The PWL as (ratio without diffusion, base, per-um2 factor) for
    diffusion of 0.0225 um2 and more; the line through the last two points,
    checked against every point at or above the second."""
    (a0, r0) = points[0]
    (a1, r1), (a2, r2) = points[-2], points[-1]
    slope = (r2 - r1) / (a2 - a1)
    base = r1 - slope * a1
    for area, ratio in points:
        if area >= a1 and base + slope * area > ratio + 1e-6:
            raise SystemExit(f"gds antenna: the line {base:.1f} + {slope:.1f} A lies over the PWL at {area}")
    return r0, base, slope


def locate(l2n, metal_region, gate, li1, point, dbu):
    """The gates of the net whose metal holds the point, in the top's
    coordinates: their count, the first one's centre and the li1 shape
    nearest to it (a cell's input pin)."""
    path = []
    net = l2n.probe_net(metal_region, point, path)
    if net is None:
        raise SystemExit(f"gds antenna: no net at ({point.x * dbu:.3f}, {point.y * dbu:.3f})")
    trans = db.DCplxTrans()
    for subcircuit in path:
        trans = trans * subcircuit.trans
    itrans = db.ICplxTrans(trans, dbu)
    gates = [g.bbox() for g in l2n.shapes_of_net(net, gate, True, itrans).each()]
    if not gates:
        raise SystemExit(f"gds antenna: the net at ({point.x * dbu:.3f}, {point.y * dbu:.3f}) has no gate")
    first = min(gates, key=lambda b: (b.left, b.bottom))
    centre = first.center()
    pins = [p.bbox() for p in l2n.shapes_of_net(net, li1, True, itrans).each()]
    pin = min(pins, key=lambda b: b.center().distance(centre)) if pins else None
    um = lambda v: f"{v * dbu:.3f}"
    text = f"{len(gates)} gate{'s' if len(gates) > 1 else ''}, first at ({um(centre.x)}, {um(centre.y)})"
    if pin is not None:
        text += f", li1 ({um(pin.left)} {um(pin.bottom)} {um(pin.right)} {um(pin.top)})"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    rules = tlef_rules(args.tlef)
    started = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds antenna: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    lines = [f"GDS antenna check of {args.top} ({args.gds})", ""]
    failures = []
    for level, (metal, _) in enumerate(STACK):
        thickness, points = rules[metal]
        bare, base, slope = pwl_lines(points)
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = args.threads
        shapes = {}
        for name in ["diff", "tap", "poly", "licon"] + [n for pair in STACK[:level + 1] for n in pair]:
            if name not in shapes:
                shapes[name] = l2n.make_layer(layout.layer(*LAYERS[name]), name)
        gate = shapes["poly"] & shapes["diff"]
        l2n.register(gate, "gate")
        if level == 0:
            gates = gate.count()
            if gates == 0:
                print(f"gds antenna: no gate (poly over diffusion) in {args.top}")
                sys.exit(2)
            lines.insert(1, f"{gates} gates")
        sd = (shapes["diff"] + shapes["tap"]) - shapes["poly"]
        l2n.register(sd, "sd")
        l2n.connect(gate)
        l2n.connect(shapes["poly"])
        l2n.connect(gate, shapes["poly"])
        l2n.connect(sd)
        l2n.connect(shapes["licon"])
        l2n.connect(shapes["poly"], shapes["licon"])
        l2n.connect(sd, shapes["licon"])
        below = "licon"
        for name, cut in STACK[:level + 1]:
            l2n.connect(shapes[name])
            l2n.connect(shapes[cut])
            l2n.connect(shapes[cut], shapes[name])
            if cut != below:
                l2n.connect(shapes[below], shapes[cut])
            below = name
        # The cut above the previous layer joins it to this one: the loop
        # joins li1-mcon-met1 and so on through the cut named with the upper
        # layer.
        l2n.extract_netlist()
        metal_region = shapes[metal]
        perimeter_factor = thickness
        checks = []
        if slope > 0 and bare < base:
            # met1 to met5: no diffusion joined, then diffusion joined.
            checks.append((bare, [sd]))
            checks.append((base, [[sd, slope]]))
        else:
            checks.append((base, [[sd, slope]]))
        found = {}
        for ratio, diodes in checks:
            texts = db.Texts()
            errors = l2n.antenna_check(gate, 1.0, 0.0, metal_region, 0.0, perimeter_factor, ratio, diodes, texts)
            texts.flatten()
            for text in texts.each():
                box = text.bbox()
                key = (box.left, box.bottom)
                # A net without diffusion is named by the first check, with
                # its own limit.
                if key not in found:
                    found[key] = (text.string, ratio, isinstance(diodes[0], list),
                                  locate(l2n, metal_region, gate, shapes["li1"], box.p1, dbu))
            if errors.count() and not texts.count():
                raise SystemExit(f"gds antenna: {metal} has violating shapes without values")
        for (x, y), (label, ratio, joined, where) in sorted(found.items()):
            failures.append(metal)
            lines.append(f"{metal}: at ({x * dbu:.2f}, {y * dbu:.2f}): {where}: {label}"
                         f" (limit {ratio:g}{' + ' + format(slope, 'g') + ' per um2 of joined diffusion' if joined else ', no diffusion joined'})")
        lines.append(f"{metal}: {len(found)} nets over the rule (thickness {thickness}, limits {bare:g} bare,"
                     f" {base:g} + {slope:g}/um2 with diffusion), {time.time() - started:.0f} s")
    lines.append("")
    lines.append(f"gds antenna: {'FAIL' if failures else 'PASS'}, {len(failures)} nets over a rule on "
                 f"{', '.join(sorted(set(failures))) or 'no layer'}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-8:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
