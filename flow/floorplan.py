# ----------------------------------------------------------------------------
# floorplan.py  Tile outline, rows, pins, taps and supply hook-up
# ----------------------------------------------------------------------------
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

stage_dir = os.environ["STAGE_DIR"]
reports = os.environ["REPORTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/2_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# An uncaught Tcl error in evalTclString is dropped, so every command is
# caught and ends the run.
def tcl(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"\\[ERROR\\] $message\"; exit 1}}")


def fail(message):
    print(f"[ERROR] floorplan: {message}", flush=True)
    sys.exit(1)


def um(value):
    return value / dbu


def snap(value, grid):
    return int(math.ceil(value / grid - 1e-9)) * grid


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the scan netlist plus its growth through the clock tree
# and repair at the routed utilization target.
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in block.getInsts())
growth = float(os.environ["TILE_GROWTH"])
utilization = float(os.environ["TILE_UTILIZATION"])
aspect = float(os.environ["TILE_ASPECT"])
margin = float(os.environ["TILE_CORE_MARGIN"])

site = None
for lib in block.getDataBase().getLibs():
    site = site or lib.findSite(os.environ["PLACE_SITE"])
if site is None:
    fail(f"no site {os.environ['PLACE_SITE']}")
site_width = um(site.getWidth())
row_height = um(site.getHeight())

core_area = cell_area * (1 + growth) / utilization
core_height = snap(math.sqrt(core_area / aspect), 2 * row_height)
core_width = snap(core_area / core_height, 2 * site_width)
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

tcl(f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
tcl(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin sits on the north edge, which faces the spine, in groups
# in the order of PIN_GROUPS; bits of a bus stay together, lowest first.
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


groups = os.environ["PIN_GROUPS"].split()
members = {group: [] for group in groups}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = name.split("[")[0]
    owner = next((group for group in groups if base == group or
                  (group.endswith("_") and base.startswith(group))), None)
    if owner is None:
        fail(f"port {name} belongs to no pin group")
    members[owner].append(bterm)

layer = block.getDataBase().getTech().findLayer(os.environ["PIN_LAYER"])
track_grid = block.findTrackGrid(layer)
tracks = list(track_grid.getGridX())
keepout = int(float(os.environ["PIN_CORNER_KEEPOUT"]) * dbu)
die = block.getDieArea()
usable = [x for x in tracks if die.xMin() + keepout <= x <= die.xMax() - keepout]

pin_count = sum(len(pins) for pins in members.values())
gap = int(os.environ["PIN_GROUP_GAP_TRACKS"])
used_groups = [group for group in groups if members[group]]
step = (len(usable) - gap * (len(used_groups) - 1)) // pin_count
if step < 2:
    fail(f"{pin_count} pins do not fit on the edge at two tracks a pin")
step = min(step, int(os.environ["PIN_MAX_STEP_TRACKS"]))
span = step * pin_count + gap * (len(used_groups) - 1)
slot = (len(usable) - span) // 2

width = layer.getWidth()
length = max(2 * layer.getPitch(), int(math.ceil(layer.getArea() * dbu * dbu / width)))
order = []
for group in used_groups:
    for bterm in sorted(members[group], key=lambda term: natural(term.getName())):
        x = usable[slot]
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, x - width // 2, die.yMax() - length, x + width // 2, die.yMax())
        pin.setPlacementStatus("FIRM")
        order.append((bterm.getName(), um(x)))
        slot += step
    slot += gap

# ----------------------------------------------------------------------------
# Taps and supplies
# ----------------------------------------------------------------------------
tap = os.environ["TAP_CELL"]
tcl(f"tapcell -distance {os.environ['TAP_DISTANCE']} -tapcell_master {tap} -endcap_master {tap}")
tcl("add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power")
tcl("add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground")
tcl("global_connect")

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tcl(f"source {os.environ['FLOW_DIR']}/common.tcl")
tcl("read_cells")
tcl("read_constraints")
tcl("check_constraints 3_floorplan")
tcl("check_supplies")
tcl("check_macros")
tcl("report_stage 3_floorplan")

with open(f"{reports}/3_floorplan.rpt", "w") as report:
    report.write(f"scan netlist cell area  {cell_area:10.1f} um2\n")
    report.write(f"core area               {core_width * core_height:10.1f} um2 "
                 f"({core_width:.3f} x {core_height:.3f} um)\n")
    report.write(f"die                     {die_width:.3f} x {die_height:.3f} um\n")
    report.write(f"first utilization       {100 * cell_area / (core_width * core_height):10.1f} %\n")
    report.write(f"pins                    {pin_count} on {layer.getName()}, north edge, "
                 f"{step} tracks apart\n\n")
    for name, x in order:
        report.write(f"{name:28s} {x:9.3f}\n")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
      f"cells {cell_area:.1f} um2, {pin_count} pins {step} tracks apart")

design.writeDb(f"{stage_dir}/3_floorplan.odb")
