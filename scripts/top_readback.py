"""Read the hand-off views back as the chip top does, and set the models' port arcs beside the
block's own timing of the same ports on the final layout."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PERIOD = 889
SETUP_UNCERTAINTY = 27
HOLD_UNCERTAINTY = 8

# port groups and their budgets (ps) from the functional constraints
GROUPS = [
    ("pixel inputs", "in", "pi_valid pi_data[*] pi_sof pi_eol pi_eof", 320),
    ("po_ready", "in", "po_ready", 400),
    ("scan_in", "in", "scan_in[*]", 320),
    ("rst_n", "in", "rst_n", 0),
    ("pixel outputs", "out", "po_valid po_data[*] po_sof po_eol po_eof", 355),
    ("pi_ready", "out", "pi_ready", 400),
    ("scan_out", "out", "scan_out[*]", 355),
]
CORNERS = {"slow": ("SS", "rcmax"), "fast": ("FF", "rcmin")}
INSTANCES = ("a", "b")
TOLERANCE = 3.0

# figures each session prints, in ps
FIGURES = f"""
set period {PERIOD}
set setup_uncertainty {SETUP_UNCERTAINTY}
set hold_uncertainty {HOLD_UNCERTAINTY}
set column figure
""" + r"""
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc figure {group kind value} {
  if {$value ne ""} { set value [format %.1f $value] }
  puts "$::column {$group} $kind {$value}"
}

proc port_figures {group direction ports budget} {
  set ports [get_ports $ports]
  if {$direction eq "in"} {
    set setup [worst max -from $ports]
    set hold [worst min -from $ports]
    if {$group eq "rst_n"} {
      figure $group setup [expr {$setup eq "" ? "" : $::period - $setup}]
    } else {
      figure $group setup [expr {$setup eq "" ? "" : $::period - $::setup_uncertainty - $budget - $setup}]
    }
    figure $group hold [expr {$hold eq "" ? "" : -$::hold_uncertainty - $hold}]
  } else {
    set late [worst max -to $ports]
    set early [worst min -to $ports]
    figure $group clock_to_output_max [expr {$late eq "" ? "" : $::period - $::setup_uncertainty - $budget - $late}]
    figure $group clock_to_output_min [expr {$early eq "" ? "" : $early + $::hold_uncertainty}]
  }
}

proc latency_figures {} {
  with_output_to_variable text {
    report_clock_latency -clocks clk -include_internal_latency -digits 1
  }
  puts $text
  set lows {}
  set highs {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
      lappend lows $low
      lappend highs $high
    }
  }
  figure clk insertion_min [expr {[llength $lows] ? [tcl::mathfunc::min {*}$lows] : ""}]
  figure clk insertion_max [expr {[llength $highs] ? [tcl::mathfunc::max {*}$highs] : ""}]
}
"""


def fail(message):
    print(f"readback: {message}", file=sys.stderr)
    sys.exit(1)


def orfs_variable(name):
    out = subprocess.run(
        ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
         "DESIGN_CONFIG=flow/config.mk", f"print-{name}"],
        capture_output=True, text=True, check=True).stdout
    return out.split(":", 1)[1].split()


def lef_pins(path):
    text = path.read_text()
    macro = re.search(r"^MACRO chert_cac\b(.*?)^END chert_cac\b", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO chert_cac")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", macro.group(1), re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[name] = direction.group(1).lower() if direction else ""
    return pins


def liberty_pins(path):
    text = path.read_text()
    if not re.search(r"^\s*cell\s*\(\s*\"?chert_cac\"?\s*\)", text, re.M):
        fail(f"{path}: no cell chert_cac")
    pins = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name] = direction.lower()
    return {name: d for name, d in pins.items() if name not in ("VDD", "VSS")}


def top_netlist(pins):
    buses = {}
    for name, direction in sorted(pins.items()):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])
        if index is not None:
            buses[base][1].append(index)
    lines = []
    ports = ["clk"]
    declarations = ["  input clk;"]
    for instance in INSTANCES:
        for base, (direction, indices) in buses.items():
            if base == "clk":
                continue
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            ports.append(f"{instance}_{base}")
            declarations.append(f"  {'input' if direction == 'input' else 'output'} {width}{instance}_{base};")
    lines.append(f"module chert_cac_pair ({', '.join(ports)});")
    lines += declarations
    for instance in INSTANCES:
        connections = ", ".join(
            f".{base}({'clk' if base == 'clk' else f'{instance}_{base}'})" for base in buses)
        lines.append(f"  chert_cac {instance} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_ports(instance_ports):
    return " ".join(f"{instance}_{port}" for instance in INSTANCES for port in instance_ports.split())


def top_script(args, corner, netlist):
    views = args.views
    lines = [
        f"read_lef {orfs_variable('TECH_LEF')[0]}",
        f"read_lef {views}/chert_cac.lef",
        f"read_liberty {views}/chert_cac_{corner}.lib",
        f"read_verilog {netlist}",
        "link_design chert_cac_pair",
        FIGURES,
        f"create_clock -name clk -period {PERIOD} [get_ports clk]",
        f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY} [get_clocks clk]",
        f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY} [get_clocks clk]",
        # an ideal clock drops the model's own clock tree delay from every arc
        "set_propagated_clock [all_clocks]",
        f"set_case_analysis 0 [get_ports {{{top_ports('scan_en')}}}]",
        "set_load 5 [all_outputs]",
    ]
    for group, direction, ports, budget in GROUPS:
        names = top_ports(ports)
        kind = "input" if direction == "in" else "output"
        lines.append(f"set_{kind}_delay -clock clk -max {budget} [get_ports {{{names}}}]")
        lines.append(f"set_{kind}_delay -clock clk -min 0 [get_ports {{{names}}}]")
    rst = top_ports("rst_n")
    lines += [
        f"set_max_delay {PERIOD} -ignore_clock_latency -from [get_ports {{{rst}}}]",
        f"set_false_path -hold -from [get_ports {{{rst}}}]",
    ]
    for group, direction, ports, budget in GROUPS:
        lines.append(f"port_figures {{{group}}} {direction} {{{top_ports(ports)}}} {budget}")
    lines.append("latency_figures")
    return "\n".join(lines) + "\n"


def block_script(args, corner):
    rc = CORNERS[corner][1]
    libraries = orfs_variable(f"{corner.upper()}_LIB_FILES")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [
        f"read_db {args.odb}",
        f"read_spef {args.views}/chert_cac_{rc}.spef",
        FIGURES,
        "set ::clock_tree_built 1",
        "set stream [open flow/constraints/func.sdc]",
        "set constraints [read $stream]",
        "close $stream",
        # timed as the model is, without the driver, and with budgets from the clock's edge
        "set constraints [regsub -all -line {^set_driving_cell .*$} $constraints {}]",
        "set constraints [regsub -all -line {^set outside .*$} $constraints {set outside {-clock clk}}]",
        "eval $constraints",
        "set_propagated_clock [all_clocks]",
    ]
    figures = [f"port_figures {{{group}}} {direction} {{{ports}}} {budget}"
               for group, direction, ports, budget in GROUPS] + ["latency_figures"]
    lines += figures
    # again without the on-chip variation derates, which the models leave out
    lines += ["set column nominal"]
    lines += ["unset_timing_derate"] + figures
    return "\n".join(lines) + "\n"


def run_session(work, name, script):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    with open(log, "w") as stream:
        status = subprocess.run(
            ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(path)],
            stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        fail(f"{name}: openroad failed (exit {status}), see {log}")
    figures = {}
    for column, group, kind, value in re.findall(
            r"^(figure|nominal) \{([^}]*)\} (\S+) \{([^}]*)\}", text, re.M):
        figures[(column, group, kind)] = float(value) if value else None
    return figures


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", default="build/views")
parser.add_argument("--odb", default="build/flow/results/asap7/chert_cac/eco/6_final.odb")
parser.add_argument("--work", default="build/readback")
parser.add_argument("--corners", default="slow,fast")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

views = Path(args.views)
corners = args.corners.split(",")
needed = [views / "chert_cac.lef", Path(args.odb)]
needed += [views / f"chert_cac_{corner}.lib" for corner in corners]
needed += [views / f"chert_cac_{CORNERS[corner][1]}.spef" for corner in corners]
for path in needed:
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")

# pins of the abstract against each model
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
pins = lef_pins(views / "chert_cac.lef")
for corner in corners:
    library = liberty_pins(views / f"chert_cac_{corner}.lib")
    if library != pins:
        differ = sorted(name for name, _ in set(library.items()) ^ set(pins.items()))
        fail(f"chert_cac_{corner}.lib and chert_cac.lef differ in {len(differ)} pins, "
             f"such as {' '.join(differ[:4])}")

# every pin in some group, the clock and the held scan enable aside
grouped = {"clk", "scan_en"}
for _, _, ports, _ in GROUPS:
    for port in ports.split():
        grouped |= {name for name in pins if re.fullmatch(re.escape(port).replace(r"\*", r"\d+"), name)}
if set(pins) - grouped:
    fail(f"pins in no port group: {' '.join(sorted(set(pins) - grouped))}")
netlist = work / "chert_cac_pair.v"
netlist.write_text(top_netlist(pins))

kinds = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
keys = [(group, kind) for group, *_ in GROUPS for kind in kinds]
keys += [("clk", "insertion_min"), ("clk", "insertion_max")]
rows = []
unmatched = []
for corner in corners:
    name = CORNERS[corner][0]
    model = run_session(work, f"top_{corner}", top_script(args, corner, netlist))
    block = run_session(work, f"block_{corner}", block_script(args, corner))
    for key in keys:
        left = model.get(("figure", *key))
        right = block.get(("figure", *key))
        nominal = block.get(("nominal", *key))
        if left is None and right is None:
            continue
        if left is None or right is None:
            unmatched.append((name, *key))
            note = "unmatched"
        else:
            note = "differs" if abs(left - right) > TOLERANCE else ""
        rows.append((name, *key, left, right, nominal, note))


def show(value):
    return "-" if value is None else f"{value:.1f}"


print(f"{'corner':6} {'group':14} {'arc':20} {'model':>8} {'block':>8} {'nominal':>8}")
for corner, group, kind, left, right, nominal, note in rows:
    print(f"{corner:6} {group:14} {kind:20} {show(left):>8} {show(right):>8} {show(nominal):>8}  {note}")

if unmatched:
    for corner, group, kind in unmatched:
        print(f"readback: {group} {kind} at {corner} is unmatched", file=sys.stderr)
    sys.exit(1)
