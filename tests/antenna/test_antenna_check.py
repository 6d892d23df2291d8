#!/usr/bin/env python3
# ==========================================================================
# test_antenna_check.py
# Small layouts with and without antenna faults for scripts/antenna_check
# ==========================================================================
#
# usage: test_antenna_check.py WORK_FOLDER
#
# Each case is an inverter of the kit whose input carries a Metal1 wire,
# drawn into a GDS in the work folder (generated here, never committed),
# and the check must give the expected exit code and report line:
#   short        a 2 um wire                                   no marker
#   long         a 300 um wire, ratio about 370                marker
#   diode_m1     the long wire with a diode on it (Metal1)     no marker
#   diode_m2     the long wire, the diode joined by Metal2     marker
# The last case is the one the kit's own deck passes, since it counts a
# diode anywhere on the net.

import os
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "antenna_check")

# Kit layers (GDS layer, datatype)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# The inverter's input pin and the diode's pin, from the cells' LEF (um)
INV_PIN_A = (0.31, 1.52, 0.625, 1.85)
DIODE_PIN_A = (0.38, 1.13, 0.63, 2.68)

CASES = {
    "short": (2.0, None, 0, "0 gate nets over the limit"),
    "long": (300.0, None, 1, "on Metal1; 2 gate shapes"),
    "diode_m1": (300.0, "Metal1", 0, "0 gate nets over the limit"),
    "diode_m2": (300.0, "Metal2", 1, "on Metal1; 2 gate shapes"),
}


def cell_gds():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "gds", "sg13g2_stdcell.gds")
    if not os.path.isfile(platform):
        raise SystemExit(f"test_antenna_check: no cell GDS at {platform}")
    return platform


def box(layout, x0, y0, x1, y1):
    dbu = layout.dbu
    return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def write_case(path, wire_length, diode):
    layout = db.Layout()
    layout.read(cell_gds())
    top = layout.create_cell("bagan_rcm")
    inverter = layout.cell("sg13g2_inv_1")
    antenna = layout.cell("sg13g2_antennanp")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)

    # The wire leaves the inverter's pin to the west, 0.3 um wide
    y0, y1 = 1.55, 1.85
    top.shapes(metal1).insert(box(layout, -wire_length, y0, INV_PIN_A[2], y1))

    if diode == "Metal1":
        # The diode sits on the wire, its pin under it
        x = -wire_length / 2
        top.insert(db.CellInstArray(antenna.cell_index(), db.Trans(round(x / layout.dbu), 0)))
    elif diode == "Metal2":
        # The diode sits one row up and joins the wire's end by Metal2
        x = -wire_length
        row = 10.0
        top.insert(db.CellInstArray(antenna.cell_index(), db.Trans(round(x / layout.dbu), round(row / layout.dbu))))
        via_x = x + 0.5
        top.shapes(via1).insert(box(layout, via_x - 0.095, 1.605, via_x + 0.095, 1.795))
        top.shapes(via1).insert(box(layout, via_x - 0.095, row + 1.5, via_x + 0.095, row + 1.69))
        top.shapes(metal2).insert(box(layout, via_x - 0.15, 1.55, via_x + 0.15, row + 1.74))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: test_antenna_check.py WORK_FOLDER")
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    failed = 0
    for name, (length, diode, expected, line) in CASES.items():
        gds = os.path.join(work, f"{name}.gds")
        write_case(gds, length, diode)
        result = subprocess.run([sys.executable, CHECK, gds, "--work", os.path.join(work, name), "--threads", "1"],
                                capture_output=True, text=True)
        good = result.returncode == expected and line in result.stdout
        failed += 0 if good else 1
        print(f"{'pass' if good else 'FAIL'}: {name}: exit {result.returncode}, expected {expected} and '{line}'")
        for line in (result.stdout + result.stderr).splitlines():
            print(f"    {line}")
    print(f"antenna check cases: {len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
