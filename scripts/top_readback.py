"""Read the hand-off views back as the chip top does, and hold every port arc of the models to the
block's own derated timing of the same port on the final layout."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import view_geometry  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = {"slow": ("SS", "rcmax"), "fast": ("FF", "rcmin")}
INSTANCES = ("a", "b")
DRIVER = "BUFx4_ASAP7_75t_R"
LOAD = 5
SETUP_UNCERTAINTY = 27
HOLD_UNCERTAINTY = 8
RESET_BOUND = 889

# an arc within this of the block's figure matches, and one pessimistic by up to the second
# figure passes with its cause written in the record
TOLERANCE = 3.0
PESSIMISM = 10.0

# Period and port budgets (ps) of each mode, from its constraints. scan_en is held low in func, and
# free in shift, on both sides as the block's own constraints have it.
MODES = {
    "func": {
        "period": 889,
        "held": {"scan_en": 0},
        "inputs": [("pi_valid pi_data[*] pi_sof pi_eol pi_eof scan_en scan_in[*]", 320), ("po_ready", 400)],
        "outputs": [("po_valid po_data[*] po_sof po_eol po_eof scan_out[*]", 355), ("pi_ready", 400)],
    },
    "shift": {
        "period": 10000,
        "held": {},
        "inputs": [("pi_valid pi_data[*] pi_sof pi_eol pi_eof po_ready scan_en scan_in[*]", 4000)],
        "outputs": [("po_valid po_data[*] po_sof po_eol po_eof pi_ready scan_out[*]", 4000)],
    },
}

# which way a difference (model less block) makes the top's timing pessimistic
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1,
                    "insertion_min": 0, "insertion_max": 0}

FIGURES = r"""
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc figure {tag port kind edge value} {
  if {$value ne ""} { puts [format "figure %s %s %s %s %.2f" $tag $port $kind $edge $value] }
}

# setup and hold requirements at an input, from the slack under its budget
proc input_figures {tag port pin budget} {
  foreach edge {rise fall} {
    set setup [worst -${edge}_from $pin -path_delay max]
    set hold [worst -${edge}_from $pin -path_delay min]
    if {$setup ne ""} { figure $tag $port setup $edge [expr {$::period - $::setup_uncertainty - $budget - $setup}] }
    if {$hold ne ""} { figure $tag $port hold $edge [expr {-$::hold_uncertainty - $hold}] }
  }
}

# rst_n is held to its bound from the pin, without the clock latency
proc reset_figures {tag port pin} {
  foreach edge {rise fall} {
    set setup [worst -${edge}_from $pin -path_delay max]
    if {$setup ne ""} { figure $tag $port setup $edge [expr {$::reset_bound - $setup}] }
  }
}

proc output_figures {tag port pin budget} {
  foreach edge {rise fall} {
    set late [worst -${edge}_to $pin -path_delay max]
    set early [worst -${edge}_to $pin -path_delay min]
    if {$late ne ""} { figure $tag $port clock_to_output_max $edge [expr {$::period - $::setup_uncertainty - $budget - $late}] }
    if {$early ne ""} { figure $tag $port clock_to_output_min $edge [expr {$early + $::hold_uncertainty}] }
  }
}

proc insertion_figures {tag args} {
  sta::redirect_string_begin
  report_clock_latency -clocks clk -digits 2 {*}$args
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      figure $tag clk insertion_min $edge $early
      figure $tag clk insertion_max $edge $late
    }
  }
}
"""


def fail(message, status=1):
    print(f"readback: {message}", file=sys.stderr)
    sys.exit(status)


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
        fail(f"{path}: no MACRO chert_cac", 2)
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
        fail(f"{path}: no cell chert_cac", 2)
    return {name: direction.lower()
            for name, direction in re.findall(r'pin\s*\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text)}


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), name) is not None


def budget_of(groups, name):
    for ports, budget in groups:
        if any(matches(port, name) for port in ports.split()):
            return budget
    return None


def top_netlist(pins):
    buses = {}
    for name, direction in sorted(pins.items()):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])
        if index is not None:
            buses[base][1].append(index)
    ports = ["clk"]
    declarations = ["  input clk;"]
    for instance in INSTANCES:
        for base, (direction, indices) in buses.items():
            if base == "clk":
                continue
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            ports.append(f"{instance}_{base}")
            declarations.append(f"  {'input' if direction == 'input' else 'output'} {width}{instance}_{base};")
    lines = [f"module chert_cac_pair ({', '.join(ports)});"] + declarations
    for instance in INSTANCES:
        connections = ", ".join(
            f".{base}({'clk' if base == 'clk' else f'{instance}_{base}'})" for base in buses)
        lines.append(f"  chert_cac {instance} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def session_header(mode):
    settings = MODES[mode]
    return "\n".join([
        f"set period {settings['period']}",
        f"set setup_uncertainty {SETUP_UNCERTAINTY}",
        f"set hold_uncertainty {HOLD_UNCERTAINTY}",
        f"set reset_bound {RESET_BOUND}",
        FIGURES,
    ])


def figure_calls(mode, pins, tag_of, pin_of):
    settings = MODES[mode]
    calls = []
    for name, direction in sorted(pins.items()):
        if name == "clk" or name in settings["held"]:
            continue
        for tag in tag_of():
            pin = f"[get_ports {{{pin_of(tag, name)}}}]"
            if name == "rst_n":
                calls.append(f"reset_figures {tag} {{{name}}} {pin}")
            elif direction == "input":
                budget = budget_of(settings["inputs"], name)
                calls.append(f"input_figures {tag} {{{name}}} {pin} {budget}")
            else:
                budget = budget_of(settings["outputs"], name)
                calls.append(f"output_figures {tag} {{{name}}} {pin} {budget}")
    return calls


def top_script(args, corner, mode, netlist, pins, clock_slew):
    settings = MODES[mode]
    views = args.views
    libraries = orfs_variable(f"{corner.upper()}_LIB_FILES")
    lines = [f"read_lef {orfs_variable('TECH_LEF')[0]}", f"read_lef {views}/chert_cac.lef"]
    lines += [f"read_liberty {path}" for path in libraries]
    lines += [
        # the late model serves the late paths and the early model the early ones
        f"read_liberty -max {views}/chert_cac_{corner}_late.lib",
        f"read_liberty -min {views}/chert_cac_{corner}_early.lib",
        f"read_verilog {netlist}",
        "link_design chert_cac_pair",
        session_header(mode),
        f"create_clock -name clk -period {settings['period']} [get_ports clk]",
        f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY} [get_clocks clk]",
        f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY} [get_clocks clk]",
        # an ideal clock would take the model's own clock tree delay off every arc
        "set_propagated_clock [all_clocks]",
        f"set_input_transition {clock_slew} [get_ports clk]",
        f"set_driving_cell -lib_cell {DRIVER} -pin Y [all_inputs -no_clocks]",
        f"set_load {LOAD} [all_outputs]",
    ]
    for name, value in settings["held"].items():
        lines.append(f"set_case_analysis {value} [get_ports {{{' '.join(f'{i}_{name}' for i in INSTANCES)}}}]")
    for name, direction in sorted(pins.items()):
        if name in ("clk", "rst_n"):
            continue
        groups = settings["inputs"] if direction == "input" else settings["outputs"]
        budget = budget_of(groups, name)
        kind = "input" if direction == "input" else "output"
        ports = " ".join(f"{instance}_{name}" for instance in INSTANCES)
        lines.append(f"set_{kind}_delay -clock clk -max {budget} [get_ports {{{ports}}}]")
        lines.append(f"set_{kind}_delay -clock clk -min 0 [get_ports {{{ports}}}]")
    resets = " ".join(f"{instance}_rst_n" for instance in INSTANCES)
    lines += [
        f"set_input_delay -clock clk 0 [get_ports {{{resets}}}]",
        f"set_max_delay {RESET_BOUND} -ignore_clock_latency -from [get_ports {{{resets}}}]",
        f"set_false_path -hold -from [get_ports {{{resets}}}]",
    ]
    lines += figure_calls(mode, pins, lambda: INSTANCES, lambda tag, name: f"{tag}_{name}")
    # the report takes both instances' clock pins together
    lines.append("insertion_figures pair -include_internal_latency")
    return "\n".join(lines) + "\n"


def block_script(args, corner, mode, pins, clock_slew):
    rc = CORNERS[corner][1]
    libraries = orfs_variable(f"{corner.upper()}_LIB_FILES")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [
        f"read_db {args.odb}",
        session_header(mode),
        "set ::clock_tree_built 1",
        f"set stream [open flow/constraints/{mode}.sdc]",
        "set constraints [read $stream]",
        "close $stream",
        # budgets from the clock's edge at the pin, as the top counts them, and the clock pin at
        # the top's transition instead of behind the neighbour's driver
        "set constraints [regsub -all -line {^set outside .*$} $constraints {set outside {-clock clk}}]",
        "set constraints [regsub -all -line {^(set_driving_cell .*)\\[all_inputs\\]$} $constraints "
        "{\\1[all_inputs -no_clocks]}]",
    ]
    lines += [
        "eval $constraints",
        "set_propagated_clock [all_clocks]",
        f"set_input_transition {clock_slew} [get_ports clk]",
        # OpenSTA times a load set after the parasitics wrongly until they are read again
        f"read_spef {args.views}/chert_cac_{rc}.spef",
    ]
    lines += figure_calls(mode, pins, lambda: ["block"], lambda tag, name: name)
    lines.append("insertion_figures block")
    return "\n".join(lines) + "\n"


def sdc_script(args, corner, mode):
    rc = CORNERS[corner][1]
    libraries = orfs_variable(f"{corner.upper()}_LIB_FILES")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [
        f"read_verilog {args.views}/chert_cac.v",
        "link_design chert_cac",
        f"read_spef {args.views}/chert_cac_{rc}.spef",
        "puts {readback: constraints follow}",
        f"read_sdc -echo {args.views}/chert_cac_{mode}.sdc",
        "report_checks -path_delay min_max -format end -group_path_count 1",
    ]
    return "\n".join(lines) + "\n"


def run_session(work, name, script, program="openroad"):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(path)]
    if program == "sta":
        command = ["sta", "-no_splash", "-exit", str(path)]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    problems = re.findall(r"^(?:\[ERROR.*|Error.*|\[WARNING.*|Warning.*)$", text, re.M)
    return status, text, problems, log


def figures_of(text):
    found = {}
    for tag, port, kind, edge, value in re.findall(
            r"^figure (\S+) (\S+) (\S+) (rise|fall) (-?[0-9.]+)$", text, re.M):
        found[(tag, port, kind, edge)] = float(value)
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", default="build/views")
parser.add_argument("--odb", default="build/flow/results/asap7/chert_cac/eco/6_final.odb")
parser.add_argument("--work", default="build/readback")
parser.add_argument("--corners", default="slow,fast")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--clock-slew", type=float, default=20.0, help="clock transition at the pin (ps)")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

views = Path(args.views)
corners = args.corners.split(",")
modes = args.modes.split(",")
needed = [views / "chert_cac.lef", views / "chert_cac.gds", views / "chert_cac.v", Path(args.odb)]
needed += [views / f"chert_cac_{corner}_{side}.lib" for corner in corners for side in ("late", "early")]
needed += [views / f"chert_cac_{CORNERS[corner][1]}.spef" for corner in corners]
needed += [views / f"chert_cac_{mode}.sdc" for mode in modes]
for path in needed:
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty", 2)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = []

# abstract against the layout
try:
    differences = view_geometry.compare(views / "chert_cac.lef", views / "chert_cac.gds", log=print)
except Exception as error:
    fail(f"the abstract and the layout cannot be compared: {error}", 2)
print(f"geometry: the abstract and the layout differ in {len(differences)} items")
for difference in differences:
    print(f"  {difference}")
    failures.append(f"geometry: {difference}")

# pins of the abstract against each model
pins = lef_pins(views / "chert_cac.lef")
for corner in corners:
    for side in ("late", "early"):
        library = liberty_pins(views / f"chert_cac_{corner}_{side}.lib")
        if library != pins:
            differ = sorted(name for name, _ in set(library.items()) ^ set(pins.items()))
            failures.append(f"chert_cac_{corner}_{side}.lib and chert_cac.lef differ in {len(differ)} pins, "
                            f"such as {' '.join(differ[:4])}")
for mode in modes:
    settings = MODES[mode]
    for name, direction in pins.items():
        if name in ("clk", "rst_n") or name in settings["held"]:
            continue
        groups = settings["inputs"] if direction == "input" else settings["outputs"]
        if budget_of(groups, name) is None:
            failures.append(f"{name} has no budget in {mode}")
if failures:
    for failure in failures:
        print(f"readback: {failure}", file=sys.stderr)
    sys.exit(1)
netlist = work / "chert_cac_pair.v"
netlist.write_text(top_netlist(pins))

# every session at once, each on one thread
sessions = {}
for corner in corners:
    for mode in modes:
        sessions[("top", corner, mode)] = (top_script(args, corner, mode, netlist, pins, args.clock_slew), "openroad")
        sessions[("block", corner, mode)] = (block_script(args, corner, mode, pins, args.clock_slew), "openroad")
        sessions[("sdc", corner, mode)] = (sdc_script(args, corner, mode), "sta")
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = {key: pool.submit(run_session, work, "_".join(key), script, program)
               for key, (script, program) in sessions.items()}
    results = {key: future.result() for key, future in futures.items()}

# hand-off constraints in a plain OpenSTA session
for corner in corners:
    for mode in modes:
        status, text, problems, log = results[("sdc", corner, mode)]
        # the kit's own Liberty warnings come before the constraints and are not theirs
        tail = text.split("readback: constraints follow", 1)[-1] if "readback: constraints follow" in text else ""
        problems = re.findall(r"^(?:\[ERROR.*|Error.*|\[WARNING.*|Warning.*)$", tail, re.M)
        if status != 0 or not tail or problems or "Slack" not in tail:
            failures.append(f"chert_cac_{mode}.sdc does not read cleanly at {CORNERS[corner][0]} "
                            f"(exit {status}, {len(problems)} errors or warnings), see {log}")
        else:
            print(f"constraints: chert_cac_{mode}.sdc reads in sta at {CORNERS[corner][0]} without a warning")

rows = []
for corner in corners:
    for mode in modes:
        top = results[("top", corner, mode)]
        block = results[("block", corner, mode)]
        for status, text, problems, log in (top, block):
            errors = [line for line in problems if "ERROR" in line or line.startswith("Error")]
            if status != 0 or errors:
                fail(f"openroad failed (exit {status}), see {log}", 2)
        model = figures_of(top[1])
        own = figures_of(block[1])
        if not model or not own:
            fail(f"no figures at {corner} in {mode}, see {top[3]} and {block[3]}", 2)
        keys = sorted({key[1:] for key in own} | {key[1:] for key in model})
        for port, kind, edge in keys:
            expected = own.get(("block", port, kind, edge))
            for instance in (("pair",) if port == "clk" else INSTANCES):
                found = model.get((instance, port, kind, edge))
                if found is None or expected is None:
                    note = "unmatched"
                    difference = None
                else:
                    difference = found - expected
                    sign = PESSIMISTIC_SIGN[kind]
                    if abs(difference) <= TOLERANCE:
                        note = ""
                    elif sign and 0 < sign * difference <= PESSIMISM:
                        note = "pessimistic"
                    else:
                        note = "optimistic" if sign and sign * difference < 0 else "differs"
                rows.append((CORNERS[corner][0], mode, instance, port, kind, edge, found, expected,
                             difference, note))


def show(value):
    return "-" if value is None else f"{value:.1f}"


table = work / "arcs.txt"
with open(table, "w") as stream:
    stream.write(f"{'corner':6} {'mode':5} {'inst':4} {'port':12} {'arc':20} {'edge':4} "
                 f"{'model':>8} {'block':>8} {'diff':>6}\n")
    for corner, mode, instance, port, kind, edge, found, expected, difference, note in rows:
        stream.write(f"{corner:6} {mode:5} {instance:4} {port:12} {kind:20} {edge:4} {show(found):>8} "
                     f"{show(expected):>8} {show(difference):>6}  {note}\n")

# one line a group of arcs: the range of differences over its ports, edges and instances
groups = {}
for corner, mode, instance, port, kind, edge, found, expected, difference, note in rows:
    base = re.sub(r"\[\d+\]$", "[*]", port)
    entry = groups.setdefault((corner, mode, base, kind), [0, [], [], []])
    entry[0] += 1
    if difference is not None:
        entry[1].append(difference)
        entry[2].append(expected)
    if note:
        entry[3].append(note)
print(f"{'corner':6} {'mode':5} {'port':12} {'arc':20} {'arcs':>4} {'block':>15} {'model - block':>15}  notes")
for (corner, mode, base, kind), (count, differences, figures, notes) in groups.items():
    spread = f"{min(differences):+.1f}..{max(differences):+.1f}" if differences else "-"
    own = f"{min(figures):.1f}..{max(figures):.1f}" if figures else "-"
    summary = ", ".join(f"{notes.count(note)} {note}" for note in sorted(set(notes)))
    print(f"{corner:6} {mode:5} {base:12} {kind:20} {count:4} {own:>15} {spread:>15}  {summary}")
print(f"readback: {len(rows)} arcs compared, every arc in {table}")

for corner, mode, instance, port, kind, edge, found, expected, difference, note in rows:
    if note not in ("", "pessimistic"):
        failures.append(f"{instance}/{port} {kind} {edge} at {corner} in {mode} is {note}"
                        + (f" by {difference:+.1f} ps" if difference is not None else ""))
for failure in failures:
    print(f"readback: {failure}", file=sys.stderr)
sys.exit(1 if failures else 0)
