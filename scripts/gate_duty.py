#!/usr/bin/env python3
# ============================================================================
# gate_duty.py  clock gate enable duty on the power workload
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="the activity file of a sign-off power run")
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(args.activity) as file:
        for line in file:
            match = entry.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if args.clock not in rates:
        sys.exit(f"no activity for {args.clock} in {args.activity}")
    clock_rate = rates[args.clock][0]

    # Gates by their instance, less the lane index, so that the six lanes'
    # copies make one row
    groups = {}
    for pin, (rate, duty) in rates.items():
        if not pin.endswith(".u_icg.ENA"):
            continue
        gate = pin[:-len(".ENA")]
        if gate + ".GCLK" not in rates:
            sys.exit(f"no activity for {gate}.GCLK")
        edges = rates[gate + ".GCLK"][0] / clock_rate
        group = re.sub(r"\[\d+\]", "[i]", gate[:-len(".u_icg")])
        groups.setdefault(group, []).append((duty, edges))
    if not groups:
        sys.exit(f"no clock gate found in {args.activity}")

    print(f"{'gate':<52} {'gates':>5} {'enable high':>12} {'clock edges':>12}")
    for group in sorted(groups):
        members = groups[group]
        duty = sum(member[0] for member in members) / len(members)
        edges = sum(member[1] for member in members) / len(members)
        print(f"{group:<52} {len(members):>5} {100 * duty:>11.1f}% {100 * edges:>11.1f}%")


if __name__ == "__main__":
    main()
