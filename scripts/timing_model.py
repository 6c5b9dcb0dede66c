"""Write the late and early Liberty models of one corner from the port tables of flow/views.tcl."""

import argparse
import re
import sys
from pathlib import Path

CONDITIONS = {"slow": ("SS", 0.63, 100.0), "fast": ("FF", 0.77, 0.0)}
EARLY_WIRE_SHARE = 0.8


def fail(message):
    print(f"timing_model: {message}", file=sys.stderr)
    sys.exit(2)


def read_tables(path):
    tables = {"capacitance": {}, "insertion": {}, "setup": {}, "hold": {}, "output": {}}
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
            elif kind == "output":
                port, edge = words[1], words[2]
                clock_slew, load, late, early, slew_late, slew_early = map(float, words[3:9])
                tables["output"][(port, edge, clock_slew, load)] = (late, early, slew_late, slew_early)
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "clock_slews", "data_slews", "loads", "area"):
        if key not in tables:
            fail(f"{path}: no {key} line")
    return tables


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

    # The top lumps an input's capacitance at the pin, which delays its driver more than the port's
    # own wire does, so the early arrival came out late and hold optimistic by 0.3 to 0.4 ps for each
    # fF of port wire (runs/views_readback.rst). The early model counts four fifths of the wire.
    def pin_lines(port, indent):
        total, gates, direction = tables["capacitance"][port]
        capacitance = total if late else gates + EARLY_WIRE_SHARE * (total - gates)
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
