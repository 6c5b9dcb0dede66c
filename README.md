# Chert-CAC

Chert-CAC is the lateral chromatic-aberration correction and cross-channel
sharpening stage of a phone ISP. It takes linear RGB after demosaic, 10 bits a
channel and one pixel a cycle, in 512-pixel stripes, shifts red and blue by
offsets interpolated from a per-frame grid, and adds green detail where the
shifted edges agree with green. It is one flat hard macro on ASAP7 with nine
line-store SRAMs and one grid SRAM, placed twice in the ISP, with a target
clock of 889 ps (1.125 GHz) at SS.

![routed layout](runs/layout_final.png)

The final layout of release 1.4, 334.7 by 86.9 um, coloured by unit: window
blue, gather orange, line-store staging green, resampler red, detail purple,
grid interpolator brown, input pink, configuration cyan, output olive, clock
buffers and clock gates black, other cells grey, macros dark grey, and the 25
spare cell clusters framed in magenta. The picture is drawn by
`scripts/layout_picture.py` from the final DEF of the release 1.4 run.

This is **release 1.4**, and it is signed off. Its release run, one clean
build of commit 7c9a1b8 and `make signoff` on that build at commit 6b4268b,
which holds the build's views, ended SIGNOFF PASS and every project check
passed, and `signoff run --release` on the same build ended SIGNOFF PASS too.
Its run record is `runs/release_1.4.rst`.

`scripts/check_clock_rule.py` is the check that holds the clock nets'
double-spacing rule, since sign-off's routing check holds rule nets to the
LEF spacing only. Figures that rest on the fakeram Liberty views, which are
typical only (timing through the macros, macro power, the drop that includes
it), are estimates. Releases 1.0 to 1.3 stay buildable from their own
commits.

## RTL freeze

The RTL was frozen at commit 806968a. The outline that the 53% starting
utilization gave is a core of 330.912 by 83.160 um in a die of 334.692 by
86.940 um, 29,098 um² (Chert-CAC plan, RTL freeze), and the floorplan keeps
it. One RTL change followed, at commit f191252, from the rtl check of the
first sign-off run (`runs/rtl_names.rst`), and one for release 1.2 at commit
6bdf514 (`runs/half_rate_rtl.rst`). Release 1.3 changed no RTL. Release 1.4
changes the input unit at commit 29b634e (`runs/release_1.4.rst`), which adds
11 flops and a clock gate.

## Targets

Measured in the release 1.4 run of commit 6b4268b (`runs/release_1.4.rst`),
unless the source says otherwise. Spare cells count as cells in the starting
utilization and the SLVT share (all are LVT), their flops count as ungated
flops, and they are on no scan chain. Where spares change a figure, it is
given with spares, which is the judged figure, and without.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, setup at SS | 889 ps | +6.5 ps worst slack (estimate through the macros) | whole sign-off run |
| hold at SS, TT and FF | >= 0 | +27.1, +17.3 and +8.8 ps | same run |
| shift mode, setup and hold at SS, TT and FF | >= 0, with `scan_en` timed | setup +481.0 ps, hold +27.1, +17.3 and +8.8 ps; 52,019 timed endpoints in all | same run |
| registers on port paths | within 44.45 ps of the mean clock arrival | 40.1 ps at worst | same run |
| clock-pin slew at TT | <= 60 ps | 29.2 ps | same run |
| Liberty slew, capacitance | no pin over | none over | same run |
| die area (outline of the RTL freeze) | <= 29,100 um² | 29,098 um², 334.692 x 86.940 um | same run |
| cells | about 50,000 planned | 51,307 after synthesis, 53,657 placed with 850 spare cells and tie drivers | same run |
| throughput | >= 0.999 pixel a cycle | 1.0 | bench `test=workload` |
| pixel latency | <= 2584 cycles | 2580; every pixel of the short-line frames exactly 2580 | bench `test=workload`, `test=short_lines` |
| starting utilization | 53% | 53.5% with spares (113.0 um²), 53.1% without (tolerance 1 point) | `scripts/check_floorplan.py` |
| SLVT share | <= 32% of cells | 8.5% with spares (4,542 of 53,657 cells), 8.6% without (4,542 of 52,807) | `scripts/slvt_share.py` on the final netlist |
| flops behind clock gates | >= 90% | 98.6% with the 100 spare flops, 99.6% without (9,842 of 9,882 flops) | `scripts/clock_gate_share.py`, same netlist |
| scan chains shifting | 8 of 8 | 8 of 8, 1,235 or 1,236 flops each (spare flops are on no chain) | `scripts/scan_shift.py`, same netlist |
| spare cells | as planned, in place, tied | 725 in 25 clusters, none missing, moved, resized or untied |  `scripts/spare_cells.py` |
| clock rule (double spacing on M3 to M7) | no place closer | none on M1 to M7 |  `scripts/check_clock_rule.py` |
| no unknown control output after reset | 0 | 0 | `scripts/reset_xcheck.py` |
| coverage, lines and branches | >= 90% | 99.0%, 96.7% | whole sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | whole sign-off run, and CI |
| static IR drop | <= 2% per rail | 1.16% (estimate) | whole sign-off run |
| full-load power | | 61.8 mW, 32.4 mW of it macros (estimate); clock 8.55 mW | whole sign-off run, whole workload run with the macro adders |
| idle power | <= 15% of full load | 4.3% (1.74 of 40.06 mW) | `scripts/power_ratio.py`, standard cells, typical corner, steady window |
| half-rate power | <= 60% of full load | 54.2% (21.73 of 40.06 mW); 60.9% over the whole runs with fill and flush, not judged | same script (`runs/half_rate_power.rst`) |
| timing models against the block's derated timing | within 3 ps, or pessimistic by at most 10 ps | 2,800 arcs at SS and FF in both modes, +0.0 to +2.7 ps, none optimistic; the abstract equal to the GDS |  `make readback` |
| clock insertion delay | mean at most 380 ps at SS | mean 335.6 ps at SS and 216.4 ps at FF over 10,285 sinks (flops, gates and clones, macro pins) |  `scripts/clock_tree.py` |
| flop skew at SS | <= 100 ps | 77.4 ps (FF 45.5 ps); no leaf split by the ECO, worst leaf transition 36.0 ps at SS |  `scripts/clock_tree.py` |
| clock buffer power, steady full load | <= 13.1 mW | 9.07 mW; clock gates 1.72 mW | `scripts/power_ratio.py`, typical corner |
| standard-cell power, steady full load | | 40.06 mW | same script |
| hold buffers on the final layout | <= 1,432 | 783 |  `scripts/clock_tree.py` |

The sign-off power covers the whole workload run, with 2.0 mW added to each
line macro and 0.3 mW to the grid macro. The power-ratio script measures the
steady window of the first frame at the typical corner from Liberty power
alone, so its full-load figure differs. The activity behind the three power
figures is built by `make views` in `build/views/activity/`.

The verification figures and the surviving mutants are described in
`doc/verification.rst`.

## Open items and limits

`signoff/pending` is empty. These points remain:

* The crosstalk bound is an analysis, not a sign-off item (`make crosstalk`,
  `runs/release_1.4.rst`). With every coupling capacitance doubled,
  functional setup at SS reads -118.3 ps at 192 endpoints, and with none,
  hold at FF reads -13.7 ps at 31 endpoints. Shift mode holds its setup
  bound. The misses stand, and no rule or layer was added for them.
* The committed views were written by the release build itself. A second
  build from an empty build folder repeated it byte for byte through global
  routing and into the third pass of detailed routing, and was then stopped,
  so the detailed route, the ECO and the views were built once
  (`runs/release_1.4.rst`, section Reproducibility).
* The clock rule holds on this layout. The detailed router's taper near a
  rule net's own pins, which left one place 0.029 um from another net's via
  on a development build of release 1.3, is not prevented by the flow, so a
  later layout can meet it again.
* The method of a metal-only change is written in the plan, but no trial
  change was made on this layout. Review items S1, S2 and S4 to S7 stay open
  until the first change runs.
* The shift constraints time `scan_en` against the 10 ns clock. A change of
  `scan_en` followed by a faster capture edge is timed only by the flow's own
  constraints, at 11 periods of 889 ps.
* Timing and power through the ten fakeram macros rest on their
  typical-only Liberty views, and are estimates.
* The timing models are held to the block at one load, one driver and one
  clock transition, and their early input capacitance is fitted to the
  BUFx4 driver of the hand-off constraints (plan, section Timing models).
* The sign-off DRC deck runs on 62 of the die's 306 windows. The routed
  database of the release run has no router violation.

## Use

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3
with NumPy.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants`, the reset check, the flow through global placement with its checks, `signoff run --early` on the placed database, the clock-gate and SLVT shares, the floorplan, share and reset checks on bad inputs, the tall bench run and the bench checks on bad inputs |
| `make place` | synthesis, floorplan and global placement with scan stitched |
| `make cts`, `make route`, `make final` | the later stages, to the routed base design and its GDS |
| `make eco` | the clock and timing ECO on the routed database, with its own final report and GDS |
| `make views` | GDS, LEF, late and early Liberty models at SS and FF, netlist, SPEF at maximum and minimum RC and the hand-off SDC of both modes, of the ECO variant, and the activity (VCD of each measured window) behind the three power figures, in `build/views/` |
| `make readback` | the views read back as a top with two instances, at SS and FF in both modes, every arc held to the block's own derated timing of its port; the LEF compared with the GDS; the hand-off SDC read in a plain OpenSTA session |
| `make readback-bad` | the read-back given a model with one arc 10 ps optimistic and a LEF with one pin moved, each of which it must refuse |
| `make checks` | the project's own checks on the final layout: floorplan, reset, scan shift, clock-gate and SLVT shares, power ratios, the clock tree's insertion delay, skew and leaf transitions, the spare cells, the clock nets' double-spacing rule, which sign-off's routing check does not hold, and the shift-mode endpoints with every scan link (`scripts/shift_paths.py`) |
| `make crosstalk` | the crosstalk bound from sign-off's extraction: setup at SS with coupling doubled and hold at FF without it, both modes, and the nets by coupling share |
| `make signoff` | every stage, the ECO and the views, the whole sign-off run with `--record`, the project's checks and each on its bad input (four at a time), the read-back of the views, the crosstalk bound, and the tall bench run with the bench checks on bad inputs |
| `make bench-tall` | the testbench's tall run (one frame of 2320 lines), which is not among the sign-off runs |
| `make bench-bad` | each check of the testbench's vectors, and the tall run, on a broken copy of the RTL or vectors |

`build/` holds all results. Each stage is rerun when the content of its
inputs changes. `THREADS` (default 8) sets the flow's thread count.

## Contents

| Path | Content |
|---|---|
| `doc/plan.rst` | the specification: function, memories, pipeline, clocking, floorplan |
| `doc/interface.rst` | ports, stream rules, packets and registers |
| `doc/integration.rst` | views, placement, supply, clock and scan for the chip top |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/verification.rst` | testbench runs, coverage and mutants |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking testbench and its vectors, generated by `tb/gen_vectors.py` |
| `tests/cases/` | hand-worked cases for the model |
| `flow/` | constraints by mode, ORFS settings, floorplan, power grid, spare cells, scan, the clock tree stage, clock balancing and ECO scripts |
| `scripts/` | the project's own checks, and the testbench build for runs outside the sign-off |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the abstract and timing models that `make views` writes, which sign-off compares with each new build |
| `runs/` | the table of runs and a record of each run that decided something |
