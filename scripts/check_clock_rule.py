#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

TIME_LIMIT = 1800
BUCKET = 2000
ORIENTS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


class MeasureError(Exception):
    pass


def buckets(box, margin):
    x0, y0, x1, y1 = box
    for bx in range((x0 - margin) // BUCKET, (x1 + margin) // BUCKET + 1):
        for by in range((y0 - margin) // BUCKET, (y1 + margin) // BUCKET + 1):
            yield bx, by


# extraction, run inside openroad -python

def extract(odb_path, out_path):
    import odb

    out = open(out_path, "w")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise MeasureError(f"{odb_path} holds no block")
    block = db.getChip().getBlock()
    tech = db.getTech()
    out.write(f"dbu {block.getDbUnitsPerMicron()}\n")

    # rule nets and the layers of their rules
    rule_nets = {}
    spacing = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        rule_nets[net.getName()] = rule.getName()
        out.write(f"rule {net.getName()} {rule.getName()}\n")
        if rule.getName() in {key[0] for key in spacing}:
            continue
        for layer in tech.getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                continue
            if layer.getType() != "ROUTING":
                raise MeasureError(f"rule {rule.getName()} covers {layer.getName()}, which is no routing layer")
            spacing[(rule.getName(), layer.getName())] = layer_rule.getSpacing()
            out.write(f"layer {rule.getName()} {layer.getName()} {layer_rule.getWidth()} {layer_rule.getSpacing()}"
                      f" {layer.getWidth()} {layer.getSpacing()}\n")
    if not rule_nets:
        out.write("done\n")
        out.close()
        return
    rule_layers = {layer for _, layer in spacing}
    widest = {layer: max(s for (_, name), s in spacing.items() if name == layer) for layer in rule_layers}

    def wire_shapes(wire):
        # The wire is decoded as dbWireShapeItr decodes it, with segments extended by half their
        # width unless a point gives its own extension. The decoder's getRect returns its results by
        # reference, which the Python binding cannot pass, so the patches' offsets are read in order
        # from the wire's own operands.
        patches = []
        for index in range(wire.length()):
            if wire.getOpcode(index) & 0x1F == 0x0E:
                patches.append(tuple(wire.getData(index + offset) for offset in range(4)))
        patches.reverse()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        half = 0
        rule = None
        previous = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                if patches:
                    raise MeasureError(f"net {wire.getNet().getName()} has patches that the decoder did not reach")
                return
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                half = layer.getWidth() // 2
                rule = None
                previous = None
                if op == odb.dbWireDecoder.JUNCTION:
                    x, y = wire.getCoord(decoder.getJunctionValue())
                    previous = (x, y, half)
            elif op == odb.dbWireDecoder.RULE:
                rule = decoder.getRule()
                half = rule.getWidth() // 2
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                if op == odb.dbWireDecoder.POINT:
                    x, y = decoder.getPoint()
                    extension = half
                else:
                    x, y, extension = decoder.getPoint_ext()
                if previous is not None:
                    px, py, pext = previous
                    if px == x:
                        y0, y1 = (py - pext, y + extension) if py <= y else (y - extension, py + pext)
                        yield layer.getName(), "wire", (x - half, y0, x + half, y1)
                    elif py == y:
                        x0, x1 = (px - pext, x + extension) if px <= x else (x - extension, px + pext)
                        yield layer.getName(), "wire", (x0, y - half, x1, y + half)
                    else:
                        raise MeasureError(f"diagonal segment in net {wire.getNet().getName()}")
                previous = (x, y, extension)
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                if previous is None:
                    raise MeasureError(f"via without a point in net {wire.getNet().getName()}")
                px, py, _ = previous
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "ROUTING":
                        yield box.getTechLayer().getName(), "via", (px + box.xMin(), py + box.yMin(),
                                                                    px + box.xMax(), py + box.yMax())
                layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
                half = layer.getWidth() // 2
                if rule is not None:
                    layer_rule = rule.getNonDefaultRule().getLayerRule(layer)
                    if layer_rule is not None:
                        half = layer_rule.getWidth() // 2
                previous = (px, py, half)
            elif op == odb.dbWireDecoder.RECT:
                if previous is None:
                    raise MeasureError(f"patch without a point in net {wire.getNet().getName()}")
                px, py, _ = previous
                if not patches:
                    raise MeasureError(f"net {wire.getNet().getName()} has more patches than operands")
                dx0, dy0, dx1, dy1 = patches.pop()
                yield layer.getName(), "patch", (px + dx0, py + dy0, px + dx1, py + dy1)

    # rule nets' own routing, and the buckets near it
    near = defaultdict(set)
    own = 0
    for name in rule_nets:
        wire = block.findNet(name).getWire()
        if wire is None:
            out.write(f"unrouted {name}\n")
            continue
        for layer, kind, box in wire_shapes(wire):
            if layer not in rule_layers:
                continue
            out.write(f"own {name} {layer} {kind} {' '.join(map(str, box))}\n")
            own += 1
            near[layer].update(buckets(box, widest[layer]))
    every = set().union(*near.values())

    def emit(kind, owner, layer, box):
        if layer in near and any(bucket in near[layer] for bucket in buckets(box, 0)):
            out.write(f"other {kind} {owner} {layer} {' '.join(map(str, box))}\n")

    # other nets' routing
    for net in block.getNets():
        if net.getName() in rule_nets:
            continue
        wire = net.getWire()
        if wire is not None:
            for layer, kind, box in wire_shapes(wire):
                emit(kind, net.getName(), layer, box)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer().getType() == "ROUTING":
                            emit("special_via", net.getName(), box.getTechLayer().getName(),
                                 (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                else:
                    emit("special", net.getName(), sbox.getTechLayer().getName(),
                         (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

    # cell pins and obstructions, without the rule nets' own pins
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if not any(bucket in every for bucket in buckets((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), 0)):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() in rule_nets:
                continue
            owner = net.getName() if net is not None else "-"
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            for layer, rect in iterm.getGeometries():
                emit("pin", f"{owner}:{pin}", layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        transform = inst.getTransform()
        turn = ORIENTS[transform.getOrient()]
        ox, oy = transform.getOffset()
        master = inst.getMaster()
        corners = [turn(x, y) for x, y in ((0, 0), (master.getWidth(), master.getHeight()))]
        placed = (min(c[0] for c in corners) + ox, min(c[1] for c in corners) + oy,
                  max(c[0] for c in corners) + ox, max(c[1] for c in corners) + oy)
        if placed != (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
            raise MeasureError(f"instance {inst.getName()} does not transform onto its bounding box")
        for obstruction in master.getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            corners = [turn(obstruction.xMin(), obstruction.yMin()), turn(obstruction.xMax(), obstruction.yMax())]
            box = (min(c[0] for c in corners) + ox, min(c[1] for c in corners) + oy,
                   max(c[0] for c in corners) + ox, max(c[1] for c in corners) + oy)
            emit("obstruction", f"{inst.getName()}:{master.getName()}", layer.getName(), box)

    # ports and placed obstructions
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() is not None else "-"
        if owner in rule_nets:
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                emit("port", f"{owner}:{bterm.getName()}", box.getTechLayer().getName(),
                     (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None:
            emit("obstruction", "block", box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    out.write(f"done {own}\n")
    out.close()


# measurement

def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx, dy


def marker(a, b):
    x0, x1 = sorted((max(a[0], b[0]), min(a[2], b[2]))) if a[0] <= b[2] and b[0] <= a[2] else \
        ((a[2], b[0]) if a[2] < b[0] else (b[2], a[0]))
    y0, y1 = sorted((max(a[1], b[1]), min(a[3], b[3]))) if a[1] <= b[3] and b[1] <= a[3] else \
        ((a[3], b[1]) if a[3] < b[1] else (b[3], a[1]))
    return x0, y0, x1, y1


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def read_dump(path):
    dbu = None
    rules = {}
    layers = {}
    own = []
    other = []
    done = None
    unrouted = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                elif fields[0] == "rule" and len(fields) == 3:
                    rules[fields[1]] = fields[2]
                elif fields[0] == "layer" and len(fields) == 7:
                    layers[(fields[1], fields[2])] = tuple(int(value) for value in fields[3:])
                elif fields[0] == "own" and len(fields) == 8:
                    own.append((fields[1], fields[2], fields[3], tuple(int(value) for value in fields[4:])))
                elif fields[0] == "other" and len(fields) == 8:
                    other.append((fields[1], fields[2], fields[3], tuple(int(value) for value in fields[4:])))
                elif fields[0] == "unrouted" and len(fields) == 2:
                    unrouted.append(fields[1])
                elif fields[0] == "error":
                    raise MeasureError(f"the extraction failed: {line.strip()[6:]}")
                elif fields[0] == "done" and len(fields) <= 2:
                    done = int(fields[1]) if len(fields) == 2 else 0
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise MeasureError(f"line {number} of the extraction is not understood: {line.strip()[:120]}")
    if done is None:
        raise MeasureError("the extraction stopped before its end")
    if dbu is None:
        raise MeasureError("the extraction gives no database unit")
    if unrouted:
        raise MeasureError(f"rule nets without routing: {', '.join(unrouted)}")
    if done != len(own):
        raise MeasureError(f"the extraction wrote {len(own)} own shapes and counted {done}")
    return dbu, rules, layers, own, other


def measure(dbu, rules, layers, own, other):
    index = defaultdict(list)
    for kind, owner, layer, box in other:
        for bucket in buckets(box, 0):
            index[(layer, bucket)].append((kind, owner, box))
    for net, layer, kind, box in own:
        for bucket in buckets(box, 0):
            index[(layer, bucket)].append(("rule_" + kind, net, box))

    shapes = defaultdict(list)
    for net, layer, kind, box in own:
        shapes[(rules[net], layer)].append((net, kind, box))

    rows = []
    places = []
    for (rule, layer), (width, space, lef_width, lef_space) in sorted(layers.items(), key=lambda item: item[0]):
        if space <= 0:
            raise MeasureError(f"rule {rule} gives no spacing on {layer}")
        found = {}
        measured = shapes[(rule, layer)]
        for net, kind, box in measured:
            seen = set()
            for bucket in buckets(box, space):
                for other_kind, owner, other_box in index.get((layer, bucket), ()):
                    if id(other_box) in seen:
                        continue
                    seen.add(id(other_box))
                    if other_kind.startswith("rule_") and owner == net:
                        continue
                    dx, dy = gap(box, other_box)
                    if dx * dx + dy * dy >= space * space:
                        continue
                    key = (net, owner)
                    found.setdefault(key, []).append((math.hypot(dx, dy), marker(box, other_box), kind, other_kind, box,
                                                      other_box))
        layer_places = []
        for (net, owner), hits in found.items():
            groups = []
            for hit in hits:
                joined = [group for group in groups if any(touches(hit[1], member[1]) for member in group)]
                merged = [hit]
                for group in joined:
                    merged.extend(group)
                    groups.remove(group)
                groups.append(merged)
            for group in groups:
                closest = min(group, key=lambda hit: hit[0])
                x0, y0, x1, y1 = closest[1]
                layer_places.append({"net": net, "other": owner, "layer": layer, "distance": closest[0] / dbu,
                                     "x": (x0 + x1) / 2 / dbu, "y": (y0 + y1) / 2 / dbu, "own": closest[2],
                                     "kind": closest[3], "run": run_kind(closest[4], closest[5]),
                                     "rule_box": closest[4], "other_box": closest[5]})
        layer_places.sort(key=lambda place: (place["distance"], place["net"], place["x"], place["y"]))
        wires = sum(1 for _, kind, _ in measured if kind != "via")
        vias = sum(1 for _, kind, _ in measured if kind == "via")
        rows.append((rule, layer, lef_space / dbu, space / dbu, wires, vias, layer_places))
        places.extend(layer_places)
    return rows, places


def run_kind(box, other):
    across_x = box[0] < other[2] and other[0] < box[2]
    across_y = box[1] < other[3] and other[1] < box[3]
    if not across_x and not across_y:
        return "corner"
    vertical = (box[3] - box[1]) >= (box[2] - box[0])
    if (vertical and across_y) or (not vertical and across_x):
        return "side"
    return "end"


def describe(kind, owner):
    net, _, where = owner.partition(":")
    if kind == "pin":
        return f"pin {where} of {net}" if net != "-" else f"pin {where} (no net)"
    if kind == "port":
        return f"port {where} of {net}"
    if kind == "obstruction":
        return "placed obstruction" if net == "block" else f"obstruction of {net} ({where})"
    if kind in ("special", "special_via"):
        return f"{net} {'grid via' if kind == 'special_via' else 'rail or strap'}"
    if kind.startswith("rule_"):
        return f"{net} {kind[5:]} (rule net)"
    return f"{net} {kind}"


def report(rows, places, rules, worst):
    print(f"{len(rules)} nets carry a non-default rule "
          f"({', '.join(sorted(set(rules.values())))})")
    print()
    print(f"{'rule':<22} {'layer':<6} {'LEF um':>7} {'rule um':>8} {'segments':>9} {'via pads':>9} {'closer':>7}")
    for rule, layer, lef_space, space, wires, vias, layer_places in rows:
        print(f"{rule:<22} {layer:<6} {lef_space:>7.3f} {space:>8.3f} {wires:>9} {vias:>9} {len(layer_places):>7}")
    for rule, layer, lef_space, space, wires, vias, layer_places in rows:
        if not layer_places:
            continue
        print()
        count = f"{len(layer_places)} place{'s' if len(layer_places) > 1 else ''}"
        print(f"{layer}: {count} closer than {space:.3f} um, worst {min(worst, len(layer_places))}")
        for place in layer_places[:worst]:
            print(f"  {place['net']} ({place['own']}) to {describe(place['kind'], place['other'])}"
                  f" at ({place['x']:.3f}, {place['y']:.3f}) um: {place['distance']:.3f} um, {place['run']}")


def main():
    parser = argparse.ArgumentParser(description="spacing of non-default-rule nets on the routed layout")
    parser.add_argument("odb", help="routed database, such as the ECO variant's 6_final.odb")
    parser.add_argument("--worst", type=int, default=5, help="places listed for each layer")
    parser.add_argument("--places", help="file to which every place is written")
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.extract:
        try:
            extract(arguments.odb, arguments.extract)
        except Exception as error:
            with open(arguments.extract, "a") as out:
                out.write(f"\nerror {type(error).__name__}: {error}\n")
        return 0

    try:
        odb_path = os.path.abspath(arguments.odb)
        if not os.path.isfile(odb_path):
            raise MeasureError(f"{odb_path} does not exist")
        with tempfile.TemporaryDirectory() as work:
            dump = os.path.join(work, "shapes.txt")
            command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
                       os.path.abspath(__file__), odb_path, "--extract", dump]
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
            except FileNotFoundError:
                raise MeasureError("openroad is not on the path")
            except subprocess.TimeoutExpired:
                raise MeasureError(f"the extraction took longer than {TIME_LIMIT} s")
            if result.returncode != 0 or not os.path.exists(dump):
                raise MeasureError(f"openroad failed ({result.returncode})\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
            dbu, rules, layers, own, other = read_dump(dump)
        if not rules:
            raise MeasureError("no net carries a non-default rule")
        if not own:
            raise MeasureError("the rule nets have no routing on the rule's layers")
        rows, places = measure(dbu, rules, layers, own, other)
    except MeasureError as error:
        print(f"check_clock_rule: nothing measured: {error}")
        return 2

    report(rows, places, rules, arguments.worst)
    if arguments.places:
        with open(arguments.places, "w") as out:
            for place in places:
                out.write(f"{place['layer']} {place['net']} {place['own']} {place['kind']} {place['other']}"
                          f" {place['x']:.3f} {place['y']:.3f} {place['distance']:.3f} {place['run']}"
                          f" {' '.join(map(str, place['rule_box']))} {' '.join(map(str, place['other_box']))}\n")
    print()
    if places:
        print(f"FAIL: {len(places)} place{'s' if len(places) > 1 else ''} where a rule net is closer than its rule")
        return 1
    print("PASS: every rule net keeps its rule spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
