#!/usr/bin/env python3
# ============================================================================
# power_units.py  workload power by unit from a sign-off power run
# ============================================================================

import argparse
import re
import sys
import tomllib

# First match wins. Cells that synthesis or repair named freely keep no unit.
UNITS = [
    ("data banks",             r"u_engine\.u_lane\[\d+\]\.u_bank\."),
    ("constant bank",          r"u_engine\.u_const\."),
    ("lanes, named cells",     r"u_engine\.u_lane\[\d+\]\."),
    ("correction unit",        r"u_engine\.u_correction\."),
    ("sequencer",              r"u_engine\."),
    ("result packer",          r"u_packer\."),
    ("load unpacker",          r"u_unpacker\."),
    ("registers, crossings",   r"u_regs\.|u_cmd_core\.|u_reset"),
    ("bank clock branch",      r"bank_clock_"),
    ("clock tree",             r"clkbuf_|fabric_clock_delay_"),
    ("hold buffers",           r"hold\d+$"),
    ("port buffers",           r"port_buffer_|scan_out_buffer_"),
    ("spares",                 r"spare_"),
    ("generated names",        r""),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--limits", required=True,
                        help="the limits file whose power.macro_mw sign-off adds to each macro")
    args = parser.parse_args()
    with open(args.limits, "rb") as file:
        macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    fixed = 0.0

    totals = {name: [0, 0.0, 0.0, 0.0] for name, _ in UNITS}
    with open(args.instances) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected columns in {args.instances}: {header}")
        for line in file:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")[:6]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            fixed += macro_mw.get(cell, 0.0)
            for unit, pattern in UNITS:
                if re.match(pattern, name):
                    entry = totals[unit]
                    entry[0] += 1
                    entry[1] += float(internal) * 1e3
                    entry[2] += float(switching) * 1e3
                    entry[3] += float(leakage) * 1e3
                    break

    print(f"{'unit':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    grand = 0.0
    for unit, _ in UNITS:
        count, internal, switching, leakage = totals[unit]
        grand += internal + switching + leakage
        print(f"{unit:<24} {count:>7} {internal:>9.2f} {switching:>9.2f} {leakage:>8.3f} {internal + switching + leakage:>9.2f}")
    print(f"{'fixed macro estimates':<24} {'':>7} {'':>9} {'':>9} {'':>8} {fixed:>9.2f}")
    print(f"{'total':<24} {'':>7} {'':>9} {'':>9} {'':>8} {grand + fixed:>9.2f}")


if __name__ == "__main__":
    main()
