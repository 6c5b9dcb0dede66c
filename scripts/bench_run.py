#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Behavioural models of the kit's clock gate and of the two macros. The macros have the pins
# and read timing of the kit's fakeram: a read returns the old word on the edge that accesses
# it, and the data is unknown after an edge without an access. Each write stores its word as
# it is.
MODELS = """
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
module fakeram_256x64 (output reg [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
  reg [63:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
endmodule

module fakeram7_256x32 (output reg [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
  reg [31:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
endmodule
"""


def build(root, design, work):
    models = os.path.join(work, "models.v")
    with open(models, "w") as stream:
        stream.write(MODELS)
    sources = [models] + [os.path.join(root, path) for path in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique", "-j", "3",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               *sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=root)
    with open(os.path.join(work, "build.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = os.path.join(work, "obj", "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        print(f"bench run: verilator failed, see {work}/build.log")
        return None
    return binary


def main():
    parser = argparse.ArgumentParser(description="Build the testbench on the RTL and run some of its tests.")
    parser.add_argument("tests", nargs="+", help="plusargs of a run, such as 'test=tall'")
    parser.add_argument("--root", default=ROOT, help="folder with design.json, the RTL and tb/vectors")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/bench_run"))
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    design = json.load(open(os.path.join(root, "design.json")))
    period_ns = design["clocks"][0]["period_ns"]
    binary = build(root, design, work)
    if binary is None:
        return 1

    failed = 0
    for test in arguments.tests:
        plusargs = ["+" + item.lstrip("+") for item in test.split()]
        name = test.replace(" ", ",").replace("+", "")
        run = subprocess.run([binary, "+verilator+seed+1", *plusargs, f"+period_ns={period_ns}"],
                             capture_output=True, text=True, cwd=root)
        log = os.path.join(work, f"run.{name}.log")
        with open(log, "w") as stream:
            stream.write(run.stdout + run.stderr)
        lines = run.stdout.strip().splitlines()
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in run.stdout and run.returncode == 0
        summary = [line for line in lines if line.startswith("test ")][-1:]
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {' '.join(summary)}  (log {os.path.relpath(log, ROOT)})")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
