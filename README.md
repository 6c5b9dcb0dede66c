# Chert-CAC

Chert-CAC is the lateral chromatic-aberration correction and cross-channel
sharpening stage of a phone ISP. It takes linear RGB after demosaic, 10 bits a
channel and one pixel a cycle, in 512-pixel stripes, shifts red and blue by
offsets interpolated from a per-frame grid, and adds green detail where the
shifted edges agree with green. It is one flat hard macro on ASAP7 with nine
line-store SRAMs and one grid SRAM, placed twice in the ISP, with a target
clock of 889 ps (1.125 GHz) at SS.

![routed layout](runs/layout_final.png)

The final layout of release 1.0, which release 1.1 keeps, 334.7 by 86.9 um,
coloured by unit: window blue, gather orange, line-store staging green,
resampler red, detail purple, grid interpolator brown, input pink,
configuration cyan, output olive, other cells grey, macros dark grey. The
picture is drawn by `scripts/layout_picture.py` from the final DEF of the
release 1.0 run.

This is **release 1.1**, commit afa5a1d. It keeps the layout, RTL and
testbench of release 1.0 (commit 4888200) and hands over new timing models:
a late and an early Liberty model at SS and at FF, written from the block's
own derated timing at its ports, which a top can sign off with. One `make
signoff` from a clean checkout of afa5a1d, with an empty build folder and
ten threads, ran every stage to GDS, the ECO, the views, the whole sign-off
run, the project's checks with their bad inputs, the read-back of the views
with its bad inputs and the bench's extra runs in 2 h 1 min, and the whole
sign-off run ended **SIGNOFF PASS** (28 checks passed, none open, the
committed views compared by `rebuilt`). `signoff run --release` on the same
build then passed as well (`runs/release_1.1.rst`). The read-back held all
2,800 arcs of the models at SS and FF in both modes within 3 ps of the
block's own figures, compared the abstract with the GDS and read the
hand-off constraints in plain OpenSTA (`runs/views_readback.rst`). The
commits after afa5a1d add only the run records, documents and figures. The
figures below are those of the release 1.1 run, which equal release 1.0's.
Figures that rest on the fakeram Liberty views, which are typical only
(timing through the macros, macro power, the drop that includes it), are
estimates. Release 1.0 stays buildable from its own commit.

## RTL freeze

The RTL was frozen at commit 806968a. The outline that the 53% starting
utilization gave is a core of 330.912 by 83.160 um in a die of 334.692 by
86.940 um, 29,098 um² (Chert-CAC plan, RTL freeze), and the floorplan keeps
it. One RTL change followed, at commit f191252, from the rtl check of the
first sign-off run (`runs/rtl_names.rst`).

## Targets

Measured in the release run of commit afa5a1d (`runs/release_1.1.rst`),
unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, setup at SS | 889 ps | +6.7 ps worst slack (estimate through the macros) | whole sign-off run |
| hold at SS, TT and FF | >= 0 | +23.8, +14.7 and +3.3 ps | same run |
| registers on port paths | within 44.45 ps of the mean clock arrival | 39.7 ps at worst | same run |
| clock-pin slew at TT | <= 60 ps | 42.9 ps | same run |
| Liberty slew, capacitance | no pin over | none over | same run |
| die area (outline of the RTL freeze) | <= 29,100 um² | 29,098 um², 334.692 x 86.940 um | same run |
| cells | about 50,000 planned | 51,143 after synthesis, 56,205 placed | same run |
| throughput | >= 0.999 pixel a cycle | 1.0 | bench `test=workload` |
| pixel latency | <= 2584 cycles | 2580 | bench `test=workload` |
| starting utilization | 53% | 53.2% of the frozen core (tolerance 1 point) | `scripts/check_floorplan.py` |
| SLVT share | <= 32% of cells | 7.7% (4,343 of 56,205) | `scripts/slvt_share.py` on the final netlist |
| flops behind clock gates | >= 90% | 99.6% (9,861 of 9,900 flops) | `scripts/clock_gate_share.py`, same netlist |
| scan chains shifting | 8 of 8 | 8 of 8, 1,237 or 1,238 flops each | `scripts/scan_shift.py`, same netlist |
| no unknown control output after reset | 0 | 0 | `scripts/reset_xcheck.py` |
| coverage, lines and branches | >= 90% | 99.3%, 96.9% | whole sign-off run, and CI |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | whole sign-off run, and CI |
| static IR drop | <= 2% per rail | 1.57% (estimate) | whole sign-off run |
| full-load power | | 67.4 mW, 32.4 mW of it macros (estimate) | whole sign-off run, whole workload run with the macro adders |
| idle power | <= 15% of full load | 3.8% (1.81 of 47.44 mW) | `scripts/power_ratio.py`, standard cells, typical corner, steady window |
| half-rate power | <= 60% of full load | 53.3% (25.28 of 47.44 mW); 60.1% over the whole runs with fill and flush, not judged | same script (`runs/half_rate_power.rst`) |
| timing models against the block's derated timing | within 3 ps, or pessimistic by at most 10 ps | 2,800 arcs at SS and FF in both modes, -0.9 to +2.0 ps | `make readback` (`runs/views_readback.rst`) |
| clock insertion delay | | mean 486.9 ps at SS and 302.1 ps at FF over 10,052 sinks (flops, gates, macro pins), skew over all 344.6 and 210.3 ps, over flops 180.8 and 114.1 ps | `scripts/clock_tree.py` |

The sign-off power covers the whole workload run, with 2.0 mW added to each
line macro and 0.3 mW to the grid macro. The power-ratio script measures the
steady window of the first frame at the typical corner from Liberty power
alone, so its full-load figure differs. The activity behind the three power
figures is built by `make views` in `build/views/activity/`.

The verification figures and the surviving mutants are described in
`doc/verification.rst`.

## Open items and limits

Nothing stands in `signoff/pending`. These points remain:

* Timing and power through the ten fakeram macros rest on their
  typical-only Liberty views, and are estimates.
* The timing models are held to the block at one load, one driver and one
  clock transition, and their early input capacitance (four fifths of each
  port wire) is set for drivers of about a BUFx4 (`runs/views_readback.rst`).
* Half-rate power is 1.5 points above a linear split between idle and full
  load in the steady window, from enables that toggle every cycle at half
  rate (`runs/half_rate_power.rst`). A design change is proposed there and
  not made.
* Clock nets are routed with the LEF's spacing, and crosstalk is not
  analysed by any check of this flow (Chert-CAC plan, clocking).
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
| `make checks` | the project's own checks on the final layout: floorplan, reset, scan shift, clock-gate and SLVT shares, power ratios and the clock tree's insertion delay and skew |
| `make signoff` | every stage, the ECO and the views, the whole sign-off run with `--record`, the project's checks and each on its bad input, the read-back of the views, and the tall bench run with the bench checks on bad inputs |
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
| `flow/` | constraints by mode, ORFS settings, floorplan, power grid, scan, clock balancing and ECO scripts |
| `scripts/` | the project's own checks, and the testbench build for runs outside the sign-off |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the abstract and timing models that `make views` writes, which sign-off compares with each new build |
| `runs/` | the table of runs and a record of each run that decided something |
