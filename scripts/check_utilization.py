#!/usr/bin/env python3
# ============================================================================
# check_utilization.py  utilization of the final layout
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--start", type=float, default=46.0, help="starting utilization of the outline, percent")
parser.add_argument("--ceiling", type=float, default=70.0, help="highest final utilization that routes, percent")
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell sizes and classes
# ----------------------------------------------------------------------------
masters = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
        if size:
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
text = open(args.def_file).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
if not units:
    fail("no units in the DEF")
dbu = float(units.group(1))

rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
if not rows:
    fail("no rows in the DEF")
site = re.search(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.lef[0]).read(), re.M | re.S)
xs, ys, x1s, y1s = [], [], [], []
for name, x, y, count_x, count_y, step_x, step_y in rows:
    xs.append(int(x))
    ys.append(int(y))
    x1s.append(int(x) + int(count_x) * int(step_x))
    y1s.append(int(y) + int(count_y) * max(int(step_y), 270))
# The rows start at the core's corner, but rows under a macro row at the core
# edge are cut, so the core is the die less the rows' margin on every side.
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not die:
    fail("no die area in the DEF")
die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())
margin_x, margin_y = min(xs) - die_x0, min(ys) - die_y0
if margin_x < 0 or margin_y < 0 or max(x1s) > die_x1 - margin_x + 1 or max(y1s) > die_y1 - margin_y + 1:
    fail("rows outside the core")
core_area = (die_x1 - die_x0 - 2 * margin_x) * (die_y1 - die_y0 - 2 * margin_y) / dbu ** 2

components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    fail("no components in the DEF")
cells = taps = fill = macros = 0.0
count = 0
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
    if master not in masters:
        fail(f"no LEF size for {master}")
    area, kind = masters[master]
    if kind == "BLOCK":
        macros += area
    elif "SPACER" in kind or master.startswith("FILLER") or master.startswith("DECAP"):
        fill += area
    elif "WELLTAP" in kind or master.startswith("TAPCELL"):
        taps += area
    else:
        cells += area
        count += 1

utilization = 100 * (cells + taps + macros) / core_area
density = 100 * (cells + taps) / (core_area - macros)
print(f"core area        {core_area:10.1f} um2")
print(f"macros           {macros:10.1f} um2")
print(f"cells            {cells:10.1f} um2  ({count} cells)")
print(f"taps             {taps:10.1f} um2")
print(f"fill             {fill:10.1f} um2")
print(f"utilization      {utilization:10.1f} %   (cells, taps and macros over the core)")
print(f"cell density     {density:10.1f} %   (cells and taps outside the macros)")
print(f"filled rows      {100 * (cells + taps + fill) / (core_area - macros):10.1f} %")

if utilization < args.start - 0.5:
    fail(f"utilization {utilization:.1f}% is below the starting {args.start:.0f}%, so cells are missing")
if utilization > args.ceiling:
    fail(f"utilization {utilization:.1f}% over the ceiling of {args.ceiling:.0f}%")
print(f"PASS utilization {utilization:.1f}%")
