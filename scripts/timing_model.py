"""Write the late and early Liberty models of one corner from the port tables of flow/views.tcl."""

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path

CONDITIONS = {"slow": ("SS", 0.63, 100.0), "fast": ("FF", 0.77, 0.0)}
EARLY_WIRE_SHARE = 0.8
CAPACITANCE_STEP = 0.01


def fail(message):
    print(f"timing_model: {message}", file=sys.stderr)
    sys.exit(2)


def read_tables(path):
    tables = {"capacitance": {}, "insertion": {}, "setup": {}, "hold": {}, "output": {}, "driven": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "corner":
                tables["corner"] = words[1]
            elif kind in ("clock_slews", "data_slews", "loads"):
                tables[kind] = [float(word) for word in words[1:]]
            elif kind == "area":
                tables["area"] = float(words[1])
            elif kind == "capacitance":
                tables["capacitance"][words[1]] = (float(words[2]), float(words[3]), words[4])
            elif kind == "insertion":
                clock_slew, edge, early, late = float(words[1]), words[2], float(words[3]), float(words[4])
                tables["insertion"][(clock_slew, edge)] = (early, late)
            elif kind in ("setup", "hold"):
                port, edge = words[1], words[2]
                clock_slew, data_slew, value = map(float, words[3:6])
                tables[kind][(port, edge, clock_slew, data_slew)] = value
            elif kind == "driver":
                tables["driver"] = (words[1], words[2], words[3])
            elif kind == "driven":
                tables["driven"][(words[1], words[2], float(words[3]))] = float(words[4])
            elif kind == "output":
                port, edge = words[1], words[2]
                clock_slew, load, late, early, slew_late, slew_early = map(float, words[3:9])
                tables["output"][(port, edge, clock_slew, load)] = (late, early, slew_late, slew_early)
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "clock_slews", "data_slews", "loads", "area", "driver"):
        if key not in tables:
            fail(f"{path}: no {key} line")
    return tables


def floats(line):
    return [float(word) for word in line.split(",")]


def driver_tables(cell, pin, path):
    stream = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    with stream:
        text = stream.read()
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)(.*?)(?=\bcell\s*\(|\Z)', text, re.S)
    if not match:
        fail(f"{path}: no cell {cell}")
    pin_match = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)(.*?)(?=\bpin\s*\(|\Z)', match.group(1), re.S)
    if not pin_match:
        fail(f"{path}: {cell} has no pin {pin}")
    body = pin_match.group(1)
    found = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                          r'\s*values\s*\((.*?)\);', body, re.S)
        if not match:
            fail(f"{path}: {cell}/{pin} has no {kind} table")
        found[kind] = (floats(match.group(1)), floats(match.group(2)),
                       [floats(line) for line in re.findall(r'"([^"]+)"', match.group(3))])
    return found


# linear between the two nearest points of each axis and beyond its ends, as OpenSTA looks up
def segment(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(first_axis, second_axis, values, first, second):
    row, down = segment(first_axis, first)
    column, across = segment(second_axis, second)
    return (values[row][column] * (1 - down) * (1 - across) + values[row + 1][column] * down * (1 - across)
            + values[row][column + 1] * (1 - down) * across + values[row + 1][column + 1] * down * across)


# The top's driver into a lumped pin: its delay beyond that into no load, and its transition, with
# no transition at its own input, as OpenSTA times a driving cell.
def driven_pin(driver, edge, capacitance):
    delay = driver[f"cell_{edge}"]
    transition = driver[f"{edge}_transition"]
    return (lookup(*delay, 0, capacitance) - lookup(*delay, 0, 0), lookup(*transition, 0, capacitance))


# The top drives the pin's capacitance lumped, where the block's driver sees the port's wire, and
# its early arrival at the pin comes out late by an amount that grows faster than the wire. The early
# pin capacitance is the largest, between the gates alone and the whole wire, with which the model's
# hold requirement behind the constraints' own driver is at least the block's at every clock transition.
def early_capacitance(tables, driver, port, total, gates):
    clock_slews, data_slews = tables["clock_slews"], tables["data_slews"]
    checks = []
    for edge in ("rise", "fall"):
        if not any(key[0] == port and key[1] == edge for key in tables["hold"]):
            continue
        grid = [[tables["hold"][(port, edge, clock_slew, data_slew)] for data_slew in data_slews]
                for clock_slew in clock_slews]
        for clock_slew in clock_slews:
            key = (port, edge, clock_slew)
            if key not in tables["driven"]:
                fail(f"{port}: no driven hold figure for a {edge} at {clock_slew:g} ps")
            checks.append((edge, grid, clock_slew, tables["driven"][key]))
    steps = int(round((total - gates) / CAPACITANCE_STEP))
    for step in range(steps, -1, -1):
        capacitance = gates + step * CAPACITANCE_STEP
        model = {edge: driven_pin(driver, edge, capacitance) for edge in ("rise", "fall")}
        if all(lookup(clock_slews, data_slews, grid, clock_slew, model[edge][1]) - model[edge][0] >= figure
               for edge, grid, clock_slew, figure in checks):
            return capacitance
    fail(f"{port}: the early model is optimistic in hold even with the gates' capacitance alone")


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def rows(values, width):
    lines = [numbers(values[start:start + width]) for start in range(0, len(values), width)]
    return ", \\\n".join(f'"{line}"' for line in lines)


def table(lines, indent, kind, template, values, width):
    pad = " " * indent
    lines.append(f"{pad}{kind} ({template}) {{")
    lines.append(f"{pad}  values ({rows(values, width)});")
    lines.append(f"{pad}}}")


def port_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_model(tables, side, path, source):
    corner = tables["corner"]
    name, volts, celsius = CONDITIONS[corner]
    clock_slews, data_slews, loads = tables["clock_slews"], tables["data_slews"], tables["loads"]
    late = side == "late"
    lines = [
        f"/* written by make views (scripts/timing_model.py) from {source}, {name} corner, {side} paths */",
        f"library (chert_cac_{corner}_{side}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        "  capacitive_load_unit (1, ff);",
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1pW";',
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  nom_process : 1;",
        f"  nom_temperature : {celsius:g};",
        f"  nom_voltage : {volts:g};",
        "  lu_table_template (constraint) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{numbers(clock_slews)}");',
        f'    index_2 ("{numbers(data_slews)}");',
        "  }",
        "  lu_table_template (clock_to_output) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{numbers(clock_slews)}");',
        f'    index_2 ("{numbers(loads)}");',
        "  }",
        "  lu_table_template (insertion) {",
        "    variable_1 : input_net_transition;",
        f'    index_1 ("{numbers(clock_slews)}");',
        "  }",
    ]

    # bus types
    buses = {}
    for port in tables["capacitance"]:
        base, index = port_name(port)
        if index is not None:
            buses.setdefault(base, []).append(index)
    for base, indices in sorted(buses.items()):
        lines += [
            f"  type ({base}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {len(indices)};",
            f"    bit_from : {max(indices)};",
            f"    bit_to : {min(indices)};",
            "  }",
        ]

    lines += ["  cell (chert_cac) {", f"    area : {tables['area']:.3f};", "    is_macro_cell : true;",
              "    dont_touch : true;", "    dont_use : true;"]

    # a pin without a hold check counts four fifths of its port wire in the early model
    # (runs/views_readback.rst)
    driver = driver_tables(*tables["driver"])

    def pin_lines(port, indent):
        total, gates, direction = tables["capacitance"][port]
        if late:
            capacitance = total
        elif any(key[0] == port for key in tables["hold"]):
            capacitance = early_capacitance(tables, driver, port, total, gates)
        else:
            capacitance = gates + EARLY_WIRE_SHARE * (total - gates)
        pad = " " * indent
        body = [f'{pad}pin ("{port}") {{', f"{pad}  direction : {direction};"]
        if port == "clk":
            body += [f"{pad}  clock : true;", f"{pad}  capacitance : {capacitance:.4f};",
                     f"{pad}  max_transition : {clock_slews[-1]:g};"]
            for timing_type, column in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
                body += [f"{pad}  timing () {{", f"{pad}    timing_type : {timing_type};",
                         f"{pad}    timing_sense : positive_unate;"]
                for edge in ("rise", "fall"):
                    values = []
                    for clock_slew in clock_slews:
                        key = (clock_slew, edge)
                        if key not in tables["insertion"]:
                            fail(f"no {edge} insertion at a clock transition of {clock_slew:g} ps")
                        values.append(tables["insertion"][key][column])
                    table(body, indent + 4, f"cell_{edge}", "insertion", values, len(values))
                body.append(f"{pad}  }}")
        elif direction == "input":
            body += [f"{pad}  capacitance : {capacitance:.4f};", f"{pad}  max_transition : {data_slews[-1]:g};"]
            for check in ("setup", "hold"):
                if not any(key[0] == port for key in tables[check]):
                    continue
                body += [f"{pad}  timing () {{", f'{pad}    related_pin : "clk";',
                         f"{pad}    timing_type : {check}_rising;"]
                for edge in ("rise", "fall"):
                    values = []
                    for clock_slew in clock_slews:
                        for data_slew in data_slews:
                            key = (port, edge, clock_slew, data_slew)
                            if key not in tables[check]:
                                fail(f"{port}: no {check} figure for a {edge} at {clock_slew:g} and {data_slew:g} ps")
                            values.append(tables[check][key])
                    table(body, indent + 4, f"{edge}_constraint", "constraint", values, len(data_slews))
                body.append(f"{pad}  }}")
        else:
            # the port's wire is inside the delay tables, so the pin adds no load of its own
            body += [f"{pad}  capacitance : 0;", f"{pad}  max_capacitance : {loads[-1]:g};",
                     f"{pad}  timing () {{", f'{pad}    related_pin : "clk";',
                     f"{pad}    timing_type : rising_edge;", f"{pad}    timing_sense : non_unate;"]
            for edge in ("rise", "fall"):
                delays, slews = [], []
                for clock_slew in clock_slews:
                    for load in loads:
                        key = (port, edge, clock_slew, load)
                        if key not in tables["output"]:
                            fail(f"{port}: no {edge} output figure at {clock_slew:g} ps and {load:g} fF")
                        late_delay, early_delay, late_slew, early_slew = tables["output"][key]
                        delays.append(late_delay if late else early_delay)
                        slews.append(late_slew if late else early_slew)
                table(body, indent + 4, f"cell_{edge}", "clock_to_output", delays, len(loads))
                table(body, indent + 4, f"{edge}_transition", "clock_to_output", slews, len(loads))
            body.append(f"{pad}  }}")
        body.append(f"{pad}}}")
        return body

    singles = sorted(port for port in tables["capacitance"] if port_name(port)[1] is None)
    for port in singles:
        lines += pin_lines(port, 4)
    for base, indices in sorted(buses.items()):
        direction = tables["capacitance"][f"{base}[{indices[0]}]"][2]
        lines += [f"    bus ({base}) {{", f"      bus_type : {base};", f"      direction : {direction};"]
        for index in sorted(indices, reverse=True):
            lines += pin_lines(f"{base}[{index}]", 6)
        lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tables", type=Path)
parser.add_argument("--out", type=Path, required=True, help="folder of the models")
parser.add_argument("--source", default="the final layout of the eco step (eco/6_final.odb)")
args = parser.parse_args()

if not args.tables.is_file():
    fail(f"{args.tables} is missing")
tables = read_tables(args.tables)
if tables["corner"] not in CONDITIONS:
    fail(f"unknown corner {tables['corner']}")
if "clk" not in tables["capacitance"]:
    fail("no clk pin in the tables")
for side in ("late", "early"):
    path = args.out / f"chert_cac_{tables['corner']}_{side}.lib"
    write_model(tables, side, path, args.source)
    print(f"timing_model: wrote {path}")
