#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
CORNERS = {"ss": ("SLOW_LIB_FILES", "SS.spef"), "ff": ("FAST_LIB_FILES", "FF.spef")}
MODES = ("func", "shift")
KINDS = ("flop", "gate", "macro")
TIME_LIMIT = 1800
NUMBER = r"[-+0-9.eE]+"
SINK = re.compile(rf"^SINK (flop|gate|macro) ({NUMBER}|none) (\S+)$")
CELL = re.compile(r"^CELL (\S+) (\S+)$")

# Roles of the tree's cells, by the names that the tree stage, the completion steps and the tree
# builder give them. The first pattern that matches a name sets its role.
ROLES = (
    ("trunk buffers", r"^clock_(port|trunk|centre|half_\d+|quarter_\d+)$"),
    ("tap buffers", r"^clock_tap_"),
    ("gate-level buffers", r"^clock_gate_buffer_"),
    ("leaf buffers", r"^(clock_leaf_|clkbuf_leaf_)"),
    ("split buffers", r"^clock_split_"),
    ("delay buffers", r"^(clock_balance_|delaybuf_)"),
    ("dummy loads", r"^clkload"),
    ("repair buffers", r"^(wire|max_length|rebuffer|split)\d+$"),
    ("builder buffers above the leaves", r"^clkbuf_"),
)

TREE_TCL = """
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TREE_LIBS) { read_liberty $lib }
read_db $::env(TREE_ODB)
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# the path iterators below read arrivals without updating them, so a report updates timing first
report_worst_slack -max -digits 1

# latest arrival of a rise at the pin, in ps, from the rise edge of the clock at its source
proc latest_rise {pin} {
  set latest none
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\\S+) \\^ \\(clock prop\\)} [$path tag] -> clock] || $clock ne $::env(TREE_CLOCK)} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "none" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

# sinks by kind
proc clocks_pin {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {"Reg Clk to Q" setup hold}} { $edges finish; return 1 }
    }
    $edges finish
  }
  return 0
}
set blocks {}
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  lappend blocks [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[clocks_pin $pin]} { lappend sinks macro $pin }
  }
}
# spare flops, whose clock pin a tie cell holds, are no sinks
proc tied_clock {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {![string match spare_* $name] || $inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set spares {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {$name in $blocks} continue
  if {[tied_clock $name]} {
    lappend spares $name
  } else {
    lappend sinks flop $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  lappend sinks gate $pin
}
puts "MACROS [llength $blocks]"
puts "SINKS [expr {[llength $sinks] / 2}]"
puts "SPARES [llength $spares]"
foreach name $spares { puts "SPARE $name" }

# cells of the tree, walked from the clock port down to the registers and macros
set block [ord::get_db_block]
set nets [list [[$block findBTerm $::env(TREE_CLOCK)] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    puts "CELL [$master getName] [$inst getName]"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

# hold buffers, by the resizer's name for them
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts "HOLD $hold"

# worst transition at the clock pins of each leaf, ECO splits included
foreach name [dict keys $seen] {
  if {![string match clock_leaf_* $name] && ![string match clock_split_* $name]} continue
  set worst 0.0
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName /]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  puts "LEAF $name $worst"
}

puts "PORT [latest_rise [sta::get_port_pin [get_ports $::env(TREE_CLOCK)]]]"
foreach {kind pin} $sinks {
  puts "SINK $kind [latest_rise $pin] [get_full_name $pin]"
}
puts "END"
"""


class MeasureError(Exception):
    pass


def libraries(variable):
    result = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
                             "DESIGN_CONFIG=flow/config.mk", f"print-{variable}"],
                            capture_output=True, text=True, cwd=ROOT)
    found = " ".join(line.split(":", 1)[1] for line in result.stdout.splitlines() if ":" in line).split()
    if result.returncode != 0 or not found or not all(os.path.exists(path) for path in found):
        raise MeasureError(f"cannot list {variable} from the flow settings\n{result.stderr[-1500:]}")
    return found


def run_openroad(script, log, environment):
    with open(log + ".tcl", "w") as stream:
        stream.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", log + ".tcl"],
                                capture_output=True, text=True, cwd=ROOT, timeout=TIME_LIMIT,
                                env={**os.environ, "PLATFORM_DIR": PLATFORM, **environment})
    except subprocess.TimeoutExpired:
        raise MeasureError(f"openroad took more than {TIME_LIMIT} s, see {log}.tcl")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise MeasureError(f"openroad failed, see {log}\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    return result.stdout


def measure(odb, spef, sdc, mode, library_files, clock, log):
    output = run_openroad(TREE_TCL, log, {"TREE_ODB": odb, "TREE_SPEF": spef, "TREE_SDC": sdc,
                                          "TREE_LIBS": " ".join(library_files), "TREE_CLOCK": clock})
    lines = output.splitlines()
    declared = [int(line.split()[1]) for line in lines if re.match(r"^SINKS \d+$", line)]
    macros = [int(line.split()[1]) for line in lines if re.match(r"^MACROS \d+$", line)]
    port = [line.split()[1] for line in lines if re.match(rf"^PORT ({NUMBER}|none)$", line)]
    spare_count = [int(line.split()[1]) for line in lines if re.match(r"^SPARES \d+$", line)]
    spares = [line.split()[1] for line in lines if re.match(r"^SPARE \S+$", line)]
    if len(declared) != 1 or len(macros) != 1 or len(port) != 1 or len(spare_count) != 1 or "END" not in lines:
        raise MeasureError(f"the sink listing in {log} is incomplete")
    if len(spares) != spare_count[0]:
        raise MeasureError(f"{log} declares {spare_count[0]} spare flops and lists {len(spares)}")
    if port[0] == "none":
        raise MeasureError(f"no rise of {clock} arrives at its own port, see {log}")
    sinks = []
    for line in lines:
        if line.startswith("SINK "):
            found = SINK.match(line)
            if not found:
                raise MeasureError(f"cannot read the line '{line}' in {log}")
            kind, arrival, name = found.groups()
            sinks.append((kind, None if arrival == "none" else float(arrival) - float(port[0]), name))
    if len(sinks) != declared[0]:
        raise MeasureError(f"{log} declares {declared[0]} sinks and lists {len(sinks)}")
    warnings = sum(1 for line in lines if line.startswith("[WARNING"))
    cells = [CELL.match(line).groups() for line in lines if line.startswith("CELL ")]
    hold = [int(line.split()[1]) for line in lines if re.match(r"^HOLD \d+$", line)]
    if len(hold) != 1:
        raise MeasureError(f"the hold buffer count in {log} is missing")
    leaves = []
    for line in lines:
        if line.startswith("LEAF "):
            found = re.match(rf"^LEAF (\S+) ({NUMBER})$", line)
            if not found:
                raise MeasureError(f"cannot read the line '{line}' in {log}")
            leaves.append((float(found.group(2)), found.group(1)))
    if not leaves:
        raise MeasureError(f"no leaf transition in {log}")
    return {"port": float(port[0]), "macros": macros[0], "sinks": sinks, "warnings": warnings, "cells": cells,
            "hold": hold[0], "spares": spares, "leaves": sorted(leaves)}


def roles(cells):
    """Counts of the tree's cells by role, with clock gates and their clones apart."""
    counts = {role: 0 for role, _ in ROLES}
    counts.update({"clock gates": 0, "gate clones": 0, "other": 0})
    others = []
    for master, name in cells:
        if master.startswith("ICG"):
            counts["gate clones" if re.search(r"_clone_r\d+(_\d+)?$", name) else "clock gates"] += 1
            continue
        role = next((role for role, pattern in ROLES if re.search(pattern, name)), None)
        if role is None:
            others.append(f"{name} ({master})")
            role = "other"
        counts[role] += 1
    return counts, others


def summarize(view, session):
    sinks = session["sinks"]
    counts = {kind: sum(1 for sink in sinks if sink[0] == kind) for kind in KINDS}
    timed = sorted((arrival, name) for _, arrival, name in sinks if arrival is not None)
    flops = [arrival for kind, arrival, _ in sinks if kind == "flop" and arrival is not None]
    figures = {f"{view}_sinks_{kind}": counts[kind] for kind in KINDS}
    figures[f"{view}_sinks"] = len(sinks)
    figures[f"{view}_spare_flops_tied_clock"] = len(session["spares"])
    figures[f"{view}_registers_with_spares"] = counts["flop"] + len(session["spares"])
    figures[f"{view}_port_arrival_ps"] = f"{session['port']:.1f}"
    if timed:
        figures[f"{view}_insertion_min_ps"] = f"{timed[0][0]:.1f}"
        figures[f"{view}_insertion_mean_ps"] = f"{statistics.fmean(arrival for arrival, _ in timed):.1f}"
        figures[f"{view}_insertion_max_ps"] = f"{timed[-1][0]:.1f}"
        figures[f"{view}_skew_ps"] = f"{timed[-1][0] - timed[0][0]:.1f}"
        figures[f"{view}_fastest_sink"] = timed[0][1]
        figures[f"{view}_slowest_sink"] = timed[-1][1]
    if flops:
        figures[f"{view}_flop_skew_ps"] = f"{max(flops) - min(flops):.1f}"
    leaves = session["leaves"]
    figures[f"{view}_leaf_transition_max_ps"] = f"{leaves[-1][0]:.1f}"
    figures[f"{view}_leaf_transition_mean_ps"] = f"{statistics.fmean(slew for slew, _ in leaves):.1f}"
    figures[f"{view}_leaves_over_50ps"] = sum(1 for slew, _ in leaves if slew > 50.0)
    figures[f"{view}_slowest_leaf"] = leaves[-1][1]
    return counts, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/chert_cac/eco/6_final.odb"))
    parser.add_argument("--parasitics", default=os.path.join(ROOT, "build/signoff/chert_cac/parasitics"),
                        help="folder with the sign-off extractions SS.spef and FF.spef")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "flow/constraints"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/clock_tree"))
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "clock_tree.txt")
    lines = []

    try:
        odb = os.path.abspath(arguments.odb)
        inputs = [odb] + [os.path.join(arguments.parasitics, spef) for _, spef in CORNERS.values()] + \
                 [os.path.join(arguments.constraints, mode + ".sdc") for mode in MODES]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise MeasureError(f"{', '.join(missing)} missing")
        library_files = {corner: libraries(variable) for corner, (variable, _) in CORNERS.items()}

        # one session for each corner and mode, two at a time
        views = [(corner, mode) for corner in CORNERS for mode in MODES]
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            futures = {f"{corner}_{mode}": pool.submit(
                measure, odb, os.path.abspath(os.path.join(arguments.parasitics, CORNERS[corner][1])),
                os.path.abspath(os.path.join(arguments.constraints, mode + ".sdc")), mode, library_files[corner],
                arguments.clock, os.path.join(work, f"{corner}_{mode}.log"))
                for corner, mode in views}
            sessions = {view: future.result() for view, future in futures.items()}
    except (MeasureError, OSError, ValueError) as error:
        lines.append(f"clock tree: FAIL, not measured: {error}")
        print("\n".join(lines))
        with open(report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        # 2 sets a measurement that could not be made apart from a tree that misses a sink
        return 2

    failures = []
    counts = {}
    for view, session in sessions.items():
        counts[view], figures = summarize(view, session)
        lines.extend(f"FIGURE {name} {value}" for name, value in figures.items())
        unclocked = [name for _, arrival, name in session["sinks"] if arrival is None]
        if unclocked:
            failures.append(f"{view}: {len(unclocked)} sinks have no arrival of {arguments.clock}, "
                            f"for example {unclocked[0]}")
        if session["warnings"]:
            lines.append(f"{view}: {session['warnings']} warnings, see {os.path.join(work, view + '.log')}")
        if counts[view]["macro"] != session["macros"]:
            failures.append(f"{view}: {counts[view]['macro']} macro clock pins for {session['macros']} macros")
    if len({len(session["spares"]) for session in sessions.values()}) != 1:
        failures.append("the spare flop counts differ between views: " +
                        ", ".join(f"{view} {len(session['spares'])}" for view, session in sessions.items()))
    if len({tuple(count.values()) for count in counts.values()}) != 1:
        failures.append("the sink counts differ between views: " +
                        ", ".join(f"{view} {count}" for view, count in counts.items()))

    # the tree's cells are the same in every view, so the first one's are counted
    first = next(iter(sessions.values()))
    cell_counts, others = roles(first["cells"])
    lines.append(f"tree cells by role: {len(first['cells'])} in all")
    for role, count in cell_counts.items():
        lines.append(f"  {role:34s} {count:6d}")
        lines.append(f"FIGURE cells_{re.sub(r'[^a-z]+', '_', role).strip('_')} {count}")
    if others:
        lines.append(f"cells of no known role: {', '.join(others[:10])}")
    lines.append(f"FIGURE hold_buffers {first['hold']}")
    if any(len(session["cells"]) != len(first["cells"]) for session in sessions.values()):
        failures.append("the tree's cells differ between views")

    lines.extend(failures)
    totals = sorted({sum(count.values()) for count in counts.values()})
    lines.append(f"clock tree: {'FAIL' if failures else 'pass'}, "
                 f"{' to '.join(str(total) for total in totals)} sinks in each of {len(sessions)} views, "
                 f"and {len(first['spares'])} spare flops with a tied clock counted apart")
    print("\n".join(lines))
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
