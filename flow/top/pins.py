# ----------------------------------------------------------------------------
# pins.py  Edge pins and bump sites of the slice top
# ----------------------------------------------------------------------------
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
stage_dir = env["STAGE_DIR"]
reports_dir = env["REPORTS_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/3_pdn.odb")
block = design.getBlock()
db_tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[pins] error: {message}")
    sys.exit(1)


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
centre_x = (die.xMin() + die.xMax()) // 2

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# South centre: A and C links on either side of clk. North centre: fill
# links. West, inside the spine: APB, its clock and resets, test ports.
# East, inside the spine: the outputs of the four scan chains that run
# through the tiles from tile 0 at the west end to tile 15 at the east end
# (run P3: tile 15 to a west scan_out pin was the worst path at placement,
# -356 ps).
groups = {"south_a": [], "south_c": [], "clock": [], "north": [], "west": [], "east": []}
west_names = ("apb_", "pclk", "presetn", "rst_n", "scan_", "test_mode")
east_names = ("scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]")


def natural_key(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


for bterm in sorted(block.getBTerms(), key=lambda bterm: natural_key(bterm.getName())):
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if name == "clk":
        groups["clock"].append(bterm)
    elif name.startswith("a_"):
        groups["south_a"].append(bterm)
    elif name.startswith("c_"):
        groups["south_c"].append(bterm)
    elif name.startswith("fill_"):
        groups["north"].append(bterm)
    elif name in east_names:
        groups["east"].append(bterm)
    elif name.startswith(west_names):
        groups["west"].append(bterm)
    else:
        fail(f"port {name} belongs to no edge")

# ----------------------------------------------------------------------------
# Free M7 tracks
# ----------------------------------------------------------------------------
# The south and north pins go up on M7 over the centre tiles, between the
# tile grids' M7 straps. Over a tile there is no horizontal layer to jog on,
# so a pin must keep its global-route column free of straps over the whole
# tile. The global router bloats a strap by some routing cells, and columns
# within 2 um of a strap overflowed, so pins keep 2.4 um from the straps over
# their own row of tiles.
m7 = db_tech.findLayer("M7")
m7_pitch = m7.getPitch()
m7_offset = to_dbu(0.016)
m7_width = m7.getWidth()
clearance = to_dbu(2.4)
blocked = {"south": [], "north": []}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M7":
                interval = (box.xMin() - clearance, box.xMax() + clearance)
                if box.yMin() < core.yMin():
                    blocked["south"].append(interval)
                if box.yMax() > core.yMax():
                    blocked["north"].append(interval)


if not blocked["south"] or not blocked["north"]:
    fail("no M7 straps over the tiles to keep the edge pins off")


def free_track(x, side):
    low, high = x - m7_width // 2, x + m7_width // 2
    return all(high <= start or low >= end for start, end in blocked[side])


def tracks_from(start, step, count, side):
    """The next count free M7 tracks from start, stepping by step tracks."""
    found = []
    track = (start - m7_offset) // m7_pitch
    while len(found) < count:
        x = m7_offset + track * m7_pitch
        if die.xMin() < x < die.xMax() and free_track(x, side):
            found.append(x)
        elif not die.xMin() < x < die.xMax():
            fail("edge pins run past the die")
        track += step
    return found


def place(bterm, layer, box):
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


pin_depth = to_dbu(0.5)
spacing = int(env.get("EDGE_PIN_TRACKS", "4"))


def vertical_pin(bterm, x, north):
    half = m7_width // 2
    if north:
        place(bterm, m7, (x - half, die.yMax() - pin_depth, x + half, die.yMax()))
    else:
        place(bterm, m7, (x - half, die.yMin(), x + half, die.yMin() + pin_depth))


# Over a tile the global router sees no M7 capacity, because it also blocks
# the layer above the tile's topmost obstruction (M6). The south links
# therefore climb the channels: A below channel 2|3, and clk with the C
# link, in three equal runs, below channels 3|4, 4|5 and 5|6. Every run is
# centred on its channel and jogs on M6 in the edge margin below the tiles.
south_tiles = sorted((inst.getBBox() for inst in block.getInsts()
                      if inst.getMaster().getName() == "merge_tile" and inst.getBBox().yMax() < core.yMin()),
                     key=lambda box: box.xMin())
if len(south_tiles) != 8:
    fail(f"found {len(south_tiles)} tiles in the south row")
channel_x = [(left.xMax() + right.xMin()) // 2 for left, right in zip(south_tiles, south_tiles[1:])]
taken = set()


def centred(count, centre, side):
    """count free M7 tracks closest to centre, spacing tracks apart, west to east."""
    first = m7_offset + (centre - m7_offset) // m7_pitch * m7_pitch
    found, step = [], 0
    while len(found) < count:
        for x in ([first] if step == 0 else [first - step * spacing * m7_pitch, first + step * spacing * m7_pitch]):
            if not die.xMin() < x < die.xMax():
                fail("edge pins run past the die")
            if x not in taken and free_track(x, side) and len(found) < count:
                found.append(x)
        step += 1
    taken.update(found)
    return sorted(found)


clock_x = centred(1, channel_x[3], "south")[0]
vertical_pin(groups["clock"][0], clock_x, north=False)
for bterm, x in zip(groups["south_a"], centred(len(groups["south_a"]), channel_x[2], "south")):
    vertical_pin(bterm, x, north=False)
# The C port's data runs over three channels. Its control pins (keep,
# last, ready, valid) stand in the middle of the middle run, because
# c_ready reaches every port register: at the end of the third run (P10,
# P11 first try) c_ready had 320 to 450 um to cover before its port
# registers.
c_ports = groups["south_c"]
c_data = [bterm for bterm in c_ports if bterm.getName().startswith("c_data")]
c_control = [bterm for bterm in c_ports if not bterm.getName().startswith("c_data")]
run = -(-len(c_ports) // 3)
middle = run - len(c_control)
c_parts = [c_data[:run], c_data[run:run + middle], c_data[run + middle:]]
half = len(c_parts[1]) // 2
c_parts[1] = c_parts[1][:half] + c_control + c_parts[1][half:]
for part, channel in zip(c_parts, (3, 4, 5)):
    for bterm, x in zip(part, centred(len(part), channel_x[channel], "south")):
        vertical_pin(bterm, x, north=False)

north = groups["north"]
north_span = tracks_from(centre_x, spacing, len(north), "north")
shift = (north_span[-1] - north_span[0]) // 2
for bterm, x in zip(north, tracks_from(centre_x - shift, spacing, len(north), "north")):
    vertical_pin(bterm, x, north=True)

# ----------------------------------------------------------------------------
# West and east pins on M4 and M6
# ----------------------------------------------------------------------------
m4, m6 = db_tech.findLayer("M4"), db_tech.findLayer("M6")
side_pitch = to_dbu(0.384)
spine_centre = (core.yMin() + core.yMax()) // 2

# Grid shapes at the edges
# A pin must clear the grid's straps on its layer: in P14 the M6 pin of
# scan_in[2] overlapped the west end of a VSS strap by 12 nm, which the
# router did not flag and the layout comparison found as a short.
edge_reach = pin_depth + to_dbu(1.0)
grid_shapes = {m4.getName(): [], m6.getName(): []}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in grid_shapes:
                continue
            if box.xMin() < die.xMin() + edge_reach or box.xMax() > die.xMax() - edge_reach:
                grid_shapes[box.getTechLayer().getName()].append((box.yMin(), box.yMax()))


def clears_grid(layer, low, high):
    spacing = layer.getSpacing()
    return all(high + spacing <= bottom or low - spacing >= top for bottom, top in grid_shapes[layer.getName()])


for side in ("west", "east"):
    side_pins = groups[side]
    first_y = spine_centre - side_pitch * len(side_pins) // 2
    for position, bterm in enumerate(side_pins):
        layer = m4 if position % 2 == 0 else m6
        track_offset, track_pitch = (to_dbu(0.012), to_dbu(0.048)) if layer == m4 else (to_dbu(0.016), to_dbu(0.064))
        y = first_y + position * side_pitch
        y = track_offset + (y - track_offset) // track_pitch * track_pitch
        half = layer.getWidth() // 2
        for step in (0, 1, -1, 2, -2, 3, -3):
            if clears_grid(layer, y + step * track_pitch - half, y + step * track_pitch + half):
                y += step * track_pitch
                break
        else:
            fail(f"{bterm.getName()} finds no {layer.getName()} track clear of the grid")
        if side == "west":
            box = (die.xMin(), y - half, die.xMin() + pin_depth, y + half)
        else:
            box = (die.xMax() - pin_depth, y - half, die.xMax(), y + half)
        place(bterm, layer, box)

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# Every M9 strap carries one net's bumps, one per bump pitch along it. A bump
# is a square pad, and the supply enters at points on the strap under it.
bump_pitch = to_dbu(float(env["BUMP_PITCH_UM"]))
pad = to_dbu(float(env["BUMP_PAD_UM"]))
m9 = db_tech.findLayer("M9")
sources = {"VDD": [], "VSS": []}
for name in sources:
    net = block.findNet(name)
    if net is None:
        fail(f"no supply net {name}")
    straps = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9" and box.getDY() > box.getDX():
                straps[(box.xMin() + box.xMax()) // 2] = box
    if not straps:
        fail(f"no M9 straps on {name}")
    for x in sorted(straps):
        y = die.yMin() + bump_pitch // 2
        while y + pad // 2 <= die.yMax():
            for step in (-3, -1, 1, 3):
                sources[name].append((x, y + step * pad // 8))
            y += bump_pitch

with open(f"{reports_dir}/3_power_sources.toml", "w") as output:
    output.write("[power]\n")
    for name, points in sources.items():
        listed = ", ".join(f'["M9", {to_um(x):.3f}, {to_um(y):.3f}]' for x, y in points)
        output.write(f"sources.{name} = [{listed}]\n")

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------
with open(f"{reports_dir}/3_pins.rpt", "w") as report:
    for group, bterms in groups.items():
        for bterm in bterms:
            box = bterm.getBBox()
            layer = list(bterm.getBPins())[0].getBoxes()[0].getTechLayer().getName()
            report.write(f"{group:8s} {bterm.getName():24s} {layer:3s} "
                         f"{to_um(box.xCenter()):9.3f} {to_um(box.yCenter()):8.3f}\n")
    for name, points in sources.items():
        report.write(f"bumps    {name} {len(points) // 4} sites\n")

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    fail(f"unplaced ports: {' '.join(unplaced)}")

design.writeDb(f"{stage_dir}/3_pins.odb")
