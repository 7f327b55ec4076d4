# ----------------------------------------------------------------------------
# floorplan.py  Die, tile rows and SRAM spine of the slice top
# ----------------------------------------------------------------------------
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
stage_dir = env["STAGE_DIR"]
reports_dir = env["REPORTS_DIR"]


def fail(message):
    print(f"[floorplan] error: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Scan netlist
# ----------------------------------------------------------------------------
tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/1_scan.odb")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# An uncaught Tcl error in evalTclString is dropped, so every command is
# caught and ends the run.
def tcl(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"\\[ERROR\\] $message\"; exit 1}}")


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


# Every placement is snapped to this grid. It is a multiple of the site
# width, the row height and the M2 to M6 track pitches except M6's, so that
# tile and SRAM pins stay on the tracks that they were drawn on.
GRID = to_dbu(2.16)
X_GRID = to_dbu(0.432)


def snap(value, grid, up=False):
    steps = -(-value // grid) if up else value // grid
    return steps * grid


# ----------------------------------------------------------------------------
# Hard blocks by master
# ----------------------------------------------------------------------------
def instances_of(master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def plain_name(inst):
    return inst.getName().replace("\\", "")


def index_of(inst, keywords):
    """Index of a block copy: the number in the first name part with a keyword."""
    parts = re.split(r"[./]", plain_name(inst))
    for part in parts:
        if any(word in part.lower() for word in keywords):
            numbers = re.findall(r"\d+", part)
            if numbers:
                return int(numbers[-1])
    numbers = re.findall(r"\d+", plain_name(inst))
    return int(numbers[0]) if numbers else -1


def indexed(master_name, keywords, count):
    copies = {}
    for inst in instances_of(master_name):
        copies.setdefault(index_of(inst, keywords), []).append(inst)
    if sorted(copies) != list(range(count)) or any(len(found) != 1 for found in copies.values()):
        names = ", ".join(sorted(plain_name(inst) for inst in instances_of(master_name)))
        fail(f"cannot number the {count} copies of {master_name}: {names}")
    return {index: found[0] for index, found in copies.items()}


tiles = indexed("merge_tile", ["tile"], 16)
data_rams = indexed("fakeram7_256x32", ["bank"], 16)
tag_rams = indexed("fakeram7_64x21", ["bank"], 16)
part_rams = indexed("fakeram_256x64", ["part", "buf", "group"], 4)


def pin_edge(master):
    """Edge of a master that holds most of its signal pins, as N, S, E or W."""
    width, height = master.getWidth(), master.getHeight()
    votes = {"N": 0, "S": 0, "E": 0, "W": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            distance = {"W": box.xMin(), "E": width - box.xMax(),
                        "S": box.yMin(), "N": height - box.yMax()}
            votes[min(distance, key=distance.get)] += 1
    return max(votes, key=votes.get)


# ----------------------------------------------------------------------------
# Die from the tile outline
# ----------------------------------------------------------------------------
tile_master = tiles[0].getMaster()
tile_width, tile_height = tile_master.getWidth(), tile_master.getHeight()
channel = to_dbu(float(env["TILE_CHANNEL_UM"]))
edge = to_dbu(float(env["EDGE_MARGIN_UM"]))
spine = to_dbu(float(env["SPINE_HEIGHT_UM"]))
tile_pitch = snap(tile_width + channel, X_GRID, up=True)

column_x = [snap(edge, X_GRID, up=True) + column * tile_pitch for column in range(8)]
die_width = snap(column_x[7] + tile_width + edge, GRID, up=True)
south_y = snap(edge, GRID, up=True)
spine_low = south_y + tile_height
spine_high = snap(spine_low + spine, GRID, up=True)
north_y = spine_high
die_height = snap(north_y + tile_height + edge, GRID, up=True)

# The core is the spine between the tile rows, less a keep-out along the
# tiles' pin edges. Channels and edge margins keep no rows, so every top cell
# lands in the spine and the narrow channels stay free for routing. The
# floorplan is first made on the whole die, because the initializer refuses
# a core lower than the tile, and then cut down to the spine.
keepout = to_dbu(float(env["TILE_KEEPOUT_UM"]))
site = env["SITE"]
tcl(f"initialize_floorplan -site {site} "
    f"-die_area {{0 0 {to_um(die_width)} {to_um(die_height)}}} "
    f"-core_area {{0 0 {to_um(die_width)} {to_um(die_height)}}}")
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() < spine_low + keepout or box.yMax() > spine_high - keepout:
        odb.dbRow_destroy(row)
rows = list(block.getRows())
if not rows:
    fail("no rows in the spine")
block.setCoreArea(odb.Rect(0, min(row.getBBox().yMin() for row in rows),
                           die_width, max(row.getBBox().yMax() for row in rows)))
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile t sits in column t/2, even tiles in the south row and odd ones in the
# north row, so that group g (tiles 4g to 4g+3) fills columns 2g and 2g+1 and
# the scan chain through tiles 0 to 15 only hops across the spine.
tile_edge = pin_edge(tile_master)
if tile_edge not in ("N", "S"):
    fail(f"merge_tile has its pins on edge {tile_edge}, not on a long edge")
south_orient = "R0" if tile_edge == "N" else "MX"
north_orient = "MX" if tile_edge == "N" else "R0"

for index, inst in tiles.items():
    column, north = index // 2, index % 2
    inst.setOrient(north_orient if north else south_orient)
    inst.setLocation(column_x[column], north_y if north else south_y)
    inst.setPlacementStatus("FIRM")

# ----------------------------------------------------------------------------
# SRAM row along the spine centre
# ----------------------------------------------------------------------------
# Per tile column c, from west to east: tag 2c, bank 2c logic, data 2c, data
# 2c+1 (back to back), bank 2c+1 logic, tag 2c+1. Every pin edge faces its
# bank logic. Partial buffer g stands in the channel between columns 2g and
# 2g+1 with its pins facing east.
halo = to_dbu(float(env["SRAM_HALO_UM"]))
inset = to_dbu(float(env["TILE_SRAM_INSET_UM"]))
spine_centre = (spine_low + spine_high) // 2


def facing(master, side):
    """Orientation that puts the master's pin edge on the given side."""
    native = pin_edge(master)
    if native not in ("W", "E"):
        fail(f"{master.getName()} has its pins on edge {native}")
    return "R0" if native == side else "MY"


def place_sram(inst, x, side):
    master = inst.getMaster()
    y = snap(spine_centre - master.getHeight() // 2, GRID)
    inst.setOrient(facing(master, side))
    inst.setLocation(snap(x, X_GRID), y)
    inst.setPlacementStatus("FIRM")


for column in range(8):
    left = column_x[column]
    middle = left + tile_width // 2
    data_width = data_rams[0].getMaster().getWidth()
    tag_width = tag_rams[0].getMaster().getWidth()
    place_sram(tag_rams[2 * column], left + inset, "E")
    place_sram(data_rams[2 * column], middle - halo - data_width, "W")
    place_sram(data_rams[2 * column + 1], middle + halo, "E")
    place_sram(tag_rams[2 * column + 1], left + tile_width - inset - tag_width, "W")

for group in range(4):
    part_width = part_rams[group].getMaster().getWidth()
    channel_centre = column_x[2 * group] + tile_width + (tile_pitch - tile_width) // 2
    place_sram(part_rams[group], channel_centre - part_width // 2, "E")

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
srams = list(data_rams.values()) + list(tag_rams.values()) + list(part_rams.values())
halo_um = to_um(halo)
tcl(
    f"tapcell -distance 25 -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']} "
    f"-halo_width_x {halo_um} -halo_width_y {halo_um}")

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
placed = list(tiles.values()) + srams
for first in range(len(placed)):
    box = placed[first].getBBox()
    if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > die_width or box.yMax() > die_height:
        fail(f"{plain_name(placed[first])} lies outside the die")
    for second in range(first + 1, len(placed)):
        other = placed[second].getBBox()
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() and \
                box.yMin() < other.yMax() and other.yMin() < box.yMax():
            fail(f"{plain_name(placed[first])} overlaps {plain_name(placed[second])}")

with open(f"{reports_dir}/2_floorplan.rpt", "w") as report:
    report.write(f"die          {to_um(die_width):9.3f} x {to_um(die_height):8.3f} um\n")
    report.write(f"tile         {to_um(tile_width):9.3f} x {to_um(tile_height):8.3f} um, pins {tile_edge}\n")
    report.write(f"tile pitch   {to_um(tile_pitch):9.3f} um\n")
    report.write(f"spine        {to_um(spine_low):9.3f} to {to_um(spine_high):8.3f} um "
                 f"({to_um(spine_high - spine_low):.3f} um)\n")
    report.write(f"rows         {len(list(block.getRows()))}\n\n")
    for inst in sorted(placed, key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0])):
        box = inst.getBBox()
        report.write(f"{inst.getMaster().getName():16s} {inst.getOrient():3s} "
                     f"{to_um(box.xMin()):9.3f} {to_um(box.yMin()):8.3f}  {plain_name(inst)}\n")

design.writeDb(f"{stage_dir}/2_floorplan.odb")
