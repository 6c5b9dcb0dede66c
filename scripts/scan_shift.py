#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

from netlist import FLOW_HOME, NetlistError, load

CHAINS = 8
MARGIN_CYCLES = 64
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKINV|INV|assign$)")
INVERTER = re.compile(r"^(CKINV|INV)")
SPARE_PREFIX = "spare_"
SPARE_INPUTS = ("CLK", "D", "SI", "SE")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def successors(netlist, net, inversions=0):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        if name == "port":
            if pin.startswith("scan_out["):
                found.append((name, pin, inversions))
            continue
        master = netlist.master(name)
        if pin == "SI" and FLOP.match(master):
            found.append(("flop", name, inversions))
        elif pin == "A" and PASS_THROUGH.match(master):
            found.extend(successors(netlist, netlist.net(name, "Y"), inversions + bool(INVERTER.match(master))))
    return found


def trace(netlist):
    misses = []
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = successors(netlist, net)
            if len(found) != 1:
                misses.append(f"chain {chain} branches or breaks after {length} flops, at net {net} "
                              f"({len(found)} successors)")
                break
            kind, item, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    misses.append(f"chain {chain} ends on {item}")
                break
            if item in on_chain:
                misses.append(f"chain {chain} meets {item} a second time")
                break
            if not SCAN_FLOP.match(netlist.master(item)):
                misses.append(f"chain {chain} runs through {netlist.master(item)} {item}, not an SDFH cell")
            on_chain.add(item)
            length += 1
            inversions += 1
            net = netlist.net(item, "QN")
        chains.append((length, inversions % 2))
    flops = {name for name, (master, _) in netlist.cells.items() if FLOP.match(master)}
    spares = {name for name in flops - on_chain if is_spare(netlist, name)}
    flops -= spares
    if flops - on_chain:
        misses.append(f"{len(flops - on_chain)} of {len(flops)} flops are on no chain, "
                      f"for example {sorted(flops - on_chain)[0]}")
    return chains, misses, len(flops), len(spares)


def is_spare(netlist, name):
    """A spare flop: named as one, with every input on a tie cell."""
    if not name.startswith(SPARE_PREFIX):
        return False
    for pin in SPARE_INPUTS:
        driver = netlist.drivers.get(netlist.net(name, pin))
        if driver is None or driver[0] == "port" or not netlist.master(driver[0]).startswith("TIE"):
            return False
    return True


def simulate(netlist_path, chains, work):
    # the kit has cell verilog for the rvt flavour only, so every cell is simulated as its rvt twin
    text = open(netlist_path).read()
    text = re.sub(r"(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    verilog = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
    # icarus cannot parse the edge path in the macro models' specify blocks, so the blocks are
    # dropped as the models are read. They hold zero delays and timing checks only.
    for model in ("fakeram_256x64.v", "fakeram7_256x32.v"):
        text += re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(os.path.join(verilog, model)).read(), flags=re.S)

    image = os.path.join(work, "scan_shift.vvp")
    cells = sorted(glob.glob(os.path.join(verilog, "stdcell/asap7sc7p5t_*_RVT_*.v")))
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
                            os.path.join(ROOT, "scripts/scan_shift_tb.sv"), "/dev/stdin", *cells],
                           input=text, capture_output=True, text=True)
    if build.returncode != 0:
        return None, f"iverilog failed\n{build.stdout[-3000:]}{build.stderr[-3000:]}"
    cycles = max(length for length, _ in chains) + MARGIN_CYCLES
    run = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}"], capture_output=True, text=True)
    with open(os.path.join(work, "scan_shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    samples = [line.split()[2:] for line in run.stdout.splitlines() if line.startswith("shift ")]
    if run.returncode != 0 or len(samples) != cycles:
        return None, f"the simulation gave {len(samples)} of {cycles} cycles\n{run.stderr[-2000:]}"

    # bits print with bit 7 first. A bit driven in cycle c leaves in cycle c + length - 1, and
    # the output stays unknown until the first bit arrives.
    results = []
    for chain, (length, inverted) in enumerate(chains):
        errors = 0
        for cycle, (inputs, outputs) in enumerate(samples):
            value = outputs[7 - chain]
            if cycle < length - 1:
                errors += value not in "xX"
            else:
                expected = int(samples[cycle - length + 1][0][7 - chain]) ^ inverted
                errors += value != str(expected)
        results.append(errors)
    return results, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or OpenROAD database with the scan chains stitched")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        netlist = load(arguments.design, arguments.work)
    except NetlistError as error:
        print(f"scan shift: {error}")
        return 1

    chains, misses, flops, spares = trace(netlist)
    print(f"scan shift: {flops} flops without spares, {flops + spares} with the {spares} tied spare flops, "
          f"which stay off the chains")
    print(f"FIGURE scan_chain_lengths {','.join(str(length) for length, _ in chains)}")
    print(f"FIGURE scan_flops {flops}")
    print(f"FIGURE spare_flops {spares}")
    for miss in misses:
        print(f"scan shift: MISS {miss}")
    if misses:
        return 1

    results, error = simulate(netlist.path, chains, arguments.work)
    if error:
        print(f"scan shift: {error}")
        return 1
    for chain, errors in enumerate(results):
        length, inverted = chains[chain]
        state = "shifts" if errors == 0 else f"MISS {errors} wrong cycles"
        print(f"scan shift: chain {chain} of {length} flops, {'inverting' if inverted else 'not inverting'}, {state}")
    print(f"FIGURE scan_chains_shifting {results.count(0)}")
    return 0 if results.count(0) == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
