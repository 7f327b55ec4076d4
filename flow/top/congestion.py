# ----------------------------------------------------------------------------
# congestion.py  Congestion of spine, channels and tiles by region
# ----------------------------------------------------------------------------
import os
import re
import sys

from openroad import Design, Tech

env = os.environ
stage_dir = env["STAGE_DIR"]
reports_dir = env["REPORTS_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/{env.get('CONGESTION_DB', '4_place.odb')}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[congestion] error: {message}")
    sys.exit(1)


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The spine is cut into one slice per tile column, the centre pair apart.
# A channel is the gap between two neighbouring tiles of one row.
die = block.getDieArea()
core = block.getCoreArea()
tiles = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "merge_tile"),
               key=lambda box: (box.yMin(), box.xMin()))
if len(tiles) != 16:
    fail(f"found {len(tiles)} tiles")
rows = [tiles[:8], tiles[8:]]

regions = []
for column, tile in enumerate(rows[0]):
    regions.append((f"spine column {column}", um(tile.xMin()), um(core.yMin()), um(tile.xMax()), um(core.yMax())))
for name, row in (("south", rows[0]), ("north", rows[1])):
    for column in range(7):
        left, right = row[column], row[column + 1]
        regions.append((f"channel {name} {column}|{column + 1}", um(left.xMax()), um(left.yMin()),
                        um(right.xMin()), um(left.yMax())))
    for column, tile in enumerate(row):
        regions.append((f"tile {name} {column}", um(tile.xMin()), um(tile.yMin()), um(tile.xMax()), um(tile.yMax())))


def region_of(x, y):
    for name, x0, y0, x1, y1 in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


# ----------------------------------------------------------------------------
# Usage maps
# ----------------------------------------------------------------------------
# Both maps use 4 um bins and count horizontal and vertical demand apart,
# against the tracks of M2 to M7 that the bin offers (M7 only over a tile).
BIN = 4.0
columns = int(um(die.xMax()) // BIN) + 1
lines = int(um(die.yMax()) // BIN) + 1
layers = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}


def grid():
    return [[0.0] * (columns + 1) for _ in range(lines + 1)]


def add_box(difference, x0, y0, x1, y1, value):
    """Spread value per bin over the bins of a box, by a difference array."""
    i0, j0 = int(x0 // BIN), int(y0 // BIN)
    i1, j1 = min(int(x1 // BIN), columns - 1), min(int(y1 // BIN), lines - 1)
    difference[j0][i0] += value
    difference[j0][i1 + 1] -= value
    difference[j1 + 1][i0] -= value
    difference[j1 + 1][i1 + 1] += value


def integrate(difference):
    for j in range(lines + 1):
        for i in range(1, columns + 1):
            difference[j][i] += difference[j][i - 1]
    for j in range(1, lines + 1):
        for i in range(columns + 1):
            difference[j][i] += difference[j - 1][i]
    return difference


def supply(name, direction):
    """Track length that a bin offers in one direction, in um."""
    tile = name.startswith("tile")
    return sum(BIN * BIN / pitch for layer, (way, pitch) in layers.items()
               if way == direction and (not tile or layer == "M7"))


# Global placement: RUDY, each net's wire spread evenly over its bounding box
rudy = {"H": grid(), "V": grid()}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if len(points) < 2:
        continue
    x0, y0 = um(min(box.xMin() for box in points)), um(min(box.yMin() for box in points))
    x1, y1 = um(max(box.xMax() for box in points)), um(max(box.yMax() for box in points))
    width, height = max(x1 - x0, BIN), max(y1 - y0, BIN)
    add_box(rudy["H"], x0, y0, x1, y1, BIN * BIN / height)
    add_box(rudy["V"], x0, y0, x1, y1, BIN * BIN / width)
for direction in rudy:
    integrate(rudy[direction])

# Global route: one track of the guide's layer along the guide, shared out
# over the bins that it spans across
route = {"H": grid(), "V": grid()}
guide_file = f"{stage_dir}/{env.get('CONGESTION_GUIDE', '4_route.guide')}"
if not os.path.exists(guide_file):
    fail(f"no route guides {guide_file}")
with open(guide_file) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in layers:
            continue
        x0, y0, x1, y1 = (um(int(value)) for value in fields[:4])
        way = layers[fields[4]][0]
        length = (x1 - x0) if way == "H" else (y1 - y0)
        across = (y1 - y0) if way == "H" else (x1 - x0)
        if length <= 0 or across <= 0:
            continue
        add_box(route[way], x0, y0, x1 - 1e-3, y1 - 1e-3, BIN * min(1.0, BIN / across))
for direction in route:
    integrate(route[direction])


def summarize(maps):
    table = {name: {"H": [], "V": []} for name, *_ in regions}
    for j in range(lines):
        for i in range(columns):
            name = region_of((i + 0.5) * BIN, (j + 0.5) * BIN)
            if not name:
                continue
            for direction in ("H", "V"):
                capacity = supply(name, direction)
                if capacity > 0:
                    table[name][direction].append(100.0 * maps[direction][j][i] / capacity)
    return table


placement = summarize(rudy)
routing = summarize(route)

# Overflow markers of the global route
overflow = {name: 0 for name, *_ in regions}
marker = re.compile(r"\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*[-,]?\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)")
overflow_file = f"{reports_dir}/{env.get('CONGESTION_OVERFLOW', '4_route_overflow.rpt')}"
if os.path.exists(overflow_file):
    with open(overflow_file) as source:
        for line in source:
            found = marker.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                name = region_of((x0 + x1) / 2, (y0 + y1) / 2)
                if name:
                    overflow[name] += 1

def stats(values):
    if not values:
        return "     -      -"
    return f"{sum(values) / len(values):6.1f} {max(values):6.1f}"


report_file = f"{reports_dir}/{env.get('CONGESTION_REPORT', '4_congestion.rpt')}"
with open(report_file, "w") as report:
    report.write("Usage in percent of the tracks of M2 to M7 (M7 over tiles), mean and peak of 4 um bins,\n")
    report.write("horizontal and vertical apart, from RUDY after global placement and from the global\n")
    report.write("route guides, with the global route's overflow markers.\n\n")
    report.write(f"{'region':24s} {'RUDY H':>13s} {'RUDY V':>13s} {'route H':>13s} {'route V':>13s} {'overflow':>9s}\n")
    for name, *_ in regions:
        report.write(f"{name:24s} {stats(placement[name]['H'])} {stats(placement[name]['V'])} "
                     f"{stats(routing[name]['H'])} {stats(routing[name]['V'])} {overflow[name]:9d}\n")
print(open(report_file).read())
