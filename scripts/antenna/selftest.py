#!/usr/bin/env python3
# Self-test of the strict antenna check: it must pass a small layout whose gates are within the
# rules, and fail one with an unprotected gate on a large Metal1 plate, a missing GDS and a wrong
# top cell. Runs under a Python that has the klayout module ($PYTHON_EXE); the check itself runs as
# a separate process, as in the flow.
import argparse
import os
import subprocess
import sys

import klayout.db as kdb

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
# Kit layer numbers (layer, datatype)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))


def gate(cell, layout, x0, plate_width, diode=None):
    """A transistor whose gate (0.13 x 2 um) is joined by contact to a Metal1 plate 2 um high;
    diode is None, "metal1" (a diode under the plate) or "metal2" (a diode joined only on Metal2)."""
    box(cell, layout, ACTIV, x0, 0, x0 + 1, 2)
    box(cell, layout, GATPOLY, x0 + 0.4, -0.3, x0 + 0.53, 2.5)
    box(cell, layout, GATPOLY, x0 + 0.3, 2.5, x0 + 0.63, 2.9)
    box(cell, layout, CONT, x0 + 0.39, 2.62, x0 + 0.55, 2.78)
    box(cell, layout, METAL1, x0 + 0.3, 2.55, x0 + 0.3 + plate_width, 4.55)
    if diode == "metal1":
        # An n diffusion of 1 um2 under the plate, joined by a contact
        box(cell, layout, ACTIV, x0 + 2, 3, x0 + 3, 4)
        box(cell, layout, CONT, x0 + 2.42, 3.42, x0 + 2.58, 3.58)
    elif diode == "metal2":
        # The same diffusion beside the plate, on its own Metal1 island, joined to the plate by Metal2:
        # the kit's deck credits it at every layer, the strict reading only from Metal2 up
        box(cell, layout, ACTIV, x0 - 3, 3, x0 - 2, 4)
        box(cell, layout, CONT, x0 - 2.58, 3.42, x0 - 2.42, 3.58)
        box(cell, layout, METAL1, x0 - 2.8, 3.2, x0 - 2.2, 3.8)
        box(cell, layout, VIA1, x0 - 2.6, 3.4, x0 - 2.4, 3.6)
        box(cell, layout, VIA1, x0 + 1.4, 3.4, x0 + 1.6, 3.6)
        box(cell, layout, METAL2, x0 - 2.8, 3.2, x0 + 1.8, 3.8)


def write(path, gates):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for index, (width, diode) in enumerate(gates):
        gate(top, layout, index * 60.0, width, diode)
    layout.write(path)


def run(arguments, gds, top, name):
    out = os.path.join(arguments.out, name)
    command = [arguments.python, os.path.join(SCRIPTS, "strict_antenna.py"), "--gds", gds, "--top", top, "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--python", default="python3", help="Python that runs the check")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Gate area 0.26 um2. A 2.5 um plate gives a Metal1 ratio near 20; a 40 um plate near 310.
    clean = os.path.join(arguments.out, "clean.gds")
    bad = os.path.join(arguments.out, "bad.gds")
    late = os.path.join(arguments.out, "late_diode.gds")
    write(clean, [(2.5, None), (40.0, "metal1")])
    write(bad, [(2.5, None), (40.0, "metal1"), (40.0, None)])
    write(late, [(2.5, None), (40.0, "metal2")])

    failures = 0
    cases = [
        ("clean", clean, "TOP", 0, "PASS: 0 gate shapes"),
        ("bad", bad, "TOP", 1, "FAIL: 1 gate shapes"),
        ("late_diode", late, "TOP", 1, "FAIL: 1 gate shapes"),
        ("missing_gds", os.path.join(arguments.out, "none.gds"), "TOP", 1, "no GDS"),
        ("wrong_top", clean, "NOT_THERE", 1, "error"),
    ]
    for name, gds, top, expected, evidence in cases:
        status, output = run(arguments, gds, top, name)
        good = (status != 0) == (expected != 0) and evidence in output
        failures += not good
        print(f"{'PASS' if good else 'FAIL'}: {name}: status {status}, expected "
              f"{'a failure' if expected else 'a pass'} showing '{evidence}'")
        if not good:
            print(output)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
