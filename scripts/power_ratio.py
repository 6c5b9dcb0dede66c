#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import itertools
import json
import mmap
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
# measured windows, each a test of the bench and a window of its power_ratio_tb
WINDOWS = {
    "workload_steady": ("workload", "steady"),
    "half_rate_steady": ("half_rate", "steady"),
    "idle": ("idle", "idle"),
    "workload_whole": ("workload", "load"),
    "half_rate_whole": ("half_rate", "load"),
}
FULL_LOAD = "workload_steady"
LIMITS = {"idle": 0.15, "half_rate_steady": 0.60}
# the shares as measured before the steady windows, each against the whole workload run
COMPARED = {"half_rate": "half_rate_whole", "idle": "idle"}
OPENING = {
    "steady": "from the first frame's first output word to its last input word",
    "load": "from the first image word to the last expected output word",
    "idle": "from 32 cycles after reset to the first offered word",
}
ANNOTATED_SHARE = 0.90
SCOPE = "power_ratio_tb/bench/dut"
NUMBER = r"([-+0-9.eE]+)"
STAMP = re.compile(rb"^#(\d+)$", re.M)

VIEWS_TCL = """
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr wired }
}
puts "wired nets $wired"
if {$wired > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_ESTIMATE)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
} else {
  puts "the database has no routed wires, so no parasitics can be extracted"
  exit 1
}
"""

POWER_TCL = """
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]"
report_power -digits 6
puts "macros"
report_power -digits 6 -instances [get_cells -filter "ref_name =~ fakeram*"]
puts "clock gates"
report_power -digits 6 -instances [get_cells -filter "ref_name =~ ICG*"]
"""

PRIMITIVES = """
module altos_dff (output logic q, input logic v, clk, d, xcr);
  always_ff @(posedge clk) q <= d;
endmodule

module altos_latch (output logic q, input logic v, clk, d);
  always_latch if (clk) q = d;
endmodule
"""


class MeasureError(Exception):
    pass


def run_openroad(script, log, environment):
    with open(log + ".tcl", "w") as stream:
        stream.write(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", log + ".tcl"],
                            capture_output=True, text=True, cwd=ROOT,
                            env={**os.environ, "PLATFORM_DIR": PLATFORM, **environment})
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise MeasureError(f"openroad failed, see {log}\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    return result.stdout


def typical_libraries():
    result = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
                             "DESIGN_CONFIG=flow/config.mk", "print-TC_NLDM_LIB_FILES", "print-ADDITIONAL_LIBS"],
                            capture_output=True, text=True, cwd=ROOT)
    libraries = " ".join(line.split(":", 1)[1] for line in result.stdout.splitlines() if ":" in line).split()
    if result.returncode != 0 or not libraries or not all(os.path.exists(path) for path in libraries):
        raise MeasureError(f"cannot list the typical libraries from the flow settings\n{result.stderr[-1500:]}")
    return libraries


def write_views(odb, work, estimate, libraries):
    netlist = os.path.join(work, "netlist.v")
    spef = os.path.join(work, "netlist.spef")
    output = run_openroad(VIEWS_TCL, os.path.join(work, "views.log"),
                          {"POWER_ODB": odb, "POWER_NETLIST": netlist, "POWER_SPEF": spef,
                           "POWER_ESTIMATE": str(int(estimate)), "POWER_LIBS": " ".join(libraries)})
    routed = "wired nets 0" not in output
    return netlist, spef, routed


def build_bench(netlist, work):
    # the kit has cell verilog for the rvt flavour only, so every cell is simulated as its rvt twin
    text = open(netlist).read()
    text = re.sub(r"(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)

    # The kit's fakeram models OR each write into the old word, which corrupts the line data, so
    # the write is made a plain store for this simulation.
    for model in ("fakeram_256x64.v", "fakeram7_256x32.v"):
        source = open(os.path.join(PLATFORM, "verilog", model)).read()
        source, stores = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", source)
        if stores != 1:
            raise MeasureError(f"the write in {model} is not the one expected")
        text += re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)

    # Verilator evaluates the kit's flop and latch primitives in the active region, so a value
    # races through a chain of flops in one edge. The two primitives that the flops and clock
    # gates use are replaced by modules that schedule like always_ff and always_latch.
    sequential = open(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v"))[0]).read()
    sequential = re.sub(r"\bprimitive (altos_dff|altos_latch) \(.*?\bendprimitive\b", "", sequential, flags=re.S)
    instances = itertools.count()
    sequential = re.sub(r"^(\s*)(altos_dff|altos_latch) \(",
                        lambda found: f"{found.group(1)}{found.group(2)} state_{next(instances)} (",
                        sequential, flags=re.M)
    text += sequential + PRIMITIVES
    simulated = os.path.join(work, "simulated.v")
    with open(simulated, "w") as stream:
        stream.write(text)

    # The bench needs Verilator, which ignores $dumpoff and the scope of $dumpvars. Tracing stops
    # at the cell ports instead, and the dump is cut at the end of its window afterwards.
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    cells = sorted(set(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
                   - set(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v"))))
    sources = bench + [os.path.join(ROOT, "scripts/power_ratio_tb.sv"), simulated] + cells
    folder = os.path.join(work, "bench")
    stamp = os.path.join(folder, "sources.sha256")
    digest = hashlib.sha256(b"".join(open(path, "rb").read() for path in sources)).hexdigest()
    binary = os.path.join(folder, "bench")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest:
        return binary, 0.0

    # the dataflow optimizer alone takes a quarter of an hour on the flat netlist, so it is off
    started = time.time()
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "--trace-depth", "4",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-fno-dfg", "--x-assign", "0", "--x-initial", "0", "-j", "3",
               "--top-module", "power_ratio_tb", "--Mdir", folder, "-o", "bench", *sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(os.path.join(work, "bench_build.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        raise MeasureError(f"verilator failed, see {work}/bench_build.log\n{result.stderr[-1500:]}")
    with open(stamp, "w") as stream:
        stream.write(digest)
    return binary, time.time() - started


def simulate(binary, work, name, period_ns):
    test, window = WINDOWS[name]
    dump = os.path.join(work, name + ".vcd")

    # a kept copy may be a hard link to the last dump, so the dump is replaced, not rewritten
    if os.path.exists(dump):
        os.remove(dump)
    command = [binary, f"+test={test}", f"+period_ns={period_ns}", f"+window={window}", f"+vcd={dump}"]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(os.path.join(work, name + ".log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        stream.write(f"simulation seconds {time.time() - started:.0f}\n")


def read_run(work, name, period_ns):
    """The window of a simulated run, checked against the bench's own figures where it prints them."""
    path = os.path.join(work, name + ".log")
    if not os.path.exists(path):
        raise MeasureError(f"{name}: no simulation log {path}")
    text = open(path).read()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise MeasureError(f"{name}: the bench does not pass on the netlist, see {path}")
    figures = {key: float(value) for key, value in
               re.findall(r"^(?:FIGURE|POWER|simulation) (\w+) " + NUMBER + "$", text, re.M)}
    missing = {"window_start_ns", "window_end_ns", "window_cycles", "seconds"} - set(figures)
    if missing:
        raise MeasureError(f"{name}: the simulation printed no {', '.join(sorted(missing))}, see {path}")
    if figures["window_cycles"] < 1000:
        raise MeasureError(f"{name}: a window of {figures['window_cycles']:.0f} cycles is too short")

    # Only the workload marks the pixels that the bench measures. Its loaded window must match
    # the window that the dump took, up to the half cycle from edge to falling edge.
    if "load_start_ns" in figures and WINDOWS[name][1] == "load":
        offsets = [figures["window_start_ns"] - figures["load_start_ns"],
                   figures["window_end_ns"] - figures["load_end_ns"]]
        if not all(0 < offset <= period_ns for offset in offsets):
            raise MeasureError(f"{name}: the dump window {figures['window_start_ns']} to {figures['window_end_ns']} "
                               f"ns does not match the bench's {figures['load_start_ns']} to "
                               f"{figures['load_end_ns']} ns")
    return figures


def cut_dump(path, end_ps):
    """Drop every change after end_ps, where the window closed, and end the dump at that time."""
    with open(path, "r+b") as stream:
        with mmap.mmap(stream.fileno(), 0) as view:
            low, high = 0, len(view)
            while high - low > 1 << 20:
                middle = (low + high) // 2
                found = STAMP.search(view, middle)
                if found and int(found.group(1)) <= end_ps:
                    low = middle
                else:
                    high = middle
            cut = len(view)
            for found in STAMP.finditer(view, low):
                if int(found.group(1)) > end_ps:
                    cut = found.start()
                    break
        stream.truncate(cut)
        stream.seek(cut)
        stream.write(f"#{end_ps}\n".encode())


def instance_rows(text):
    return [float(row[3]) * 1e3 for row in re.findall(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)$", text, re.M)]


def measure_power(odb, spef, vcd, libraries, log):
    """Power in mW by group, with the clock group split into clock gates and clock buffers."""
    output = run_openroad(POWER_TCL, log, {"POWER_ODB": odb, "POWER_SPEF": spef, "POWER_VCD": vcd,
                                           "POWER_LIBS": " ".join(libraries), "POWER_SCOPE": SCOPE,
                                           "POWER_SDC": os.path.join(ROOT, "flow/constraints/func.sdc")})
    annotated = re.search(r"Annotated (\d+) pin activities", output)
    pins = re.search(r"^pins (\d+)$", output, re.M)
    groups = {name.lower(): float(row[3]) * 1e3 for name, *row in
              re.findall(r"^(Sequential|Combinational|Clock|Macro|Total)\s+" + r"\s+".join([NUMBER] * 4), output, re.M)}
    parts = re.split(r"^(?:macros|clock gates)$", output, flags=re.M)
    if not (annotated and pins and len(groups) == 5 and len(parts) == 3):
        raise MeasureError(f"cannot read the power report {log}")
    macros, gates = instance_rows(parts[1]), instance_rows(parts[2])
    if not macros or not gates:
        raise MeasureError(f"the power report {log} lists no macros or no clock gates")
    if int(annotated.group(1)) < ANNOTATED_SHARE * int(pins.group(1)):
        raise MeasureError(f"{vcd} annotates {annotated.group(1)} of {pins.group(1)} pins, see {log}")

    # OpenSTA counts the clock gates into its clock group
    power = {"total": groups["total"], "macros": sum(macros), "clock gates": sum(gates),
             "flops": groups["sequential"], "combinational": groups["combinational"]}
    power["clock buffers"] = groups["clock"] - power["clock gates"]
    power["cells"] = power["total"] - power["macros"]
    return power


def keep_activity(out, work, runs, powers, period_ns, lines):
    """Link or copy each measured dump into out, with its window beside it, and write the report."""
    os.makedirs(out, exist_ok=True)
    for name in powers:
        test, window = WINDOWS[name]
        run = runs[name]
        dump = os.path.join(work, name + ".vcd")
        kept = os.path.join(out, name + ".vcd")
        if os.path.exists(kept):
            os.remove(kept)
        try:
            os.link(dump, kept)
        except OSError:
            shutil.copyfile(dump, kept)
        with open(os.path.join(out, name + ".txt"), "w") as stream:
            stream.write(f"dump {name}.vcd\n"
                         f"test {test}\n"
                         f"window {window}, {OPENING[window]}\n"
                         f"scope {SCOPE}\n"
                         f"start {run['window_start_ns']:.3f} ns\n"
                         f"end {run['window_end_ns']:.3f} ns\n"
                         f"cycles {run['window_cycles']:.0f} of {period_ns} ns\n")
    with open(os.path.join(out, "power_report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def describe(name, power, run, dump):
    return (f"{name}: standard cells {power['cells']:.3f} mW (clock buffers {power['clock buffers']:.3f}, "
            f"clock gates {power['clock gates']:.3f}, flops {power['flops']:.3f}, combinational "
            f"{power['combinational']:.3f}), macros {power['macros']:.3f} mW, total {power['total']:.3f} mW, "
            f"window {run['window_start_ns']:.3f} to {run['window_end_ns']:.3f} ns ({run['window_cycles']:.0f} "
            f"cycles), simulated in {run['seconds']:.0f} s, dump {os.path.basename(dump)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/chert_cac/base/6_final.odb"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/power"))
    parser.add_argument("--out", help="folder that keeps each measured window's dump, its window and the report")
    parser.add_argument("--jobs", type=int, default=3, help="simulations and power runs at a time")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement when the database is not routed (development only)")
    parser.add_argument("--check-bad", action="store_true",
                        help="judge the idle share again from the last run's files with the full-load dump in place "
                             "of the idle run's, which must fail")
    arguments = parser.parse_args()
    odb = os.path.abspath(arguments.odb)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    period_ns = json.load(open(os.path.join(ROOT, "design.json")))["clocks"][0]["period_ns"]
    lines = []
    report = os.path.join(work, "power_ratio_bad.txt" if arguments.check_bad else "power_ratio.txt")
    limits = {"idle": LIMITS["idle"]} if arguments.check_bad else LIMITS
    names = [FULL_LOAD, *limits] + ([] if arguments.check_bad else [*COMPARED.values(), "workload_whole"])
    names = list(dict.fromkeys(names))

    try:
        if not os.path.exists(odb):
            raise MeasureError(f"{odb} does not exist")
        libraries = typical_libraries()
        spef = os.path.join(work, "netlist.spef")

        # views and simulations
        if not arguments.check_bad:
            netlist, spef, routed = write_views(odb, work, arguments.estimate, libraries)
            if not routed:
                lines.append("note: the database is not routed, so parasitics are estimated from placement")
            binary, build_seconds = build_bench(netlist, work)
            lines.append(f"bench built in {build_seconds:.0f} s" if build_seconds else "bench reused")
            with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
                list(pool.map(lambda name: simulate(binary, work, name, period_ns), names))
        runs = {name: read_run(work, name, period_ns) for name in names}
        if not os.path.exists(spef):
            raise MeasureError(f"{spef} does not exist")
        if not arguments.check_bad:
            for name, run in runs.items():
                cut_dump(os.path.join(work, name + ".vcd"), round(run["window_end_ns"] * 1000))

        # power of each window, or of the full load and its dump in place of the idle run's
        dumps = {name: os.path.join(work, name + ".vcd") for name in names}
        if arguments.check_bad:
            dumps["idle"] = dumps[FULL_LOAD]
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = {name: pool.submit(measure_power, odb, spef, dump, libraries,
                                         os.path.join(work, f"power_{name}{'_bad' if arguments.check_bad else ''}.log"))
                       for name, dump in dumps.items()}
            powers = {name: future.result() for name, future in futures.items()}
        if powers[FULL_LOAD]["cells"] <= 0:
            raise MeasureError("the full load shows no standard-cell power")
    except (MeasureError, OSError, ValueError, KeyError) as error:
        lines.append(f"power ratio: FAIL, not measured: {error}")
        print("\n".join(lines))
        with open(report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        # 2 sets a measurement that could not be made apart from a share over its limit
        return 2

    lines.append("corner: typical, TT Liberty of every cell flavour and the macros' own Liberty, "
                 "parasitics extracted from the layout, no glitch power")
    lines.append("window: full load and half rate are judged on the first frame's steady window, from its first "
                 "output word to its last input word, where the pipeline is full and the input runs at the test's "
                 "rate. The fill before it and the 2565 flush advances after it do not follow the input rate, so "
                 "they count only in the whole-run figures, which are printed for comparison.")
    for name in names:
        lines.append(describe(name, powers[name], runs[name], dumps[name]))

    full_mw = powers[FULL_LOAD]["cells"]
    failed = False
    for name, limit in limits.items():
        share = powers[name]["cells"] / full_mw
        failed = failed or share > limit
        label = name.removesuffix("_steady")
        if not arguments.check_bad:
            lines.append(f"FIGURE {label}_power_share {share:.4f}")
        lines.append(f"{label} standard-cell power is {share:.1%} of full load, limit {limit:.0%}: "
                     f"{'FAIL' if share > limit else 'pass'}")
    for label, name in ({} if arguments.check_bad else COMPARED).items():
        share = powers[name]["cells"] / powers["workload_whole"]["cells"]
        lines.append(f"FIGURE {label}_power_share_whole_run {share:.4f}")
        lines.append(f"{label} standard-cell power is {share:.1%} of the whole workload run ({name} against "
                     f"workload_whole, fill and flush included), for comparison only and not judged")
    print("\n".join(lines))
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if arguments.out and not arguments.check_bad:
        keep_activity(os.path.abspath(arguments.out), work, runs, powers, period_ns, lines)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
