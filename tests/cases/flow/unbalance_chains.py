#!/usr/bin/env python3
# ============================================================================
# unbalance_chains.py  bad input for the scan balance check
# ============================================================================
# Writes a copy of a placed DEF in which the shortest scan chain skips as
# many of its flops as make the longest chain two flops longer than it.
# Each skipped flop's successor takes its scan input from the flop before the
# skipped one, so every chain still runs from scan_in to scan_out and only
# the balance is broken. The specification allows chains that differ by at
# most one flop, so the check must fail on the copy.
#
# usage: unbalance_chains.py --def PLACED.def --chains 8 --out BAD.def

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from def_reader import read_def  # noqa: E402


def walk(design, chain):
    """The flops of one chain in order, each with the net into its scan input."""
    pins = design["pins"]
    net = pins.get(f"scan_in[{chain}]", {}).get("net")
    terms = {}
    for name, connections in design["nets"].items():
        for inst, pin in connections:
            terms.setdefault(inst, {})[pin] = name
    members = []
    while net is not None:
        connections = design["nets"].get(net, [])
        if ("PIN", f"scan_out[{chain}]") in connections:
            return members
        step = [(inst, pin) for inst, pin in connections
                if inst != "PIN" and (pin == "SI" or (pin == "D" and design["components"][inst]["master"].startswith("DLL"))
                                      or (pin == "A" and inst.startswith("scan_out_buffer")))]
        if len(step) != 1:
            sys.exit(f"chain {chain} breaks at net {net}")
        inst, pin = step[0]
        if inst.startswith("scan_out_buffer"):
            net = terms[inst].get("Y")
            continue
        members.append((inst, pin, net))
        net = terms[inst].get("QN", terms[inst].get("Q"))
    sys.exit(f"chain {chain} does not reach scan_out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    chains = [walk(design, chain) for chain in range(args.chains)]
    lengths = [sum(1 for inst, pin, net in members if pin == "SI") for members in chains]
    short = lengths.index(min(lengths))
    skip = 2 - (max(lengths) - min(lengths))
    if skip < 1:
        sys.exit(f"chains already differ by {max(lengths) - min(lengths)} flops")
    members = chains[short]
    # Skip flops in the middle of the chain, away from its lockup latch
    first = len(members) // 2
    while any(pin != "SI" for inst, pin, net in members[first - 1:first + skip + 1]):
        first += 1
    into_first = members[first][2]
    successor, successor_pin, into_successor = members[first + skip]

    edits = {
        into_first: (f" ( {members[first][0]} SI )", f" ( {successor} {successor_pin} )"),
        into_successor: (f" ( {successor} {successor_pin} )", ""),
    }
    done = set()
    with open(args.def_path) as source, open(args.out, "w") as out:
        section = None
        for line in source:
            words = line.split()
            if words and words[0] in ("NETS", "END"):
                section = words[0] if words[0] == "NETS" else None
            if section == "NETS" and len(words) > 1 and words[0] == "-" and words[1] in edits:
                old, new = edits[words[1]]
                if old not in line:
                    sys.exit(f"net {words[1]} lacks{old}")
                line = line.replace(old, new, 1)
                done.add(words[1])
            out.write(line)
    if done != set(edits):
        sys.exit("not every net was found")
    print(f"chain {short}: {skip} flop(s) skipped from {members[first][0]}, "
          f"{lengths[short] - skip} against {max(lengths)} flops")


if __name__ == "__main__":
    main()
