#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_UM = 5.0
REGISTER = re.compile(r"^(SDFH|DFF)")
TIME_LIMIT = 1800

DUMP_TCL = """
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "CORE $dbu [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    lassign [$inst getLocation] x y
    puts "SPARE $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]\
      [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "INPUT $name [[$iterm getMTerm] getName] - - - -"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]" }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { lappend drivers "port/[$port getName]" }
      }
      puts "INPUT $name [[$iterm getMTerm] getName] [$net getName] [$net isDoNotTouch]\
        [llength [$net getITerms]] [expr {[llength $drivers] ? [join $drivers ,] : "-"}]"
    }
    continue
  }
  if {![$inst isPlaced] || [$master isBlock]} continue
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { incr pins }
  }
  set box [$inst getBBox]
  set unit [expr {[string first . $name] < 0 ? "-" : [lindex [split $name .] 0]}]
  puts "CELL [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pins $unit"
}
puts END
"""


class MeasureError(Exception):
    pass


def read_mix(path):
    cells, units, settings = [], [], {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) == 3 and words[2].isdigit():
            cells.append((words[1], int(words[2])))
        elif words[0] == "unit" and len(words) == 2:
            units.append(words[1])
        elif len(words) == 2:
            settings[words[0]] = words[1]
        else:
            raise MeasureError(f"{path}:{number}: cannot read '{line}'")
    for key in ("suffix", "registers_per_cluster", "regions", "region_registers", "density_bin_um", "tie_fanout"):
        if key not in settings:
            raise MeasureError(f"{path} sets no {key}")
    if not cells or not units:
        raise MeasureError(f"{path} lists no cells or no units")
    return cells, units, settings


def read_table(path, columns):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error}")
    if not rows:
        raise MeasureError(f"{path} holds no rows")
    for row in rows:
        if None in row.values() or any(column not in row for column in columns):
            raise MeasureError(f"{path}: cannot read the row {row}")
    return rows


def dump(odb, work):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "spare_cells.tcl")
    log = os.path.join(work, "spare_cells.log")
    with open(script, "w") as stream:
        stream.write(DUMP_TCL)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=TIME_LIMIT,
                                env={**os.environ, "SPARE_ODB": os.path.abspath(odb)})
    except subprocess.TimeoutExpired:
        raise MeasureError(f"openroad took more than {TIME_LIMIT} s on {odb}")
    except OSError as error:
        raise MeasureError(f"cannot run openroad: {error}")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise MeasureError(f"openroad could not read {odb}, see {log}\n{result.stderr[-1500:]}")

    layout = {"spares": {}, "inputs": defaultdict(list), "cells": [], "core": None}
    for line in lines[:lines.index("END")]:
        words = line.split()
        if not words or not words[0].isupper() or words[0] not in ("CORE", "SPARE", "INPUT", "CELL"):
            continue
        try:
            if words[0] == "CORE" and len(words) == 6:
                layout["dbu"] = int(words[1])
                layout["core"] = tuple(int(word) for word in words[2:])
            elif words[0] == "SPARE" and len(words) == 7:
                layout["spares"][words[1]] = {"master": words[2], "x": float(words[3]), "y": float(words[4]),
                                              "status": words[5], "dont_touch": words[6] == "1"}
            elif words[0] == "INPUT" and len(words) == 7:
                layout["inputs"][words[1]].append({
                    "pin": words[2], "net": None if words[3] == "-" else words[3],
                    "net_dont_touch": words[4] == "1", "pins": 0 if words[5] == "-" else int(words[5]),
                    "drivers": [] if words[6] == "-" else words[6].split(",")})
            elif words[0] == "CELL" and len(words) == 6:
                layout["cells"].append((int(words[2]), int(words[3]), int(words[4]), words[1], words[5]))
            else:
                raise ValueError
        except ValueError:
            raise MeasureError(f"cannot read the line '{line}' of {log}")
    if layout["core"] is None:
        raise MeasureError(f"no core area in {log}")
    return layout


def expected_clusters(layout, units, settings):
    """Clusters of each unit by region of the clock tree, as the insertion counts them, from the
    functional registers on the layout. Returns the counts and the registers by unit and region."""
    x0, _, x1, _ = layout["core"]
    regions = int(settings["regions"])
    width = (x1 - x0) / regions
    registers = defaultdict(Counter)
    for x, _, _, master, unit in layout["cells"]:
        if unit in units and REGISTER.match(master):
            registers[unit][min(regions - 1, int((x - x0) / width))] += 1
    wanted = {}
    for unit in units:
        parts = [count for count in registers[unit].values() if count >= int(settings["region_registers"])]
        if not parts:
            parts = [sum(registers[unit].values())]
        wanted[unit] = sum(max(1, math.floor(count / int(settings["registers_per_cluster"]) + 0.5))
                           for count in parts)
    return wanted, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="final database")
    parser.add_argument("manifest", help="spare_cells.tsv written at insertion")
    parser.add_argument("--clusters", help="spare_clusters.tsv written at insertion (default: beside the manifest)")
    parser.add_argument("--placed", help="database of the insertion, whose registers set the clusters "
                        "(default: 3_3_place_gp.odb beside the manifest)")
    parser.add_argument("--mix", default=os.path.join(ROOT, "flow/spare_mix.txt"))
    parser.add_argument("--used", help="file naming the spares that a metal-only change has used, one a line; "
                        "their inputs are no longer tied and their dont_touch may be cleared")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/spare_cells"))
    arguments = parser.parse_args()
    clusters_path = arguments.clusters or os.path.join(os.path.dirname(arguments.manifest), "spare_clusters.tsv")
    placed_path = arguments.placed or os.path.join(os.path.dirname(arguments.manifest), "3_3_place_gp.odb")

    try:
        for path in (arguments.odb, arguments.manifest, clusters_path, placed_path, arguments.mix) + \
                ((arguments.used,) if arguments.used else ()):
            if not os.path.isfile(path):
                raise MeasureError(f"{path} does not exist")
        used = set(open(arguments.used).read().split()) if arguments.used else set()
        mix, units, settings = read_mix(arguments.mix)
        manifest = read_table(arguments.manifest, ("name", "master", "cluster", "x_um", "y_um"))
        clusters = read_table(clusters_path, ("cluster", "unit", "registers", "spot_x_um", "spot_y_um", "bin_pins",
                                              "box_x0_um", "box_y0_um", "box_x1_um", "box_y1_um"))
        layout = dump(arguments.odb, os.path.join(arguments.work, "final"))
        if not layout["spares"]:
            raise MeasureError(f"{arguments.odb} holds no spare cells")
        placed = layout if os.path.samefile(placed_path, arguments.odb) else \
            dump(placed_path, os.path.join(arguments.work, "placed"))
        places = {row["name"]: (row["master"], row["cluster"], float(row["x_um"]), float(row["y_um"]))
                  for row in manifest}
        boxes = {row["cluster"]: tuple(float(row[key]) for key in ("box_x0_um", "box_y0_um", "box_x1_um", "box_y1_um"))
                 for row in clusters}
    except (MeasureError, ValueError) as error:
        print(f"spare cells: not measured: {error}")
        return 2

    misses = []
    suffix = settings["suffix"]
    fanout = int(settings["tie_fanout"])
    spares = layout["spares"]

    # Clusters against the units' registers where the insertion counted them. They move after global
    # placement, and on release 1.2's final layout the resampler's would call for one cluster more.
    wanted, registers = expected_clusters(placed, units, settings)
    by_unit = Counter(row["unit"] for row in clusters)
    for unit in units:
        if by_unit[unit] != wanted[unit]:
            per_region = ", ".join(f"region {region} {count}" for region, count in sorted(registers[unit].items()))
            misses.append(f"unit {unit} has {by_unit[unit]} clusters, its registers ({per_region}) call for "
                          f"{wanted[unit]}")
    for cluster in sorted(set(row["cluster"] for row in manifest) - set(boxes)):
        misses.append(f"cluster {cluster} of the manifest is missing from {clusters_path}")

    # every cell of the mix in every cluster, by the names that the insertion gives
    expected = {}
    for row in clusters:
        for cell, count in mix:
            for n in range(1, count + 1):
                expected[f"spare_{row['cluster']}_{cell}_{n}"] = (cell + suffix, row["cluster"])
    for name in sorted(set(expected) - set(places)):
        misses.append(f"{name} is missing from the manifest" + ("" if name in spares else " and from the layout"))
    for name, (master, cluster, _, _) in sorted(places.items()):
        if "_tie_" not in name and name not in expected:
            misses.append(f"{name} ({master}) of the manifest is not in the mix of cluster {cluster}")
    for name in sorted(set(spares) - set(places)):
        misses.append(f"{name} ({spares[name]['master']}) is on the layout but not in the manifest")

    # each cell of the manifest against the layout
    moved = []
    for name, (master, cluster, x, y) in sorted(places.items()):
        if name not in spares:
            misses.append(f"{name} ({master}, cluster {cluster}) is missing from the layout")
            continue
        cell = spares[name]
        if cell["master"] != master:
            misses.append(f"{name} is resized: {cell['master']} on the layout, {master} at insertion")
        if not cell["dont_touch"] and name not in used:
            misses.append(f"{name} is not dont_touch")
        distance = math.hypot(cell["x"] - x, cell["y"] - y)
        moved.append((distance, name))
        if distance > TOLERANCE_UM:
            misses.append(f"{name} is moved {distance:.2f} um from its place at insertion "
                          f"({x:.2f}, {y:.2f}) to ({cell['x']:.2f}, {cell['y']:.2f})")
        left, bottom, right, top = boxes.get(cluster, (x, y, x, y))
        if not (left - TOLERANCE_UM <= cell["x"] <= right + TOLERANCE_UM
                and bottom - TOLERANCE_UM <= cell["y"] <= top + TOLERANCE_UM):
            misses.append(f"{name} is moved out of cluster {cluster}: ({cell['x']:.2f}, {cell['y']:.2f}) lies outside "
                          f"its box ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) grown by {TOLERANCE_UM:g} um")

    # every input of every spare held by a tie driver of its own cluster
    ties = {name for name in places if "_tie_" in name}
    for name in sorted(ties & set(spares)):
        if not spares[name]["master"].startswith("TIELO"):
            misses.append(f"tie driver {name} is a {spares[name]['master']}, not a TIELO cell")
    for name in sorted(used - set(places)):
        misses.append(f"{name} is named as used but is no spare of the manifest")
    for name in sorted(set(places) - ties - used):
        if name not in spares:
            continue
        cluster = places[name][1]
        for pin in layout["inputs"][name]:
            driver = pin["drivers"][0].split("/")[0] if len(pin["drivers"]) == 1 else None
            if pin["net"] is None:
                misses.append(f"{name}/{pin['pin']} is open, not tied")
            elif driver is None or driver not in ties or places[driver][1] != cluster:
                misses.append(f"{name}/{pin['pin']} is driven by {' and '.join(pin['drivers']) or 'nothing'} "
                              f"on net {pin['net']}, not by a tie driver of cluster {cluster}")
            else:
                if not pin["net_dont_touch"]:
                    misses.append(f"tie net {pin['net']} of cluster {cluster} is not dont_touch")
                if pin["pins"] - 1 > fanout:
                    misses.append(f"tie net {pin['net']} holds {pin['pins'] - 1} loads, the limit is {fanout}")
    misses = list(dict.fromkeys(misses))

    # report by type and by cluster
    present = [name for name in places if name in spares and name not in ties]
    by_type = Counter(spares[name]["master"] for name in present)
    print(f"spare cells: {len(present)} spare cells and {len(ties & set(spares))} tie drivers in "
          f"{len(boxes)} clusters on {arguments.odb}, {len(used)} of the spares used by a change")
    for master, count in sorted(by_type.items()):
        print(f"  {master:24s} {count:4d}")

    # clusters, with the pin count of the spot's bin at global placement and now
    dbu = layout["dbu"]
    x0, y0, _, _ = layout["core"]
    size = round(float(settings["density_bin_um"]) * dbu)
    pins = Counter()
    for x, y, count, _, _ in layout["cells"]:
        pins[((x - x0) // size, (y - y0) // size)] += count
    centres = {}
    print(f"  {'cluster':16s} {'registers':>9s} {'region':>6s} {'cells':>5s} {'spot (um)':>16s} {'max move':>8s} "
          f"{'pins/bin at gp':>14s} {'pins/bin now':>12s}")
    width = (layout["core"][2] - x0) / int(settings["regions"])
    for row in clusters:
        cluster = row["cluster"]
        members = [name for name, place in places.items() if place[1] == cluster and name in spares]
        spot = (float(row["spot_x_um"]), float(row["spot_y_um"]))
        now = pins[((round(spot[0] * dbu) - x0) // size, (round(spot[1] * dbu) - y0) // size)]
        drift = max((distance for distance, name in moved if name in members), default=0.0)
        if members:
            centres[cluster] = (sum(spares[name]["x"] for name in members) / len(members),
                                sum(spares[name]["y"] for name in members) / len(members), row["unit"])
        print(f"  {cluster:16s} {row['registers']:>9s} {int((spot[0] * dbu - x0) // width):6d} {len(members):5d} "
              f"({spot[0]:6.2f}, {spot[1]:5.2f}) {drift:8.2f} {row['bin_pins']:>14s} {now:12d}")

    # registers by unit and region, and each register's distance to the nearest cluster
    print(f"  {'unit':12s} {'registers by region at insertion':48s} {'clusters':>8s} {'nearest mean':>12s} "
          f"{'nearest max':>11s} {'own max':>8s}")
    farthest = 0.0
    for unit in units:
        distances = []
        own = []
        for x, y, _, master, register_unit in layout["cells"]:
            if register_unit != unit or not REGISTER.match(master) or not centres:
                continue
            x, y = x / dbu, y / dbu
            distances.append(min(math.hypot(x - cx, y - cy) for cx, cy, _ in centres.values()))
            own.append(min((math.hypot(x - cx, y - cy) for cx, cy, owner in centres.values() if owner == unit),
                           default=math.inf))
        farthest = max([farthest] + distances)
        regions = " ".join(f"{region}:{count}" for region, count in sorted(registers[unit].items()))
        print(f"  {unit:12s} {regions:48s} {by_unit[unit]:8d} {statistics.fmean(distances) if distances else 0:12.1f} "
              f"{max(distances, default=0):11.1f} {max(own, default=0):8.1f}")
    print(f"FIGURE spare_cells {len(present)}")
    print(f"FIGURE spare_flops {sum(1 for name in present if spares[name]['master'].startswith('SDFH'))}")
    print(f"FIGURE spare_max_move_um {max((distance for distance, _ in moved), default=0.0):.2f}")
    print(f"FIGURE spare_clusters {len(boxes)}")
    print(f"FIGURE register_to_spare_max_um {farthest:.1f}")

    for miss in misses:
        print(f"spare cells: MISS {miss}")
    if misses:
        print(f"spare cells: {len(misses)} misses")
        return 1
    print("spare cells: every spare is in place, of its size, dont_touch and tied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
