#!/usr/bin/env python3
"""Compare the abstract LEF with the final GDS: outline, pin names, pin layers and shapes."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECHNOLOGY = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")
GDS_HEADER = b"\x00\x06\x00\x02"
SUPPLY_USES = ("POWER", "GROUND")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_STATEMENTS = ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")


class GeometryError(Exception):
    pass


def microns(value):
    text = f"{value:.3f}"
    if abs(float(text) - value) > 1e-9:
        text = f"{value:.6f}".rstrip("0")
    return text


def edges(box):
    return (box.left, box.bottom, box.right, box.top)


def coordinates(box, scale):
    if not isinstance(box, tuple):
        box = edges(box)
    return f"({' '.join(microns(value / scale) for value in box)})"


def within(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def top_shapes(layout, cell, numbers):
    index = layout.find_layer(*numbers)
    return [] if index is None else list(cell.shapes(index).each())


def compare(lef_path, gds_path, technology=TECHNOLOGY, log=lambda line: None):
    """Return the differences between the LEF and the GDS; raise GeometryError (ValueError for a
    malformed LEF number) when they cannot be compared."""

    # inputs
    for path in (lef_path, gds_path, technology):
        if not os.path.isfile(path):
            raise GeometryError(f"{path}: no such file")
    if db is None:
        raise GeometryError("klayout.db does not import in this interpreter; run the script with $PYTHON_EXE")
    differences = []

    # layer numbers
    # The asap7 platform sets no GDS_LAYER_MAP, so def2stream writes the GDS with the layer map,
    # suffixes and outline layer of the <lefdef> reader options in the platform's KLayout technology.
    lefdef = ElementTree.parse(technology).find("reader-options/lefdef")
    if lefdef is None:
        raise GeometryError(f"{technology}: no LEF/DEF reader options")
    gds_layers = {name.strip(): (int(layer), int(datatype)) for name, layer, datatype
                  in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", lefdef.findtext("layer-map", ""))}
    pin_suffix = lefdef.findtext("pins-suffix")
    label_suffix = lefdef.findtext("labels-suffix")
    outline_name = lefdef.findtext("cell-outline-layer")
    net_property = lefdef.findtext("net-property-name", "")
    net_property = int(net_property[1:]) if net_property.startswith("#") else net_property
    if not gds_layers or not pin_suffix or not label_suffix or outline_name not in gds_layers:
        raise GeometryError(f"{technology}: no layer map, pin or label suffix, or outline layer")

    # lef statements
    # Only the statements that write_abstract_lef writes are read; any other statement in a pin
    # stops the comparison, so that no pin geometry goes unread.
    database_microns = None
    macro = None
    pins = {}
    state = "top"
    for number, line in enumerate(open(lef_path, errors="replace"), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        closed = words[-1] == ";"
        unparsed = f"{lef_path}:{number}: statement not read in {state}: {line.strip()[:80]}"
        if state == "top":
            if keyword == "UNITS" and len(words) == 1:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro:
                    raise GeometryError(f"{lef_path}:{number}: a second MACRO {words[1]}")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": (words[1], 0.0, 0.0)}
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "end"
                break
            elif keyword not in HEADER_STATEMENTS or not closed:
                raise GeometryError(unparsed)
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and closed:
                database_microns = int(words[2])
            elif not closed:
                raise GeometryError(unparsed)
        elif state == "macro":
            if keyword == "PIN" and len(words) == 2:
                pin = pins.setdefault(words[1], {"use": "SIGNAL", "rects": set()})
                pin_name = words[1]
                state = "pin"
            elif keyword == "OBS" and len(words) == 1:
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "top"
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and closed:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 4 and closed:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN" and len(words) in (3, 5, 6) and closed:
                if len(words) == 6 and words[4] != "N":
                    raise GeometryError(f"{lef_path}:{number}: FOREIGN orientation {words[4]} is not compared")
                point = (float(words[2]), float(words[3])) if len(words) > 3 else (0.0, 0.0)
                macro["foreign"] = (words[1], *point)
            elif keyword not in MACRO_STATEMENTS or not closed:
                raise GeometryError(unparsed)
        elif state == "pin":
            if keyword == "PORT" and len(words) == 1:
                layer = None
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            elif keyword == "USE" and len(words) == 3 and closed:
                pin["use"] = words[1]
            elif not (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")) or not closed:
                raise GeometryError(unparsed)
        elif state == "port":
            if keyword == "LAYER" and len(words) == 3 and closed:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and closed and layer:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin["rects"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words == ["END"]:
                state = "pin"
            elif not (keyword == "CLASS" and closed):
                raise GeometryError(unparsed)
        elif state == "obs" and words == ["END"]:
            state = "macro"

    # lef completeness
    if macro is None:
        raise GeometryError(f"{lef_path}: no MACRO")
    if state not in ("top", "end"):
        raise GeometryError(f"{lef_path}: the file ends inside {state}")
    if database_microns is None or macro["size"] is None:
        raise GeometryError(f"{lef_path}: no DATABASE MICRONS or no SIZE")
    if not pins:
        raise GeometryError(f"{lef_path}: no PIN in MACRO {macro['name']}")
    for name, pin in pins.items():
        for layer in {rect[0] for rect in pin["rects"]}:
            if layer + pin_suffix not in gds_layers or layer + label_suffix not in gds_layers:
                raise GeometryError(f"pin {name}: layer {layer} has no GDS pin or label number in {technology}")

    # gds top cell
    with open(gds_path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise GeometryError(f"{gds_path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise GeometryError(f"{gds_path}: {error}")
    cell_name = macro["foreign"][0]
    top = layout.cell(cell_name)
    if top is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise GeometryError(f"{gds_path}: no cell {cell_name} and {len(tops)} top cells")
        top = tops[0]
        differences.append(f"outline: the GDS top cell is {top.name}, the LEF's FOREIGN cell is {cell_name}")

    # grid and tolerance
    # The GDS grid (0.25 nm on ASAP7) is finer than the LEF's; one LEF database unit is allowed
    # on every edge, since the LEF is rounded to its own grid.
    scale = round(1 / layout.dbu)
    tolerance = max(1, round(scale / database_microns))
    offset = db.Vector(round(macro["foreign"][1] * scale), round(macro["foreign"][2] * scale))

    # outline
    # def2stream draws the DEF DIEAREA as a box in the top cell on the technology's cell-outline
    # layer (DIEAREA, 235/0); that box is compared, not the cell's bounding box.
    outline_numbers = gds_layers[outline_name]
    outline_layer = f"{outline_name} {outline_numbers[0]}/{outline_numbers[1]}"
    outline = db.Region([shape.polygon for shape in top_shapes(layout, top, outline_numbers)
                         if not shape.is_text()])
    outline.merge()
    if outline.is_empty():
        raise GeometryError(f"{gds_path}: no shape on {outline_layer} in {top.name}")
    found = outline.bbox().moved(offset)
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    expected = db.Box(*(round(value * scale)
                        for value in (-origin_x, -origin_y, width - origin_x, height - origin_y)))
    if outline.count() != 1 or not next(outline.each()).is_box():
        differences.append(f"outline: the GDS outline on {outline_layer} is not one rectangle")
    if not within(edges(expected), edges(found), tolerance):
        differences.append(f"outline: SIZE and ORIGIN in the LEF give {coordinates(expected, scale)}, "
                           f"the GDS {outline_layer} box is {coordinates(found, scale)}")
    log(f"outline: LEF SIZE {microns(width)} BY {microns(height)} "
        f"ORIGIN {microns(origin_x)} {microns(origin_y)}, GDS {outline_layer} box {coordinates(found, scale)}")

    # labels and pin shapes
    labels = []
    shapes = []
    for name, numbers in sorted(gds_layers.items()):
        if name.endswith(label_suffix):
            layer = name[:-len(label_suffix)]
            labels += [(shape.text_string, layer, shape.text_pos)
                       for shape in top_shapes(layout, top, numbers) if shape.is_text()]
        elif name.endswith(pin_suffix):
            layer = name[:-len(pin_suffix)]
            shapes += [(layer, shape.polygon.moved(offset), shape.property(net_property))
                       for shape in top_shapes(layout, top, numbers) if not shape.is_text()]
    if not labels:
        raise GeometryError(f"{gds_path}: no pin label in {top.name} on any {label_suffix} layer")

    # supply pins
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    labelled = {label[0] for label in labels}
    left_out = [] if labelled & set(supplies) else supplies
    compared = {name: pin for name, pin in pins.items() if name not in left_out}

    # pin names
    lef_pairs = {(name, rect[0]) for name, pin in compared.items() for rect in pin["rects"]}
    gds_pairs = {(label[0], label[1]) for label in labels}
    for name in sorted(compared):
        if not compared[name]["rects"]:
            differences.append(f"pin {name}: no RECT in the LEF")
    for name, layer in sorted(lef_pairs - gds_pairs):
        label_layer = "{} ({}/{})".format(layer, *gds_layers[layer + label_suffix])
        differences.append(f"pin {name}: no label on {label_layer} in the GDS")
    for name, layer in sorted(gds_pairs - lef_pairs):
        label_layer = "{} ({}/{})".format(layer, *gds_layers[layer + label_suffix])
        if name in compared:
            differences.append(f"pin {name}: label on {label_layer} in the GDS, but no {layer} RECT in the LEF")
        else:
            differences.append(f"label {name} on {label_layer} in the GDS has no LEF pin")
    if left_out:
        supply_text = f"supply pins {', '.join(left_out)} left out, the GDS has no label of theirs"
    else:
        supply_text = f"{len(supplies)} supply LEF pins compared"
    log(f"pins: {len(pins) - len(supplies)} signal LEF pins, {supply_text}; "
        f"{len(labels)} GDS labels of {len(labelled)} names")

    # shape owners
    # A pin shape belongs to the labels that it touches or contains. KLayout's DEF reader labels
    # only one shape of each DEF PORT, so the further shapes of a PORT (the supply stripes) touch
    # no label; those go by the net name that the reader writes into every pin shape's properties,
    # where a label of that name lies on the same layer.
    owners = []
    by_net = 0
    for layer, polygon, net in shapes:
        names = {label[0] for label in labels if label[1] == layer and polygon.inside(label[2])}
        if not names and (net, layer) in gds_pairs:
            names = {net}
            by_net += 1
        owners.append(names)

    # shape matching
    lef_count = 0
    equal = 0
    for name in sorted(compared):
        rects = sorted((rect[0], tuple(round(value * scale) for value in rect[1:]))
                       for rect in compared[name]["rects"])
        remaining = [shape[:2] for shape, names in zip(shapes, owners) if name in names]
        lef_count += len(rects)
        for layer, box in rects:
            match = next((shape for shape in remaining if shape[0] == layer and shape[1].is_box()
                          and within(box, edges(shape[1].bbox()), tolerance)), None)
            if match is None:
                differences.append(f"pin {name}: {layer} rect {coordinates(box, scale)} in the LEF "
                                   f"has no equal GDS shape")
            else:
                remaining.remove(match)
                equal += 1
        for layer, polygon in remaining:
            kind = "rect" if polygon.is_box() else "polygon within"
            differences.append(f"pin {name}: {layer} {kind} {coordinates(polygon.bbox(), scale)} in the GDS "
                               f"has no equal LEF rect")

    # unlabelled shapes
    unlabelled = [shape for shape, names in zip(shapes, owners) if not names and shape[2] not in left_out]
    for layer, polygon, net in unlabelled:
        differences.append(f"{layer} pin shape {coordinates(polygon.bbox(), scale)} in the GDS touches no label")
    supply_shapes = sum(1 for shape in shapes if shape[2] in left_out)
    supply_text = f", {supply_shapes} of the supply pins left out" if left_out else ""
    log(f"shapes: {lef_count} LEF rects, {len(shapes)} GDS pin shapes ({by_net} by net name, "
        f"{len(unlabelled)} without a label{supply_text}), {equal} equal within {microns(tolerance / scale)} um")

    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--gds", required=True, help="final GDS of the block")
    parser.add_argument("--technology", default=TECHNOLOGY, help="KLayout technology the GDS was written with")
    arguments = parser.parse_args()

    try:
        differences = compare(arguments.lef, arguments.gds, arguments.technology, log=print)
    except (GeometryError, OSError, ElementTree.ParseError, ValueError) as error:
        print(f"geometry: cannot compare: {error}")
        return 2

    # report
    print(f"geometry: {len(differences)} differences")
    for difference in differences:
        print(difference)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
