# Chert-CAC

Chert-CAC is the lateral chromatic-aberration correction and cross-channel
sharpening stage of a phone ISP. It takes linear RGB after demosaic, 10 bits a
channel and one pixel a cycle, in 512-pixel stripes, shifts red and blue by
offsets interpolated from a per-frame grid, and adds green detail where the
shifted edges agree with green. It is one flat hard macro on ASAP7 with nine
line-store SRAMs and one grid SRAM, placed twice in the ISP, with a target
clock of 889 ps (1.125 GHz) at SS.

![routed layout](runs/layout_final.png)

The routed macro after the ECO, 334.7 by 86.9 um, coloured by unit: window blue, gather
orange, line-store staging green, resampler red, detail purple, grid
interpolator brown, input pink, configuration cyan, output olive, other cells
grey, macros dark grey. The picture is drawn by `scripts/layout_picture.py`
from the final DEF.

The block is **not signed off**. The RTL is frozen (see below). The design is
routed to GDS with no router violation, and after a scripted clock and timing
ECO the whole sign-off run passes setup and hold at every corner in both
modes, the clock checks, routing, DRC, LVS, gate-level simulation, power and
IR drop (`runs/timing_eco.rst`). It ends SIGNOFF OPEN: the open items are
listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 806968a. The outline that the 53% starting
utilization gives is a core of 330.912 by 83.160 um in a die of 334.692 by
86.940 um, 29,098 um² (Chert-CAC plan, RTL freeze). Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets

The layout figures come from the build of commit ff02bca (RTL of 806968a),
made stage by stage with `make route`, `make final`, `make eco`, `make views`
and `make checks`, and the whole sign-off run on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, setup at SS | 889 ps | +14.8 ps worst slack, TNS 0 | whole sign-off run on the ECO variant, `runs/timing_eco.rst` |
| hold at FF | >= 0 | +3.4 ps | same run |
| registers on port paths | within 44.45 ps of the mean clock arrival | 28.0 ps at worst | same run |
| clock-pin slew at TT | <= 60 ps | 51.7 ps | same run |
| cells | about 50,000 planned (`RANGE` = 3) | 50,987 after synthesis, 7,054 um² | `make synth` at 806968a |
| throughput | >= 0.999 pixel a cycle | 1.0 | bench `test=workload` |
| pixel latency | <= 2584 cycles | 2580 | bench `test=workload` |
| starting utilization | 53% | 53.0%, core 330.9 x 83.2 um | `flow/floorplan.py` at 806968a |
| SLVT share | <= 32% of cells | 7.1% (3,961 of 55,533) | `scripts/slvt_share.py` on the final netlist (`make checks`) |
| flops behind clock gates | >= 90% | 99.5% (9,861 of 9,908 flops) | `scripts/clock_gate_share.py`, same netlist |
| scan chains shifting | 8 of 8 | 8 of 8, 1,238 or 1,239 flops each | `scripts/scan_shift.py`, same netlist |
| no unknown control output after reset | 0 | 0 | `scripts/reset_xcheck.py` |
| coverage, lines and branches | >= 90% | 99.3%, 96.9% | `signoff run --only coverage`, in CI |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run --only mutants`, in CI |
| static IR drop | <= 2% per rail | 1.91% | same sign-off run |
| full-load power | | 70.0 mW, 32.4 mW of it macros | same sign-off run |
| idle power | <= 15% of full load | 4.8% (2.43 of 50.90 mW) | `scripts/power_ratio.py` on the final netlist with extracted parasitics, typical corner, full load from the steady window of the workload's first frame |
| half-rate power | <= 60% of full load | 53.9% (27.42 of 50.90 mW) in the steady window; 60.7% over the whole runs with fill and flush, not judged | same script (run record Half-rate power share) |

The verification figures and the surviving mutants are described in
`doc/verification.rst`.

The sign-off power figure covers the whole workload run, with 2.0 mW added
to each line macro and 0.3 mW to the grid macro, while the power-ratio
script measures the steady window of the first frame alone at the typical
corner, from Liberty power only. The two full-load figures therefore differ.

## Open items

`signoff/pending` lists every check of the whole sign-off run that fails,
with its figure and cause. In short:

* The rtl check does not prove the final netlist against the RTL: it cannot
  match 624 registers, and it finds one that differs, where the netlist
  names the bits of an unpacked register array as one vector. The equiv check
  and every gate-level simulation pass.
* Liberty's slew limit of 320 ps is exceeded on 20 pins at SS (up to 337 ps)
  and 6 at FF, on nets of window slot registers.
* The sign-off figures are those of the ECO variant (`make eco`), whose own
  final report and GDS the views and sign-off read. The base variant misses
  hold by 8.1 ps (`runs/first_signoff.rst`).

## Use

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3
with NumPy.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants`, the reset check, the flow through global placement with its checks, `signoff run --early` on the placed database, the clock-gate and SLVT shares, and the floorplan, share and reset checks on bad inputs |
| `make place` | synthesis, floorplan and global placement with scan stitched |
| `make cts`, `make route`, `make final` | the later stages, to the routed base design and its GDS |
| `make eco` | the clock and timing ECO on the routed database, with its own final report and GDS |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF at maximum and minimum RC and SDC of the ECO variant, and the activity (VCD of each measured window) behind the three power figures, in `build/views/` |
| `make readback` | the views read back as a top with two instances, at SS and FF, beside the block's own port timing |
| `make readback-bad` | the read-back given a slow model with one arc removed, which it must refuse |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | every stage, the whole sign-off run, the project's checks and each check on its bad input |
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
