#!/usr/bin/env python3
"""Crosstalk bound on the final layout: setup at SS with coupling doubled, hold at FF without coupling."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_TCL = os.path.join(ROOT, "scripts", "crosstalk_sta.tcl")
CONFIG = os.path.join("signoff", "chert_cac.toml")

# corner, role, side, factors (nominal first)
BOUNDS = [("SS", "slow", "max", (1.0, 2.0)), ("FF", "fast", "min", (1.0, 0.0))]
CHECK = {"max": "setup", "min": "hold"}

# The timer's -coupling_reduction_factor takes effect only at 0.0 in this OpenROAD build (2.0 and 0.5
# time as 1.0), so other factors read a scaled copy of the extraction at 1.0. The control session
# times the 0.0 bound from a copy too, and must agree with the timer's own 0.0.
OWN_FACTORS = (0.0, 1.0)
CONTROL = ("func", "FF", 0.0)
CONTROL_TOLERANCE_PS = 0.1

# The uniform factors slow or speed the capture clock together with the data. The split run reads
# coupling doubled for late paths and none for early paths, so that both clocks move against the check.
LATE_EARLY = (2.0, 0.0)

# the kit's standard cells as sign-off reads them, by threshold voltage and group
VOLTAGES = ("RVT", "LVT", "SLVT")
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}

CLOCK_NAME = re.compile(r"^(clk|clock_.*|clknet.*)$")
TIMEOUT_S = 1800
TOP = 15
# nets below this total are left out of the share ranking, where a few aF of wire would
# otherwise fill the table with 100% shares
SHARE_FLOOR_FF = 1.0


class Failure(Exception):
    pass


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise Failure(f"cannot quote for Tcl: {text!r}")
    return "{" + text + "}"


def modes(root):
    config_file = os.path.join(root, CONFIG)
    try:
        with open(config_file, "rb") as handle:
            config = tomllib.load(handle)
        found = [(mode["name"], [os.path.join(root, sdc) for sdc in mode["sdc"]]) for mode in config["mode"]]
        macros = [macro["name"] for macro in config.get("macro", [])]
    except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read the modes of {config_file}: {error}")
    for name, files in found:
        for sdc in files:
            if not os.path.isfile(sdc):
                raise Failure(f"mode {name}: no {sdc}")
    return found, macros


def libraries(corner, macros, liberty):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for voltage in VOLTAGES:
        for group, version in GROUPS.items():
            files.append(os.path.join(kit, f"asap7sc7p5t_{group}_{voltage}_{corner}_nldm_{version}"))
    for macro in macros:
        files.append(os.path.join(kit, f"{macro}.lib"))

    # sign-off times with its own copies of some kit libraries, kept under the kit's path
    chosen = []
    for path in files:
        copy = os.path.join(liberty, path.lstrip("/"))
        copy = copy[:-3] if copy.endswith(".gz") else copy
        chosen.append(copy if os.path.isfile(copy) else path)
    for path in chosen:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty file {path}")
    return chosen


def write_session(folder, settings):
    os.makedirs(folder, exist_ok=True)
    lines = []
    for key, value in settings.items():
        if isinstance(value, list):
            lines.append(f"set xtalk({key}) [list {' '.join(tcl_word(item) for item in value)}]")
        else:
            lines.append(f"set xtalk({key}) {tcl_word(str(value))}")
    lines.append(f"source {tcl_word(SESSION_TCL)}")
    script = os.path.join(folder, "session.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return script


def run_session(session):
    folder = session["folder"]
    log = os.path.join(folder, "session.log")
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", session["script"]]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"{session['label']}: timed out after {TIMEOUT_S} s (see {log})"
        except OSError as error:
            return f"{session['label']}: cannot start openroad: {error}"
    with open(log, errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit {result.returncode}"
        return f"{session['label']}: {detail} (see {log})"
    return None


def read_facts(path, label):
    facts = {"worst": {}, "annotation": {}, "endpoints": {}, "paths": [], "clock_nets": {}}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{label}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise ValueError("record after end")
                if kind == "worst" and len(fields) == 3:
                    facts["worst"][fields[1]] = float(fields[2])
                elif kind == "annotation" and len(fields) == 3:
                    facts["annotation"][fields[1]] = int(fields[2])
                elif kind == "endpoint" and len(fields) == 3:
                    slack = float(fields[2])
                    facts["endpoints"][fields[1]] = min(slack, facts["endpoints"].get(fields[1], slack))
                elif kind == "path" and len(fields) == 5:
                    if int(fields[1]) != len(facts["paths"]) + 1:
                        raise ValueError("path out of order")
                    facts["paths"].append({"slack": float(fields[2]), "end": fields[3], "start": fields[4], "nets": []})
                elif kind == "path_net" and len(fields) == 3:
                    facts["paths"][int(fields[1]) - 1]["nets"].append(fields[2])
                elif kind == "clock_net" and len(fields) == 3:
                    facts["clock_nets"][fields[1]] = fields[2]
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unknown record")
            except (ValueError, IndexError) as error:
                raise Failure(f"{label}: {path}:{number}: cannot read {line.strip()!r} ({error})")
    if not ended:
        raise Failure(f"{label}: {path} stops before its end record")
    if set(facts["worst"]) != {"max", "min"} or len(facts["annotation"]) != 2:
        raise Failure(f"{label}: {path} lacks a worst slack or the annotation counts")
    if not facts["endpoints"] or not facts["paths"]:
        raise Failure(f"{label}: {path} holds no timed endpoint")
    return facts


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def coupling_by_net(path):
    """Coupling and total capacitance (fF) of every net."""
    units = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    scale = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            try:
                if head == "*C_UNIT":
                    if fields[2] not in units:
                        raise ValueError("unknown unit")
                    scale = float(fields[1]) * units[fields[2]]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    if scale is None:
                        raise ValueError("no *C_UNIT ahead of the first net")
                    name = names.get(fields[1], fields[1])
                    net = nets[unescape(name)] = [0.0, float(fields[2]) * scale]
                    section = "net"
                elif head == "*CAP":
                    section = "cap"
                elif head in ("*PORTS", "*CONN", "*RES", "*INDUC"):
                    section = head
                elif head == "*END":
                    section, net = None, None
                elif section == "map" and head.startswith("*") and len(fields) == 2:
                    names[head] = fields[1]
                elif section == "cap":
                    if len(fields) == 4:
                        net[0] += float(fields[3]) * scale
                    elif len(fields) != 3:
                        raise ValueError("capacitance line")
                elif section in ("*PORTS", "*CONN", "*RES", "*INDUC") or section is None and head.startswith("*"):
                    pass
                else:
                    raise ValueError("unexpected line")
            except (ValueError, IndexError, TypeError) as error:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r} ({error})")
    if not nets:
        raise Failure(f"{path}: no *D_NET")
    return nets


def scale_spef(source, target, factor):
    """Copy of an extraction with every coupling capacitance times factor."""
    with open(source) as reading, open(target + ".part", "w") as writing:
        block = []
        for number, line in enumerate(reading, 1):
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                block, section, coupling = [line], None, 0.0
                continue
            if not block:
                writing.write(line)
                continue
            if fields and fields[0].startswith("*") and not fields[0][1:2].isdigit():
                section = fields[0]
            elif section == "*CAP" and len(fields) == 4:
                try:
                    value = float(fields[3])
                except ValueError:
                    raise Failure(f"{source}:{number}: cannot read {line.strip()!r}")
                coupling += value
                line = f"{fields[0]} {fields[1]} {fields[2]} {value * factor:.6g}\n"
            block.append(line)
            if section == "*END":
                head = block[0].split()
                total = float(head[2]) + (factor - 1.0) * coupling
                block[0] = f"{head[0]} {head[1]} {total:.6g}\n"
                writing.writelines(block)
                block = []
        if block:
            raise Failure(f"{source}: the last net has no *END")
    os.replace(target + ".part", target)


def signoff_figures(report):
    try:
        with open(report) as handle:
            return json.load(handle)["figures"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise Failure(f"cannot read sign-off figures from {report}: {error}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()[:12]


def share(values):
    coupling, total = values
    return coupling / total if total > 0 else 0.0


def net_rows(names, nets, clock_nets, counts=None):
    rows = []
    for name in names:
        coupling, total = nets[name]
        rule = clock_nets.get(name)
        label = "" if rule is None else "yes" if rule == "-" else rule
        row = [name, label, f"{coupling:.3f}", f"{total:.3f}", f"{100 * share(nets[name]):.1f}"]
        rows.append(row + [str(counts[name])] if counts else row)
    return rows


def bound_keys(factors):
    keys = [(f"x{factor:.1f}", f"{factor:.1f}") for factor in factors[1:]]
    return keys + [("split", f"{LATE_EARLY[0]:.1f} late, {LATE_EARLY[1]:.1f} early")]


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)] if rows else [len(h) for h in headings]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [headings] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 2 when a session could not be run or read, or "
                                     "the nominal run misses sign-off. A negative slack at a bound exits 0.")
    parser.add_argument("odb", help="final layout (eco/6_final.odb)")
    parser.add_argument("parasitics", help="sign-off parasitics folder with SS.spef and FF.spef")
    parser.add_argument("work", help="work folder")
    parser.add_argument("--liberty", help="sign-off liberty folder (default: beside the parasitics folder)")
    parser.add_argument("--signoff-report", help="sign-off report.json (default: beside the parasitics folder)")
    parser.add_argument("--root", default=ROOT, help="checkout whose sign-off configuration and constraints are read "
                        "(default: this script's)")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="parallel sessions, one thread each")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed at each bound")
    parser.add_argument("--tolerance-ps", type=float, default=2.0, help="nominal against sign-off")
    arguments = parser.parse_args()

    signoff_folder = os.path.dirname(os.path.abspath(arguments.parasitics))
    liberty = os.path.abspath(arguments.liberty or os.path.join(signoff_folder, "liberty"))
    report_json = os.path.abspath(arguments.signoff_report or os.path.join(signoff_folder, "report.json"))
    work = os.path.abspath(arguments.work)
    root = os.path.abspath(arguments.root)
    odb = os.path.abspath(arguments.odb)
    os.makedirs(work, exist_ok=True)

    try:
        for path in (odb, SESSION_TCL):
            if not os.path.isfile(path):
                raise Failure(f"no {path}")
        if not os.path.isdir(liberty):
            raise Failure(f"no sign-off liberty folder {liberty}")
        mode_list, macros = modes(root)

        # every session reads one snapshot of the constraints, which can change in the checkout meanwhile
        snapshots = []
        for mode, files in mode_list:
            folder = os.path.join(work, "constraints", mode)
            os.makedirs(folder, exist_ok=True)
            copies_of_mode = []
            for sdc in files:
                copy = os.path.join(folder, os.path.basename(sdc))
                if copy in copies_of_mode:
                    raise Failure(f"mode {mode}: two constraint files named {os.path.basename(sdc)}")
                shutil.copyfile(sdc, copy)
                copies_of_mode.append(copy)
            snapshots.append((mode, copies_of_mode))
        sources = dict(mode_list)
        mode_list = snapshots
        figures = signoff_figures(report_json)

        sessions = []
        copies = {}

        def extraction(spef, corner, factor):
            if factor in OWN_FACTORS:
                return spef, factor
            copy = os.path.join(work, "parasitics", f"{corner}_x{factor:.1f}.spef")
            copies[copy] = (spef, factor)
            return copy, 1.0

        for corner, role, side, factors in BOUNDS:
            spef = os.path.join(os.path.abspath(arguments.parasitics), f"{corner}.spef")
            if not os.path.isfile(spef):
                raise Failure(f"no {spef}")
            library_files = libraries(corner, macros, liberty)
            for mode, sdc in mode_list:
                # (key, late extraction and factor, early extraction and factor)
                runs = [(f"x{factor:.1f}", extraction(spef, corner, factor), None) for factor in factors]
                runs.append(("split", extraction(spef, corner, LATE_EARLY[0]), extraction(spef, corner, LATE_EARLY[1])))
                if (mode, corner) == CONTROL[:2]:
                    copy = os.path.join(work, "parasitics", f"{corner}_x{CONTROL[2]:.1f}.spef")
                    copies[copy] = (spef, CONTROL[2])
                    runs.append((f"x{CONTROL[2]:.1f}/copy", (copy, 1.0), None))
                for key, late, early in runs:
                    label = f"{mode}/{corner}/{key}"
                    folder = os.path.join(work, *label.split("/"))
                    facts = os.path.join(folder, "facts.tsv")
                    if os.path.exists(facts):
                        os.remove(facts)
                    settings = {"odb": odb, "libraries": library_files, "spef": late[0], "factor": f"{late[1]:.1f}",
                                "constraints": sdc, "root": root, "corner": corner, "role": role, "mode": mode,
                                "side": side, "paths": arguments.paths, "facts": facts}
                    if early:
                        settings.update({"early_spef": early[0], "early_factor": f"{early[1]:.1f}"})
                    sessions.append({"label": label, "key": key, "folder": folder, "facts": facts, "mode": mode,
                                     "corner": corner, "side": side, "spef": spef, "late": late, "early": early,
                                     "libraries": library_files, "sdc": sdc, "script": write_session(folder, settings)})

        os.makedirs(os.path.join(work, "parasitics"), exist_ok=True)
        for target, (source, factor) in copies.items():
            print(f"crosstalk: {os.path.basename(target)}, coupling times {factor:.1f}", flush=True)
            scale_spef(source, target, factor)

        print(f"crosstalk: {len(sessions)} sessions, {arguments.jobs} at a time", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            problems = [problem for problem in pool.map(run_session, sessions) if problem]
        if problems:
            raise Failure("; ".join(problems))
        for session in sessions:
            session["result"] = read_facts(session["facts"], session["label"])

        spefs = sorted({session["spef"] for session in sessions})
        nets = coupling_by_net(spefs[0])
        for other in spefs[1:]:
            if digest(other) != digest(spefs[0]):
                raise Failure(f"{other} differs from {spefs[0]}, and the screen reads one extraction")

        clock_nets = {}
        for session in sessions:
            for name, rule in session["result"]["clock_nets"].items():
                clock_nets[name] = rule
        for name in nets:
            if CLOCK_NAME.match(name) and name not in clock_nets:
                clock_nets[name] = "-"
        for session in sessions:
            for path in session["result"]["paths"]:
                missing = [name for name in path["nets"] if name not in nets]
                if missing:
                    raise Failure(f"{session['label']}: nets on a worst path are not in the SPEF: {' '.join(missing[:5])}")
    except Failure as error:
        print(f"crosstalk: FAILED: {error}", file=sys.stderr)
        return 2

    lines = []
    out = lines.append
    out("Crosstalk bound")
    out("")
    out(f"layout       {odb}")
    for spef in spefs:
        out(f"parasitics   {spef} (sha1 {digest(spef)})")
    for mode, sdc in mode_list:
        out(f"constraints  {mode}: {' '.join(sources[mode])} (sha1 {' '.join(digest(path) for path in sdc)} as read)")
    out(f"sign-off     {report_json}")
    out("")
    out("Sessions (one openroad session each, one thread)")
    rows = []
    for session in sessions:
        rows.append([session["label"], "all" if session["early"] is None else "late", session["late"][0], f"{session['late'][1]:.1f}"])
        if session["early"]:
            rows.append(["", "early", session["early"][0], f"{session['early'][1]:.1f}"])
    lines.extend(table(["session", "paths", "extraction read", "read_spef factor"], rows))
    out("")
    for corner in sorted({session["corner"] for session in sessions}):
        files = next(session["libraries"] for session in sessions if session["corner"] == corner)
        out(f"liberty {corner}")
        lines.extend(f"  {path}" for path in files)
    out("")

    by_label = {(s["mode"], s["corner"], s["key"]): s["result"] for s in sessions}
    failed = False
    out("Control of the scaled copy")
    rows = []
    for session in sessions:
        if session["key"].endswith("/copy"):
            own = by_label[(session["mode"], session["corner"], session["key"].split("/")[0])]
            for side in ("max", "min"):
                difference = 1e3 * (session["result"]["worst"][side] - own["worst"][side])
                agrees = abs(difference) <= CONTROL_TOLERANCE_PS
                failed |= not agrees
                rows.append([session["label"], CHECK[side], f"{own['worst'][side]:.6f}", f"{session['result']['worst'][side]:.6f}",
                             f"{difference:+.2f}", "ok" if agrees else "FAIL"])
    lines.extend(table(["session", "check", "timer's factor ns", "scaled copy ns", "diff ps", ""], rows))
    out("")
    out("Nominal (factor 1.0) against sign-off")
    rows = []
    for corner, role, side, factors in BOUNDS:
        for mode, _ in mode_list:
            key = f"{CHECK[side]}_slack_{mode}_{corner}_ns"
            nominal = by_label[(mode, corner, "x1.0")]["worst"][side]
            if key not in figures:
                rows.append([mode, CHECK[side], corner, "missing", f"{nominal:.6f}", "", "FAIL"])
                failed = True
                continue
            difference = 1e3 * (nominal - figures[key])
            agrees = abs(difference) <= arguments.tolerance_ps
            failed |= not agrees
            rows.append([mode, CHECK[side], corner, f"{figures[key]:.6f}", f"{nominal:.6f}", f"{difference:+.2f}",
                         "ok" if agrees else "FAIL"])
    lines.extend(table(["mode", "check", "corner", "sign-off ns", "nominal ns", "diff ps", ""], rows))
    out("")

    out("Bounds")
    rows = []
    for corner, role, side, factors in BOUNDS:
        for mode, _ in mode_list:
            nominal = by_label[(mode, corner, "x1.0")]
            for key, title in bound_keys(factors):
                bound = by_label[(mode, corner, key)]
                failing = sum(1 for slack in bound["endpoints"].values() if slack < 0)
                nominal_failing = sum(1 for slack in nominal["endpoints"].values() if slack < 0)
                rows.append([mode, CHECK[side], corner, title, f"{nominal['worst'][side]:.6f}",
                             f"{bound['worst'][side]:.6f}", f"{1e3 * (bound['worst'][side] - nominal['worst'][side]):+.1f}",
                             str(nominal_failing), str(failing), str(len(bound["endpoints"]))])
    lines.extend(table(["mode", "check", "corner", "factor", "worst at 1.0 ns", "worst at bound ns", "change ps",
                        "failing at 1.0", "failing at bound", "endpoints"], rows))
    out("")
    out("Unannotated drivers (as report_parasitic_annotation counts them)")
    rows = [[s["label"], str(s["result"]["annotation"]["unannotated"]), str(s["result"]["annotation"]["partially_unannotated"])]
            for s in sessions]
    lines.extend(table(["session", "unannotated", "partially"], rows))
    out("")

    clock_total = [sum(nets[name][index] for name in clock_nets if name in nets) for index in (0, 1)]
    all_total = [sum(values[index] for values in nets.values()) for index in (0, 1)]
    out("Coupling in the extraction")
    lines.extend(table(["nets", "count", "coupling fF", "total fF", "share %"], [
        ["all", str(len(nets)), f"{all_total[0]:.1f}", f"{all_total[1]:.1f}", f"{100 * share(all_total):.1f}"],
        ["clock", str(sum(1 for name in clock_nets if name in nets)), f"{clock_total[0]:.1f}", f"{clock_total[1]:.1f}",
         f"{100 * share(clock_total):.1f}"]]))
    out("")
    out(f"The share ranking leaves out nets under {SHARE_FLOOR_FF} fF in total. The clock column gives the")
    out("net's non-default rule, 'yes' for a clock net without one.")
    out("")

    clock_names = [name for name in clock_nets if name in nets]
    heading = ["net", "clock", "coupling fF", "total fF", "share %"]
    ranked = sorted((name for name in clock_names if nets[name][1] >= SHARE_FLOOR_FF), key=lambda n: -share(nets[n]))
    out(f"Clock nets by coupling share (top {TOP} of {len(ranked)})")
    lines.extend(table(heading, net_rows(ranked[:TOP], nets, clock_nets)))
    out("")
    ranked = sorted(clock_names, key=lambda n: -nets[n][0])
    out(f"Clock nets by coupling (top {TOP})")
    lines.extend(table(heading, net_rows(ranked[:TOP], nets, clock_nets)))
    out("")
    ranked = sorted((name for name in nets if nets[name][1] >= SHARE_FLOOR_FF), key=lambda n: -share(nets[n]))
    out(f"All nets by coupling share (top {TOP} of {len(ranked)})")
    lines.extend(table(heading, net_rows(ranked[:TOP], nets, clock_nets)))
    out("")
    ranked = sorted(nets, key=lambda n: -nets[n][0])
    out(f"All nets by coupling (top {TOP})")
    lines.extend(table(heading, net_rows(ranked[:TOP], nets, clock_nets)))
    out("")

    rules = {}
    for name in clock_names:
        rules.setdefault(clock_nets[name], []).append(name)
    out("Clock nets by wiring rule")
    rows = []
    for rule, names in sorted(rules.items()):
        coupling = sum(nets[name][0] for name in names)
        total = sum(nets[name][1] for name in names)
        shares = sorted(share(nets[name]) for name in names)
        rows.append([rule, str(len(names)), f"{coupling:.1f}", f"{total:.1f}", f"{100 * share((coupling, total)):.1f}",
                     f"{100 * shares[-1]:.1f}"])
    lines.extend(table(["rule", "nets", "coupling fF", "total fF", "share %", "highest share %"], rows))
    out("")

    for corner, role, side, factors in BOUNDS:
        for mode, _ in mode_list:
            for key, title in bound_keys(factors):
                bound = by_label[(mode, corner, key)]
                nominal = by_label[(mode, corner, "x1.0")]
                out(f"Worst {CHECK[side]} paths, {mode} at {corner}, factor {title}")
                rows = []
                counts = {}
                for rank, path in enumerate(bound["paths"], 1):
                    before = nominal["endpoints"].get(path["end"])
                    rows.append([str(rank), f"{path['slack']:.6f}", "-" if before is None else f"{before:.6f}",
                                 path["end"], path["start"]])
                    for name in path["nets"]:
                        counts[name] = counts.get(name, 0) + 1
                lines.extend(table(["rank", "slack ns", "at 1.0 ns", "endpoint", "startpoint"], rows))
                out("")
                ranked = sorted(counts, key=lambda n: (-share(nets[n]), n))
                out(f"Nets on these paths by coupling share (top {TOP} of {len(ranked)})")
                lines.extend(table(heading + ["paths"], net_rows(ranked[:TOP], nets, clock_nets, counts)))
                out("")

    report = os.path.join(work, "crosstalk.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "nets.tsv"), "w") as handle:
        handle.write("net\tclock\tcoupling_ff\ttotal_ff\tshare\n")
        for name in sorted(nets, key=lambda n: -nets[n][0]):
            coupling, total = nets[name]
            handle.write(f"{name}\t{clock_nets.get(name, '')}\t{coupling:.4f}\t{total:.4f}\t{share(nets[name]):.4f}\n")
    print("\n".join(lines))

    if failed:
        print(f"crosstalk: FAILED: the nominal run is more than {arguments.tolerance_ps} ps from sign-off, "
              f"or the scaled copy disagrees with the timer's factor", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
