#!/usr/bin/env python3
import argparse
import collections
import os
import sys

from netlist import NetlistError, load
from scan_shift import CHAINS, successors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
KINDS = ("flop D", "flop SI", "flop SE", "gate ENA", "gate SE", "macro input", "output port")


class ReportError(Exception):
    pass


def read_slacks(path):
    """Endpoint slacks of one sign-off timing session: {(side, pin): (slack_ns, startpoint)}."""
    if not os.path.exists(path):
        raise ReportError(f"{path} does not exist")
    slacks = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ReportError(f"cannot read the line '{line.strip()}' in {path}")
        side = "setup" if fields[1] == "max" else "hold"
        slacks[(side, fields[5])] = (float(fields[4]), fields[6])
    if not ended or not slacks:
        raise ReportError(f"{path} holds no complete list of endpoint slacks")
    return slacks


def kind(netlist, endpoint):
    if "/" not in endpoint:
        return "output port"
    name, pin = endpoint.rsplit("/", 1)
    master = netlist.master(name)
    if master.startswith("SDFH") and pin in ("D", "SI", "SE"):
        return f"flop {pin}"
    if master.startswith("ICG") and pin in ("ENA", "SE"):
        return f"gate {pin}"
    if master.startswith("fakeram"):
        return "macro input"
    return "other"


def chains(netlist):
    """The flops of each chain in shift order, from scan_in to scan_out."""
    result = []
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            found = successors(netlist, net)
            if len(found) != 1:
                raise ReportError(f"chain {chain} branches or breaks at net {net}")
            what, item, _ = found[0]
            if what == "port":
                break
            flops.append(item)
            net = netlist.net(item, "QN")
        result.append(flops)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build/signoff/chert_cac"),
                        help="sign-off run folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/asap7/chert_cac/eco/6_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/shift_paths"))
    arguments = parser.parse_args()

    try:
        netlist = load(arguments.netlist, arguments.work)
        sessions = {(mode, corner): read_slacks(os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv"))
                    for mode in MODES for corner in CORNERS}
        order = chains(netlist)
    except (NetlistError, ReportError) as error:
        print(f"shift paths: {error}")
        return 2

    # endpoints by kind
    print("endpoints timed, setup / hold")
    print(f"  {'kind':12} " + " ".join(f"{mode + ' ' + corner:>15}" for mode in MODES for corner in CORNERS))
    for name in KINDS + ("other",):
        row = []
        for mode in MODES:
            for corner in CORNERS:
                counts = collections.Counter(side for side, pin in sessions[(mode, corner)]
                                             if kind(netlist, pin) == name)
                row.append(f"{counts['setup']:>7,} / {counts['hold']:<5,}")
        print(f"  {name:12} " + " ".join(f"{cell:>15}" for cell in row))

    # every link of every chain, and one gated flop from the middle of each
    misses = []
    print("scan paths in shift, at the middle flop of each chain: SI setup / hold at SS, TT, FF (ps)")
    for chain, flops in enumerate(order):
        for corner in CORNERS:
            slacks = sessions[("shift", corner)]
            for flop in flops:
                for side in ("setup", "hold"):
                    if (side, f"{flop}/SI") not in slacks:
                        misses.append(f"chain {chain}: {flop}/SI has no {side} check at {corner} in shift")
        middle = flops[len(flops) // 2]
        cells = []
        for corner in CORNERS:
            slacks = sessions[("shift", corner)]
            setup = slacks.get(("setup", f"{middle}/SI"))
            hold = slacks.get(("hold", f"{middle}/SI"))
            cells.append("untimed" if setup is None or hold is None else
                         f"{setup[0] * 1e3:,.1f} / {hold[0] * 1e3:.1f}")
        start = sessions[("shift", "SS")].get(("setup", f"{middle}/SI"), (0, "none"))[1]
        print(f"  chain {chain} ({len(flops):,} flops) {middle}, from {start}: " + ", ".join(cells))
    for miss in misses[:20]:
        print(f"shift paths: MISS {miss}")
    if misses:
        print(f"shift paths: {len(misses)} scan links untimed")
        return 1
    print(f"shift paths: every link of the {len(order)} chains is timed for setup and hold at SS, TT and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
