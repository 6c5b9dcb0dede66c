#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SIGNALS = ["pi_ready", "po_valid", "po_sof", "po_eol", "po_eof"] + [f"scan_out[{bit}]" for bit in range(7, -1, -1)]
CHECK_CYCLES = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="folder with design.json and the RTL that it lists")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/reset_xcheck"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        design = json.load(open(os.path.join(arguments.root, "design.json")))
        sources = [os.path.join(arguments.root, path) for path in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"reset xcheck: cannot read the design list: {error}")
        return 1
    verilog = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
    cells = glob.glob(os.path.join(verilog, "stdcell/*SEQ*RVT*"))
    models = [os.path.join(verilog, model) for model in ("fakeram_256x64.v", "fakeram7_256x32.v")]
    missing = [path for path in sources + models if not os.path.exists(path)]
    if missing or not cells:
        print(f"reset xcheck: missing {', '.join(missing) or 'the sequential cell models'}")
        return 1

    # icarus cannot parse the edge path in the macro models' specify blocks, so the blocks are
    # dropped as the models are read. They hold zero delays and timing checks only.
    macros = "".join(re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(model).read(), flags=re.S) for model in models)

    image = os.path.join(arguments.work, "reset_xcheck.vvp")
    bench = os.path.join(ROOT, "scripts/reset_xcheck_tb.sv")
    build = subprocess.run(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", image,
                            bench, *sources, *cells, "/dev/stdin"],
                           input=macros, capture_output=True, text=True)
    if build.returncode != 0:
        print(f"reset xcheck: iverilog failed\n{build.stdout}{build.stderr}")
        return 1
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "reset_xcheck.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    samples = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("sample ")]
    if run.returncode != 0 or len(samples) != CHECK_CYCLES or any(len("".join(s[1:])) != len(SIGNALS) for s in samples):
        print(f"reset xcheck: the simulation did not give {CHECK_CYCLES} samples of {len(SIGNALS)} outputs\n"
              f"{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return 1

    unknown = {}
    for words in samples:
        for signal, value in zip(SIGNALS, "".join(words[1:])):
            if value in "xXzZ":
                unknown.setdefault(signal, []).append(int(words[0]))
    for signal, cycles in unknown.items():
        print(f"reset xcheck: MISS {signal} is unknown in {len(cycles)} of {CHECK_CYCLES} cycles after reset, "
              f"cycles {cycles[0]} to {cycles[-1]}")
    print(f"reset xcheck: {len(SIGNALS)} control outputs sampled for {CHECK_CYCLES} cycles after an 8-cycle reset")
    print(f"FIGURE reset_unknown_outputs {len(unknown)}")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
