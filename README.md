# Chert-CAC

Chert-CAC is the lateral chromatic-aberration correction and cross-channel
sharpening stage of a phone ISP. It takes linear RGB after demosaic, 10 bits a
channel and one pixel a cycle, in 512-pixel stripes, shifts red and blue by
offsets interpolated from a per-frame grid, and adds green detail where the
shifted edges agree with green. It is one flat hard macro on ASAP7 with nine
line-store SRAMs and one grid SRAM, placed twice in the ISP, with a target
clock of 889 ps (1.125 GHz) at SS.

![placed layout](runs/layout_place.png)

Registers by unit after global placement (c0a6523): window blue, gather
orange, line-store staging green, resampler red, detail purple, grid
interpolator brown, input pink, configuration cyan, output olive, other cells
grey, macros dark grey. The picture is drawn by `scripts/layout_picture.py`.

The block is **not signed off**. The RTL is complete at full size and passes
every testbench run. The flow meets setup at 889 ps after global placement.
After the clock tree and global routing the horizontal interpolation misses
by 45 ps, and detailed routing has not converged yet (`runs/second_route.rst`).
No whole `signoff run` has been made.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, setup at SS | 889 ps | +7.4 ps worst slack after global placement, TNS 0 | `make place` at c0a6523, placement parasitics, not sign-off |
| cells | about 50,000 planned (`RANGE` = 3) | 51,618 after synthesis, 7,139 um2 | `make place` at c0a6523 |
| throughput | >= 0.999 pixel a cycle | 1.0 | bench `test=workload` at c0a6523 |
| pixel latency | <= 2584 cycles | 2580 | bench `test=workload` at c0a6523 |
| starting utilization | 53% | 53.0%, core 331.7 x 83.4 um, die 335.4 x 87.2 um | `scripts/check_floorplan.py` at c0a6523 |
| SLVT share | <= 32% of cells | 8.4% after global placement | `scripts/slvt_share.py` at c0a6523 |
| flops behind clock gates | >= 90% | 99.5% (9,821 of 9,868 flops) | `scripts/clock_gate_share.py` at c0a6523 |
| no unknown control output after reset | 0 | 0 | `scripts/reset_xcheck.py` at c0a6523 |
| coverage, lines and branches | >= 90% | 99.3%, 96.9% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run --only mutants` |
| hold at FF | >= 0 | +10.0 ps after global routing, flow estimate | `runs/second_route.rst` |
| static IR drop | <= 2% per rail | not measured | |
| idle power | <= 15% of full load | not measured | |
| half-rate power | <= 60% of full load | not measured | |

The verification figures and the surviving mutants are described in
`doc/verification.rst`.

## Open items

* No routed database is complete, so there is no GDS and no whole sign-off
  run. Detailed routing was stopped after three passes with 3,739
  violations.
* Setup after global routing is -45.3 ps, TNS -365 ps, all in the
  horizontal interpolation, where one fraction register drives twelve
  blends. A copy of the register for each tap row is the planned change.
* The clock tree spreads the register clocks over about 350 ps, and clock
  gates sit early on the tree while their enables come from leaves
  (`runs/first_clock_tree.rst`). The tree has to be rebuilt before the port
  registers can meet sign-off's window.
* IR drop, power at idle, half rate and full load, and timing with
  extracted parasitics at both corners have not been run.
* The window and gather cluster has no placement region, because a fence
  cost 143 ps and failed detailed placement (`runs/window_cluster_fence.rst`).
* The scan shift simulation (`scripts/scan_shift.py`) passes on the placed
  and clock-tree databases, but is not yet part of a make target.

## Use

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 with
NumPy.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants`, the reset check, the flow through global placement with its checks, `signoff run --early` on the placed database, the clock-gate and SLVT shares, and the floorplan checker on a bad input |
| `make place` | synthesis, floorplan and global placement with scan stitched |
| `make cts`, `make route`, `make final` | the later stages |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | every stage, then the whole sign-off run |

`build/` holds all results. Each stage is rerun when the content of its
inputs changes.

## Contents

| Path | Content |
|---|---|
| `doc/plan.rst` | the specification: function, memories, pipeline, clocking, floorplan |
| `doc/interface.rst` | ports, stream rules, packets and registers |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/verification.rst` | testbench runs, coverage and mutants |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking testbench and its vectors, generated by `tb/gen_vectors.py` |
| `tests/cases/` | hand-worked cases for the model |
| `flow/` | constraints by mode, ORFS settings, floorplan, power grid and scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
