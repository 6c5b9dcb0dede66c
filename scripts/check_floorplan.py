#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0
ASPECT_TOLERANCE = 0.2
CENTRE_GAP = 30.0
CHANNEL = 8.0
KEEP_OUT = 1.0
ROUTING_LAYERS = ("M2", "M7")
SCAN_CHAINS = 8
PIN_SIDES = [
    (r"pi_", "north", "M5"),
    (r"po_", "south", "M5"),
    (r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "west", "M4"),
]
LINE_MACRO = "fakeram_256x64"
GRID_MACRO = "fakeram7_256x32"
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
SPARE_PREFIX = "spare_"
SCAN_FLOP_INPUTS = ("CLK", "D", "SI", "SE")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(flow_home):
    sizes = {}
    for path in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": []}
    section = None
    record = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]),
                                   int(words[7]) * float(words[11]), words[2]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            record += " " + line.strip()
            if record.rstrip().endswith(";"):
                add_record(design, section, record.split())
                record = ""
    return design


def add_record(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        status = next((w for w in words if w in ("PLACED", "FIXED")), None)
        location = None
        orientation = None
        if status:
            at = words.index(status)
            location = (float(words[at + 2]), float(words[at + 3]))
            orientation = DEF_ORIENTATIONS[words[at + 5]]
        design["components"][name] = {"master": words[2], "status": status,
                                      "location": location, "orientation": orientation}
    elif section == "PINS":
        if "LAYER" not in words or not any(w in ("PLACED", "FIXED") for w in words):
            return
        layer = words[words.index("LAYER") + 1]
        at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED"))
        design["pins"][name] = {"layer": layer,
                                "location": (float(words[at + 2]), float(words[at + 3]))}
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"].append((name, connections))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written after the power grid")
    parser.add_argument("--placed", required=True, help="DEF written after global placement")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    misses = []
    settings = read_settings(arguments.config)
    sizes = read_sizes(arguments.flow_home)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    units = placed["units"]

    # settings
    if settings.get("CORE_UTILIZATION") != str(round(UTILIZATION * 100)):
        misses.append(f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, "
                      f"the target is {round(UTILIZATION * 100)}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers[1] != ROUTING_LAYERS[1] or layers[0] not in ("M1", ROUTING_LAYERS[0]):
        misses.append(f"settings: signals route on {layers[0]} to {layers[1]}, "
                      f"the target is M1 to {ROUTING_LAYERS[1]}")
    if settings.get("SCAN_CHAINS") != str(SCAN_CHAINS):
        misses.append(f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the target is {SCAN_CHAINS}")

    # utilization at the floorplan, taps left out
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows))
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1])
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in floorplan["components"].values() if not c["master"].startswith("TAPCELL"))
    # Spare cells come in after global placement, so their area is taken from the placed design, and
    # the target holds with them.
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for name, c in placed["components"].items() if name.startswith(SPARE_PREFIX))
    utilization = (used + spare_area) / core_area
    print(f"check floorplan: utilization at the floorplan {utilization:.3f} with spares ({spare_area:.1f} um2), "
          f"{used / core_area:.3f} without, core {core_area:.0f} um2")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization at the floorplan is {utilization:.3f}, the target is {UTILIZATION}")
    die = placed["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        misses.append(f"die aspect is {aspect:.2f}:1, the target is {ASPECT:.0f}:1 east-west")

    # macros: one row against the north edge, unrotated, pin edges facing the centre gap
    macros = {name: c for name, c in placed["components"].items()
              if c["master"] in (LINE_MACRO, GRID_MACRO)}
    boxes = {}
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        x, y = macro["location"]
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
        if macro["status"] != "FIXED":
            misses.append(f"macro {name} is not fixed")
        if macro["orientation"] not in ("R0", "MY"):
            misses.append(f"macro {name} is oriented {macro['orientation']}, it must stay R0 or MY")
        if core[3] / units - boxes[name][3] > row_height / units:
            misses.append(f"macro {name} ends {core[3] / units - boxes[name][3]:.2f} um below the north edge of the core")
    if len([m for m in macros.values() if m["master"] == LINE_MACRO]) != 9:
        misses.append("the design does not hold nine line macros")
    west = [n for n in macros if macros[n]["orientation"] == "MY"]
    east = [n for n in macros if macros[n]["orientation"] == "R0"]
    if west and east:
        gap = min(boxes[n][0] for n in east) - max(boxes[n][2] for n in west)
        print(f"check floorplan: centre gap {gap:.2f} um, {len(west)} macros west of it, {len(east)} east")
        if abs(gap - CENTRE_GAP) > 2:
            misses.append(f"the centre gap is {gap:.2f} um, the target is {CENTRE_GAP} um")
        if max(boxes[n][2] for n in west) > min(boxes[n][0] for n in east):
            misses.append("mirrored macros stand east of unmirrored ones, so pin edges face away from the centre")
    for name, box in boxes.items():
        facing_east = macros[name]["orientation"] == "MY"
        edge = box[2] if facing_east else box[0]
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            distance = other_box[0] - edge if facing_east else edge - other_box[2]
            if -1e-3 < distance < CHANNEL - 0.5:
                misses.append(f"macro {name} has {distance:.2f} um in front of its pins, the target is {CHANNEL} um")

    # keep-out: no row within reach of a macro
    for x, y, length, _ in rows:
        for name, box in boxes.items():
            if (x / units < box[2] + KEEP_OUT - 1e-3 and (x + length) / units > box[0] - KEEP_OUT + 1e-3
                    and y / units < box[3] + KEEP_OUT - 1e-3 and (y + row_height) / units > box[1] - KEEP_OUT + 1e-3):
                misses.append(f"a row at {x / units:.2f} {y / units:.2f} um enters the keep-out of macro {name}")
                break

    # pins
    for name, pin in placed["pins"].items():
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        for pattern, wanted_side, wanted_layer in PIN_SIDES:
            if re.match(pattern, name):
                if side != wanted_side or pin["layer"] != wanted_layer:
                    misses.append(f"pin {name} is on the {side} edge on {pin['layer']}, "
                                  f"the target is the {wanted_side} edge on {wanted_layer}")
                if wanted_side == "north" and west and east and not (
                        max(boxes[n][2] for n in west) < x / units < min(boxes[n][0] for n in east)):
                    misses.append(f"pin {name} is not in the centre gap")

    # scan chains
    cells = placed["components"]
    loads = {}
    drivers = {}
    for net, connections in placed["nets"]:
        loads[net] = connections
        for inst, pin in connections:
            drivers[(inst, pin)] = net
    flops = {name for name, c in cells.items() if re.match(r"(SDF|DFF)", c["master"])}

    # spare flops, every input on a tie cell, stay off the chains
    tied = {(inst, pin) for net, connections in placed["nets"]
            if any(inst != "PIN" and cells[inst]["master"].startswith("TIE") for inst, _ in connections)
            for inst, pin in connections}
    spare_flops = {name for name in flops if name.startswith(SPARE_PREFIX)
                   and all((name, pin) in tied for pin in SCAN_FLOP_INPUTS)}
    flops -= spare_flops

    def next_in_chain(net):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
            elif inst in flops and pin == "SI":
                found.append(("flop", inst))
            elif inst != "PIN" and pin == "A" and PASS_THROUGH.match(cells[inst]["master"]):
                found.extend(next_in_chain(drivers[(inst, "Y")]))
        return found

    # the reset synchronizer's first stage, behind the port buffer
    first_stage = set()
    for inst, pin in loads.get(drivers.get(("PIN", "rst_n")), []):
        stack = [(inst, pin)]
        while stack:
            inst, pin = stack.pop()
            if inst in flops and pin == "D":
                first_stage.add(inst)
            elif inst != "PIN" and pin == "A" and PASS_THROUGH.match(cells[inst]["master"]):
                stack.extend(loads[drivers[(inst, "Y")]])

    on_chain = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = drivers.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while True:
            found = next_in_chain(net)
            if len(found) != 1:
                misses.append(f"scan chain {chain} branches or breaks after {length} flops "
                              f"({len(found)} successors of {last or 'scan_in'})")
                break
            kind, item = found[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    misses.append(f"scan chain {chain} ends on {item}")
                if last in first_stage:
                    misses.append(f"scan chain {chain} ends on the reset synchronizer's first stage {last}")
                break
            if item in on_chain:
                misses.append(f"scan chain {chain} meets flop {item} a second time")
                break
            on_chain.add(item)
            length += 1
            last = item
            net = drivers[(item, "QN")]
        lengths.append(length)
    print(f"check floorplan: scan chains of {', '.join(str(n) for n in lengths)} flops, {len(flops)} flops "
          f"without spares, {len(flops) + len(spare_flops)} with the {len(spare_flops)} tied spare flops")
    if flops - on_chain:
        misses.append(f"{len(flops - on_chain)} flops are on no scan chain, for example {sorted(flops - on_chain)[0]}")
    if lengths and max(lengths) - min(lengths) > 2:
        misses.append(f"scan chains range from {min(lengths)} to {max(lengths)} flops")

    for miss in misses:
        print(f"check floorplan: MISS {miss}")
    if misses:
        print(f"check floorplan: {len(misses)} targets missed")
        return 1
    print("check floorplan: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
