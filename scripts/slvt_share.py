#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from netlist import NetlistError, load

TARGET = 0.32
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells by count among the standard cells. "
                                     "Macros, well taps, fillers and decaps are left out, tie cells and spare cells count.")
    parser.add_argument("design", help="Verilog netlist or OpenROAD database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/slvt_share"))
    arguments = parser.parse_args()

    try:
        netlist = load(arguments.design, arguments.work)
    except NetlistError as error:
        print(f"slvt share: {error}")
        return 1

    flavours = Counter()
    spares = Counter()
    physical = 0
    others = Counter()
    for name, (master, _) in netlist.cells.items():
        match = STANDARD_CELL.search(master)
        if master == "assign":
            continue
        elif not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        elif name.startswith(SPARE_PREFIX):
            spares[match.group(1)] += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt share: {arguments.design} holds no standard cells")
        return 1

    share = (flavours["SL"] + spares["SL"]) / (cells + sum(spares.values()))
    without_spares = flavours["SL"] / cells
    print(f"slvt share: {cells} standard cells, {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT; "
          f"{physical} taps and fillers and {sum(others.values())} other instances left out "
          f"({', '.join(sorted(others)) or 'none'})")
    print(f"slvt share: {sum(spares.values())} spare cells and tie drivers ({spares['L']} LVT, {spares['R']} RVT, "
          f"{spares['SL']} SLVT) count too, {share:.4f} with spares and {without_spares:.4f} without")
    print(f"FIGURE slvt_share {share:.4f}")
    print(f"FIGURE slvt_share_without_spares {without_spares:.4f}")
    if share > TARGET:
        print(f"slvt share: MISS the target is at most {TARGET:.2f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
