#!/usr/bin/env python3
# ============================================================================
# check_slvt.py  share of SLVT cells in a placed DEF
# ============================================================================

import argparse
import sys

from def_reader import read_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()

    design = read_def(args.def_path)
    # Fill, decap and tap cells carry no logic and are left out of the count
    cells = [component["master"] for component in design["components"].values()
             if component["master"].endswith(("_L", "_R", "_SL", "_SRAM"))
             and not component["master"].startswith(("FILLER", "DECAP", "TAPCELL"))]
    if not cells:
        print("FAIL  no standard cells found")
        return 1
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * args.limit:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
