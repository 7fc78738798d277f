#!/usr/bin/env python3
# ============================================================================
# check_spares.py  spare cluster reach, mix and area share
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import lef_files, read_def, read_lef_macros, read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", action="append", default=[])
parser.add_argument("--reach", type=float, default=15.0, help="largest distance from a register to a cluster, um")
parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), help="area share of the spares, percent")
parser.add_argument("--map", help="write the cluster map to this file")
args = parser.parse_args()

failures = []

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
args.settings = args.settings or ["flow/settings.tcl"]
settings = read_settings(args.settings)
masters = read_lef_macros(lef_files(settings))
design = read_def(args.def_file)
# The mix spans several lines of the settings, which read_settings leaves out.
mix = re.search(r"^set\s+spare_mix\s+\{(.*?)\}", open(args.settings[0]).read(), re.M | re.S).group(1).split()
kinds = dict(zip(mix[0::2], mix[1::2]))
kinds["tie_low"] = settings["spare_tie_low"]


def centre(component):
    master = masters[component["master"]]
    return component["x"] + master["width"] / 2, component["y"] + master["height"] / 2


clusters = {}
registers = []
cell_area = 0.0
spare_area = 0.0
for name, component in design["components"].items():
    master = masters.get(component["master"])
    if master is None:
        failures.append(f"no LEF size for {component['master']} ({name})")
        continue
    if master["block"] or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    area = master["width"] * master["height"]
    cell_area += area
    match = re.match(r"(spare_c\d+_r\d+)_(\w+)$", name)
    if match:
        spare_area += area
        clusters.setdefault(match.group(1), {})[match.group(2)] = component
        continue
    if re.match(r"(SDFH|DFFH|DFFL|ASYNC)", component["master"]):
        registers.append((name, *centre(component)))

if not clusters:
    failures.append("no spare cells (spare_c*_r*_*) in the layout")
if not registers:
    failures.append("no registers in the layout")

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------
# Clusters in the macro row hold gates alone.
macro_row = min((component["y"] for component in design["components"].values()
                 if masters.get(component["master"], {}).get("block")), default=float("inf"))
sites = {}
for cluster, members in sorted(clusters.items()):
    in_row = min(component["y"] for component in members.values()) > macro_row
    for kind, master in kinds.items():
        if in_row and kind.startswith("flop"):
            if kind in members:
                failures.append(f"{cluster} lies in the macro row and has a {kind}")
            continue
        if kind not in members:
            failures.append(f"{cluster}: no {kind}")
        elif members[kind]["master"] != master:
            failures.append(f"{cluster}_{kind} is {members[kind]['master']}, not {master}")
    points = [centre(component) for component in members.values()]
    sites[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# ----------------------------------------------------------------------------
# Reach and share
# ----------------------------------------------------------------------------
worst = (0.0, None, None)
for name, x, y in registers:
    nearest = min(sites.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y), default=None)
    if nearest is None:
        break
    distance = math.hypot(nearest[1][0] - x, nearest[1][1] - y)
    if distance > worst[0]:
        worst = (distance, name, nearest[0])
if worst[0] > args.reach:
    failures.append(f"register {worst[1]} is {worst[0]:.1f} um from the nearest cluster {worst[2]} (limit {args.reach} um)")

share = 100.0 * spare_area / cell_area if cell_area else 0.0
if not args.share[0] <= share <= args.share[1]:
    failures.append(f"spare area {share:.2f}% of the cell area, outside {args.share[0]} to {args.share[1]}%")

print(f"clusters {len(clusters)}, cells {sum(len(members) for members in clusters.values())}, "
      f"area {spare_area:.1f} um2 of {cell_area:.1f} um2 ({share:.2f}%)")
print(f"registers {len(registers)}, farthest from a cluster {worst[0]:.1f} um ({worst[1]}, {worst[2]})")

if args.map:
    # Each pin's net: a flop's clock is the root in its leaf net's name, and a
    # spare whose output is wired has been taken by a change.
    pin_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
    with open(args.map, "w") as file:
        file.write(f"# Generated by scripts/check_spares.py from {args.def_file}\n")
        file.write("# cluster          x_um     y_um  flop_0      flop_1      cells taken\n")
        for cluster, (x, y) in sorted(sites.items()):
            clocks = []
            for flop in ("flop_0", "flop_1"):
                net = pin_nets.get((f"{cluster}_{flop}", "CLK"), "")
                clock = re.search(r"(clk_core|clk_fabric)$", net)
                clocks.append(clock.group(1) if clock else "none")
            taken = [kind for kind in clusters[cluster]
                     if any((f"{cluster}_{kind}", pin) in pin_nets for pin in ("Y", "QN", "H")) and kind != "tie_low"]
            file.write(f"{cluster:<16} {x:8.2f} {y:8.2f}  {clocks[0]:<11} {clocks[1]:<11} {' '.join(sorted(taken)) or '-'}\n")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("PASS: spare clusters")
