import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

# netlist, with the flops swapped for scan flops before the core is sized
tcl("source $::env(SCRIPTS_DIR)/load.tcl")
tcl("load_design 1_synth.odb 1_synth.sdc")
tcl("source flow/scan_swap.tcl")

block = design.getBlock()
database = block.getDb()
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# cell and macro area
site_name = os.environ["PLACE_SITE"]
site = next(lib.findSite(site_name) for lib in database.getLibs() if lib.findSite(site_name))
row_height = site.getHeight()
site_width = site.getWidth()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
print(f"floorplan: {len(cells)} cells of {cell_area / units**2:.0f} um2, "
      f"{len(macros)} macros of {macro_area / units**2:.0f} um2")

# core and die
# The core keeps the outline of the RTL freeze, which the 53% starting utilization gave to the
# frozen netlist, so a later netlist moves the utilization and not the die.
core_width = round(float(os.environ["CORE_WIDTH"]) * units / site_width) * site_width
core_height = round(float(os.environ["CORE_HEIGHT"]) * units / row_height) * row_height
margin = round(float(os.environ["CORE_MARGIN"]) * units / row_height) * row_height
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"floorplan: core {microns(core_width):.3f} x {microns(core_height):.3f} um, "
      f"die {microns(die_width):.3f} x {microns(die_height):.3f} um, "
      f"utilization {(cell_area + macro_area) / (core_width * core_height):.3f}")

tcl(f"initialize_floorplan -site {site_name}"
    f" -die_area {{0 0 {microns(die_width)} {microns(die_height)}}}"
    f" -core_area {{{microns(margin)} {microns(margin)}"
    f" {microns(margin + core_width)} {microns(margin + core_height)}}}")
tcl("source $::env(MAKE_TRACKS)")
tcl("source $::env(FASTROUTE_TCL)")

for cell_and_port in (os.environ["TIELO_CELL_AND_PORT"], os.environ["TIEHI_CELL_AND_PORT"]):
    cell, port = cell_and_port.split()
    tcl(f"repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */{cell}/{port}] 0]")

# macro row against the north edge
# fakeram pins sit on the west edge, so the west group is mirrored and every pin edge faces the centre gap
core = block.getCoreArea()
centre_x = core.xMin() + (core.dx() // 2) // site_width * site_width
gap = round(float(os.environ["MACRO_CENTRE_GAP"]) * units)
channel = round(float(os.environ["MACRO_CHANNEL"]) * units)
line_macros = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"),
                     key=lambda inst: natural_key(inst.getName()))
grid_macros = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"]
west_group = line_macros[:5]
east_group = line_macros[5:] + grid_macros
macro_height = max(inst.getMaster().getHeight() for inst in macros)
macro_y = core.yMin() + (core.dy() - macro_height) // row_height * row_height

edge = centre_x - gap // 2
for inst in reversed(west_group):
    x = edge - inst.getMaster().getWidth()
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{microns(x)} {microns(macro_y)}}} -orientation MY")
    edge = x - channel

edge = centre_x + gap // 2
for inst in east_group:
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{microns(edge)} {microns(macro_y)}}} -orientation R0")
    edge += inst.getMaster().getWidth() + channel

for inst in line_macros + grid_macros:
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {inst.getOrient()} at {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}"
          f" to {microns(box.xMax()):.3f} {microns(box.yMax()):.3f}")
    if box.xMin() < core.xMin() or box.xMax() > core.xMax():
        raise SystemExit(f"floorplan: {inst.getName()} does not fit in the core")

# pins
# inputs in the centre gap on the north edge, outputs centred on the south edge, clock, reset and scan
# on the west edge around the centre line
# one pin every 16 tracks
pin_pitch = round(0.768 * units)
ports = sorted(block.getBTerms(), key=lambda bterm: natural_key(bterm.getName()))
sides = [
    ("north", "M5", [p for p in ports if p.getName().startswith("pi_")]),
    ("south", "M5", [p for p in ports if p.getName().startswith("po_")]),
    ("west", "M4", [p for p in ports if p.getName().startswith("scan_in")]
     + [p for p in ports if p.getName() in ("scan_en", "clk", "rst_n")]
     + [p for p in ports if p.getName().startswith("scan_out")]),
]
for side, layer_name, side_ports in sides:
    layer = database.getTech().findLayer(layer_name)
    tracks = block.findTrackGrid(layer)
    positions = tracks.getGridX() if side != "west" else tracks.getGridY()
    middle = centre_x if side != "west" else die_height // 2
    first = middle - (len(side_ports) - 1) * pin_pitch // 2
    length = round(0.096 * units)
    for index, port in enumerate(side_ports):
        along = min(positions, key=lambda track: abs(track - (first + index * pin_pitch)))
        if side == "north":
            location, size = (along, die_height - length // 2), (layer.getWidth(), length)
        elif side == "south":
            location, size = (along, length // 2), (layer.getWidth(), length)
        else:
            location, size = (length // 2, along), (length, layer.getWidth())
        tcl(f"place_pin -pin_name {{{port.getName()}}} -layer {layer_name}"
            f" -location {{{microns(location[0])} {microns(location[1])}}}"
            f" -pin_size {{{microns(size[0])} {microns(size[1])}}}")
    span = (len(side_ports) - 1) * pin_pitch
    print(f"floorplan: {len(side_ports)} pins on the {side} edge on {layer_name}, "
          f"{microns(first):.3f} to {microns(first + span):.3f} um")
    if side == "north" and span > gap:
        raise SystemExit("floorplan: the input pins do not fit in the centre gap")

tcl("orfs_write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb")
tcl("orfs_write_sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc")
