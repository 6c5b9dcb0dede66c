#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import NetlistError, load

TARGET = 0.90
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKINV|INV|assign$)")
SPARE_PREFIX = "spare_"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def constant(netlist, net):
    driver = netlist.drivers.get(net)
    return net is None or (driver is not None and driver[0] != "port" and netlist.master(driver[0]).startswith("TIE"))


def clock_source(netlist, net):
    """Whether a clock net passes a clock gate, and the port or cell where its trace ends."""
    gated = False
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return gated, f"undriven net {net}"
        name, pin = driver
        if name == "port":
            return gated, pin
        master = netlist.master(name)
        if GATE.match(master) and pin == "GCLK":
            gated = gated or not constant(netlist, netlist.net(name, "ENA"))
            net = netlist.net(name, "CLK")
        elif PASS_THROUGH.match(master):
            net = netlist.net(name, "A")
        else:
            return gated, f"{master} {name}"
    return gated, f"a loop through {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or OpenROAD database")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/clock_gate_share"))
    arguments = parser.parse_args()

    try:
        netlist = load(arguments.design, arguments.work)
    except NetlistError as error:
        print(f"clock gate share: {error}")
        return 1

    # spare flops, whose clock is tied, count as ungated flops
    flops = []
    spares = []
    for name, (master, _) in netlist.cells.items():
        if FLOP.match(master):
            driver = netlist.drivers.get(netlist.net(name, "CLK"))
            tied = (name.startswith(SPARE_PREFIX) and driver is not None and driver[0] != "port"
                    and netlist.master(driver[0]).startswith("TIE"))
            (spares if tied else flops).append(name)
    gated = 0
    ungated = []
    foreign = {}
    for flop in flops:
        through_gate, source = clock_source(netlist, netlist.net(flop, "CLK"))
        if source != arguments.clock:
            foreign.setdefault(source, []).append(flop)
        elif through_gate:
            gated += 1
        else:
            ungated.append(flop)
    if not flops:
        print(f"clock gate share: {arguments.design} holds no flops")
        return 1

    share = gated / (len(flops) + len(spares))
    without_spares = gated / len(flops)
    gates = sum(1 for master, _ in netlist.cells.values() if GATE.match(master))
    print(f"clock gate share: {len(flops)} flops, {gates} clock gates, {gated} flops gated, "
          f"{len(ungated)} clocked straight from {arguments.clock}"
          + (f", for example {ungated[0]}" if ungated else ""))
    print(f"clock gate share: {len(spares)} spare flops with a tied clock count as ungated, "
          f"{share:.4f} with spares and {without_spares:.4f} without")
    for source, clocked in foreign.items():
        print(f"clock gate share: MISS {len(clocked)} flops are clocked from {source}, not from {arguments.clock}, "
              f"for example {clocked[0]}")
    print(f"FIGURE clock_gate_share {share:.4f}")
    print(f"FIGURE clock_gate_share_without_spares {without_spares:.4f}")
    print(f"FIGURE spare_flops {len(spares)}")
    if foreign or share < TARGET:
        print(f"clock gate share: MISS the target is at least {TARGET:.2f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
