#!/usr/bin/env python3
"""Self-test of scripts/gds_antenna.py on three small layouts that it draws:
a gate on 100 um of met3 with nothing else joined (must fail on met3, at a
ratio of 1,070, with the gate found at its centre), the same with 1 um2 of
diffusion joined through met2 (must pass), the same with 1 um2 of substrate
tap in place of the diffusion (must pass), and the diffusion joined only
through met4 (must fail on met3, where it does not yet protect the gate, and
pass on met4)."""
import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as db


def draw(path, diode, diode_layer=(65, 20)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    def stack(x, y, upto):
        # licon, li1, mcon, met1, via, met2, via2 (and met3, via3, met4) at x, y.
        layers = [((66, 44), None), ((67, 20), 0.1), ((67, 44), None), ((68, 20), 0.1), ((68, 44), None),
                  ((69, 20), 0.1), ((69, 44), None)]
        if upto == "met4":
            layers += [((70, 20), 0.1), ((70, 44), None), ((71, 20), 0.1)]
        for layer, grow in layers:
            g = grow or 0.0
            box(layer, x - g, y - g, x + 0.17 + g, y + 0.17 + g)

    # Gate 0.15 um2: poly 0.15 wide over 1 um of diffusion.
    box((65, 20), 0, 0, 1, 1)
    box((66, 20), 0.4, -0.2, 0.55, 2.0)
    stack(0.4, 1.6, "met2")
    # 100 um of met3 from the gate's stack.
    box((70, 20), 0.3, 1.5, 100.3, 1.8)
    if diode:
        box(diode_layer, 50, 5, 51, 6)
        box((67, 20), 50.3, 1.5, 50.7, 5.9)
        if diode == "met2":
            stack(50.4, 1.6, "met2")
        else:
            # Joined to the wire only by met4 from a met3 pad of its own.
            stack(60.4, 5.4, "met4")
            box((67, 20), 50.3, 5.3, 60.7, 5.9)
            box((71, 20), 60.2, 1.5, 60.8, 5.8)
            box((70, 44), 60.4, 1.6, 60.6, 1.75)
        box((66, 44), 50.4, 5.4, 50.57, 5.57)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.dir)
    out.mkdir(parents=True, exist_ok=True)
    cases = [("bare", None, (65, 20), 1, {"met3"}), ("diode", "met2", (65, 20), 0, set()),
             ("tap", "met2", (65, 44), 0, set()), ("late", "met4", (65, 20), 1, {"met3"})]
    failed = 0
    for name, diode, diode_layer, want_rc, want_layers in cases:
        gds = out / f"{name}.gds"
        draw(gds, diode, diode_layer)
        report = out / f"{name}.rpt"
        run = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("gds_antenna.py")),
                              "--gds", str(gds), "--top", "TOP", "--tlef", args.tlef, "--report", str(report),
                              "--threads", "1"], capture_output=True, text=True)
        text = report.read_text() if report.exists() else ""
        layers = set(re.findall(r"^(\w+): at \(", text, re.M))
        ok = run.returncode == want_rc and layers == want_layers
        if name == "bare":
            ok = ok and re.search(r"ratio: 1069\.8", text) is not None
            ok = ok and "1 gate, first at (0.475, 0.500)" in text
        print(f"gds antenna self-test, {name}: exit {run.returncode}, layers over a rule {sorted(layers)}:"
              f" {'as expected' if ok else 'NOT as expected'}")
        if not ok:
            print(run.stdout + run.stderr)
            failed += 1
    print(f"gds antenna self-test: {'PASS' if failed == 0 else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
