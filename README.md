# Chert-CAC

Chert-CAC is the lateral chromatic-aberration correction and cross-channel
sharpening stage of a phone ISP. It takes linear RGB after demosaic, 10 bits a
channel and one pixel a cycle, in 512-pixel stripes, shifts red and blue by
offsets interpolated from a per-frame grid, and adds green detail where the
shifted edges agree with green. It is one flat hard macro on ASAP7 with nine
line-store SRAMs and one grid SRAM, placed twice in the ISP, with a target
clock of 889 ps (1.125 GHz) at SS.

![routed layout](runs/layout_final.png)

The final layout of release 1.3, 334.7 by 86.9 um, coloured by unit: window
blue, gather orange, line-store staging green, resampler red, detail purple,
grid interpolator brown, input pink, configuration cyan, output olive, clock
buffers and clock gates black, other cells grey, macros dark grey, and the 24
spare cell clusters framed in magenta. The picture is drawn by
`scripts/layout_picture.py` from the final DEF of the release 1.3 run.

This is **release 1.3**. It adds 24 clusters of spare cells (696 cells, 96
of them scan flops), so that a later change of function can be made in metal
only (Chert-CAC plan, sections Spare cells and Metal-only changes). The shift
constraints leave `scan_en` free with the tester's budget, so every `SE` pin
of a flop, gate and clone and every scan path is timed at 10 ns at SS, TT and
FF (`runs/shift_timing.rst`). The tree's leaves hold at most 20 pins within
32 um, the ECO split no leaf, and the flop skew at SS is 77.4 ps against
104.6 ps in release 1.2. A project check now holds the clock nets to their
double-spacing rule, and a crosstalk bound is computed on the final layout.

**Release 1.3 is not signed off.** The flow has not yet repeated its layout
from a clean checkout, so sign-off's `rebuilt` check cannot pass against
views that a development build wrote (`runs/release_1.3.rst`, sections
Reproducibility and Second release run).

* The first release commit, 82479ad, ran one `make signoff THREADS=12
  ECO_THREADS=12` from a clean clone with an empty build folder. It ended
  SIGNOFF FAIL with `rebuilt` as the only failing sign-off check, because the
  tree stage's repair left the pins of 15 nets in another order. `make
  readback` also failed on four arcs (`scan_in[7]` hold, 3.1 ps optimistic).
* The second, ff14abf, runs every OpenROAD stage with address randomization
  off, puts every net's pins in name order after each repair, and fits the
  early models' input capacitance to the hand-off driver. Its development
  build passes the read-back (2,800 arcs, +0.0 to +4.8 ps) and sign-off's
  slack and clocks items (setup +23.0 ps, hold +4.3 ps). Its clean run
  repeated that build through global routing, but its detailed route
  differed, because 640 repair buffers sat in other database slots, and it
  was stopped in the ECO stage.
* d022238 mends that cause (the scan stage deleted buffers in address order).
  Two runs of the tree, global-route and detailed-route stages in two
  checkouts then wrote byte-equal databases up to the routed one. No development build or clean run of it exists yet,
  and the committed views are still those of ff14abf's development build.

`scripts/check_clock_rule.py` is the check that holds the clock nets'
double-spacing rule, since sign-off's routing check holds rule nets to the
LEF spacing only. On ff14abf's layout it finds one place on M3 that the
router left inside its taper near a gate's clock pin. Figures that rest on
the fakeram Liberty views, which are typical only (timing through the macros,
macro power, the drop that includes it), are estimates. Releases 1.0, 1.1 and
1.2 stay buildable from their own commits.

## RTL freeze

The RTL was frozen at commit 806968a. The outline that the 53% starting
utilization gave is a core of 330.912 by 83.160 um in a die of 334.692 by
86.940 um, 29,098 um² (Chert-CAC plan, RTL freeze), and the floorplan keeps
it. One RTL change followed, at commit f191252, from the rtl check of the
first sign-off run (`runs/rtl_names.rst`), and one for release 1.2 at commit
6bdf514 (`runs/half_rate_rtl.rst`). Release 1.3 changes no RTL.

## Targets

Measured in the first release run of release 1.3, commit 82479ad
(`runs/release_1.3.rst`), unless the source says otherwise. Where the
development build of ff14abf was measured, its figures lie close to these,
apart from the flop skew at SS (87.1 ps), the hold buffers (955), the
read-back (no arc optimistic) and the clock rule (one place), all listed in
the record's section Second release run. Spare cells count as cells in the
starting utilization and the SLVT share (all are LVT), their flops count as
ungated flops, and they are on no scan chain. Where spares change a figure,
it is given with spares, which is the judged figure, and without.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, setup at SS | 889 ps | +24.6 ps worst slack (estimate through the macros) | whole sign-off run |
| hold at SS, TT and FF | >= 0 | +21.5, +16.7 and +4.4 ps | same run |
| shift mode, setup and hold at SS, TT and FF | >= 0, with `scan_en` timed | setup +472.9 ps, hold +21.5, +16.7 and +4.4 ps; 52,006 timed endpoints in all | same run |
| registers on port paths | within 44.45 ps of the mean clock arrival | 17.2 ps at worst | same run |
| clock-pin slew at TT | <= 60 ps | 30.5 ps | same run |
| Liberty slew, capacitance | no pin over | none over | same run |
| die area (outline of the RTL freeze) | <= 29,100 um² | 29,098 um², 334.692 x 86.940 um | same run |
| cells | about 50,000 planned | 51,267 after synthesis, 53,855 placed with 816 spare cells and tie drivers | same run |
| throughput | >= 0.999 pixel a cycle | 1.0 | bench `test=workload` |
| pixel latency | <= 2584 cycles | 2580 | bench `test=workload` |
| starting utilization | 53% | 53.6% with spares (108.5 um²), 53.2% without (tolerance 1 point) | `scripts/check_floorplan.py` |
| SLVT share | <= 32% of cells | 10.0% with spares (5,393 of 53,855 cells), 10.2% without (5,393 of 53,039) | `scripts/slvt_share.py` on the final netlist |
| flops behind clock gates | >= 90% | 98.6% with the 96 spare flops, 99.6% without (9,832 of 9,871 flops) | `scripts/clock_gate_share.py`, same netlist |
| scan chains shifting | 8 of 8 | 8 of 8, 1,233 or 1,234 flops each, with or without spares (spare flops are on no chain) | `scripts/scan_shift.py`, same netlist |
| spare cells | as planned, in place, tied | 696 in 24 clusters, none missing, moved, resized or untied | `scripts/spare_cells.py` |
| clock rule (double spacing on M3 to M7) | no place closer | none on M1 to M7; MISS on ff14abf's development build, one place on M3 at 0.029 um | `scripts/check_clock_rule.py` |
| no unknown control output after reset | 0 | 0 | `scripts/reset_xcheck.py` |
| coverage, lines and branches | >= 90% | 99.0%, 96.5% | whole sign-off run |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | whole sign-off run, and CI |
| static IR drop | <= 2% per rail | 1.37% (estimate) | whole sign-off run |
| full-load power | | 62.1 mW, 32.4 mW of it macros (estimate); clock 8.70 mW (release 1.2: 61.5 and 8.15 mW) | whole sign-off run, whole workload run with the macro adders |
| idle power | <= 15% of full load | 4.3% (1.74 of 40.38 mW) | `scripts/power_ratio.py`, standard cells, typical corner, steady window |
| half-rate power | <= 60% of full load | 54.3% (21.93 of 40.38 mW); 60.9% over the whole runs with fill and flush, not judged | same script (`runs/half_rate_power.rst`) |
| timing models against the block's derated timing | within 3 ps, or pessimistic by at most 10 ps | 2,800 arcs at SS and FF in both modes, -3.1 to +5.8 ps; MISS at 4 arcs, the `scan_in[7]` hold of a falling input at SS, 3.1 ps optimistic; with the fitted early capacitance of ff14abf, +0.0 to +4.8 ps on its development build | `make readback` |
| clock insertion delay | mean at most 380 ps at SS | mean 342.2 ps at SS and 223.4 ps at FF over 10,288 sinks (flops, gates and clones, macro pins) | `scripts/clock_tree.py` |
| flop skew at SS | <= 100 ps | 77.4 ps (FF 54.6 ps); no leaf split by the ECO, worst leaf transition 38.9 ps at SS | `scripts/clock_tree.py` |
| clock buffer power, steady full load | <= 13.1 mW | 9.17 mW (release 1.2: 8.81 mW); clock gates 1.80 mW (1.49) | `scripts/power_ratio.py`, typical corner |
| standard-cell power, steady full load | | 40.38 mW (release 1.2: 39.72 mW) | same script |
| hold buffers on the final layout | <= 1,432 | 935 (release 1.2: 1,016) | `scripts/clock_tree.py` |

The sign-off power covers the whole workload run, with 2.0 mW added to each
line macro and 0.3 mW to the grid macro. The power-ratio script measures the
steady window of the first frame at the typical corner from Liberty power
alone, so its full-load figure differs. The activity behind the three power
figures is built by `make views` in `build/views/activity/`.

The verification figures and the surviving mutants are described in
`doc/verification.rst`.

## Open items and limits

`signoff/pending` lists the four timing models that `rebuilt` cannot yet
match, and the clock rule's place on ff14abf's layout. These points remain:

* The clock rule: the detailed router holds a rule net's wires and vias near
  its own pins to the LEF spacing only (tapering), and a patch there left one
  place 0.029 um from another net's via against the rule's 0.036 um. A
  scripted reroute of the offending net under the rule cleared it on a copy
  of the final database, but is not yet in the flow.
* The crosstalk bound misses at both bounds (`make crosstalk`,
  `runs/release_1.3.rst`). It is an analysis, not a sign-off item. With every
  coupling capacitance doubled, functional setup at SS reads -120.5 ps at 108
  endpoints, led by the enables of the window lanes' gate clones from
  `input_unit.busy`, and with none, hold at FF reads -19.8 ps at 33
  endpoints, at line buffer macro inputs. Shift mode holds its setup bound.
  The misses stand, and no rule or layer was added for them.
* No clean run has yet shown the ECO and the views repeating
  (`runs/release_1.3.rst`, section Second release run).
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
