# ----------------------------------------------------------------------------
# top_floorplan.py  Slice top against floorplan and scan targets
# ----------------------------------------------------------------------------
# Usage: openroad -python top_floorplan.py DATABASE
import re
import sys

import odb

# Targets
TILES_PER_ROW = 8
TILE_MASTER = "merge_tile"
SRAM_MASTERS = {"fakeram7_256x32": 16, "fakeram7_64x21": 16, "fakeram_256x64": 4}
MAX_CHANNEL_UM = 12.0
ASPECT = (2.5, 3.6)
MACRO_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
SIGNAL_TOP = "M7"
SUPPLY_TOP = "M9"
PORT_SIDES = {
    "north": ["fill_"],
    "south": ["a_", "c_", "clk"],
    "west": ["apb_", "pclk", "presetn", "rst_n", "scan_", "test_mode"],
    "east": ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"],
}
TILE_CHAINS = 4
CORE_CHAINS = [4, 5, 6, 7]
APB_CHAIN = 8
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


path = sys.argv[1]
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None or database.getChip() is None:
    print(f"[FAIL] cannot read {path}")
    print("TOP FLOORPLAN FAIL")
    sys.exit(1)
block = database.getChip().getBlock()
technology = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
aspect = die.dx() / die.dy()
check(ASPECT[0] <= aspect <= ASPECT[1], f"die aspect {aspect:.2f}:1 is outside {ASPECT[0]} to {ASPECT[1]}")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
check(len(tiles) == 2 * TILES_PER_ROW, f"{len(tiles)} tiles, target {2 * TILES_PER_ROW}")
rows = {}
for tile in tiles:
    check(tile.isPlaced(), f"tile {tile.getName()} is not placed")
    rows.setdefault(tile.getBBox().yMin(), []).append(tile)
check(len(rows) == 2, f"tiles stand in {len(rows)} rows, target 2")
south_top, north_bottom = None, None
if len(rows) == 2:
    south_y, north_y = sorted(rows)
    south, north = rows[south_y], rows[north_y]
    south_top = max(tile.getBBox().yMax() for tile in south)
    north_bottom = min(tile.getBBox().yMin() for tile in north)
    for name, row, orient in (("south", south, "R0"), ("north", north, "MX")):
        check(len(row) == TILES_PER_ROW, f"{name} row holds {len(row)} tiles")
        wrong = [tile.getName() for tile in row if tile.getOrient() != orient]
        check(not wrong, f"{name} row tiles {wrong[:3]} are not {orient}, so their pin edge misses the spine")
        row.sort(key=lambda tile: tile.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            channel = um(right.getBBox().xMin() - left.getBBox().xMax())
            check(0 < channel <= MAX_CHANNEL_UM,
                  f"channel {left.getName()}|{right.getName()} is {channel:.2f} um, limit {MAX_CHANNEL_UM}")
    print(f"check: spine {um(north_bottom - south_top):.1f} um, die {um(die.dx()):.1f} x {um(die.dy()):.1f} um")

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    check(inst.getOrient() in MACRO_ORIENTATIONS, f"macro {inst.getName()} is placed {inst.getOrient()}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macro {inst.getName()} is not fixed")
    if master.getName() == TILE_MASTER:
        continue
    counts[master.getName()] = counts.get(master.getName(), 0) + 1
    box = inst.getBBox()
    if south_top is not None:
        check(box.yMin() >= south_top and box.yMax() <= north_bottom,
              f"SRAM {inst.getName()} is outside the spine")
check(counts == SRAM_MASTERS, f"SRAMs {counts}, target {SRAM_MASTERS}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def side(box):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


signal_top = technology.findLayer(SIGNAL_TOP).getRoutingLevel()
supply_top = technology.findLayer(SUPPLY_TOP).getRoutingLevel()
ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    # A full name (with an index) takes its side before any prefix does.
    wanted = [edge for edge, prefixes in PORT_SIDES.items() if name in prefixes]
    if not wanted:
        wanted = [edge for edge, prefixes in PORT_SIDES.items() if any(name.startswith(prefix) for prefix in prefixes)]
    if not check(len(wanted) == 1, f"port {name} has no planned side"):
        continue
    pins = list(bterm.getBPins())
    if not check(len(pins) >= 1, f"port {name} has no pin"):
        continue
    for pin in pins:
        for box in pin.getBoxes():
            check(side(box) == wanted[0], f"port {name} is on the {side(box)} edge, planned {wanted[0]}")
            check(box.getTechLayer().getRoutingLevel() <= signal_top, f"port {name} is above {SIGNAL_TOP}")
    ports += 1

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
high = set()
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for special in net.getSWires():
            for box in special.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getRoutingLevel())
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > signal_top:
            high.add(f"{net.getName()} on {layer.getName()}")
check(not high, f"signal wires above {SIGNAL_TOP}: {sorted(high)[:3]}")
check(supply_layers and max(supply_layers) == supply_top,
      f"the supply grid tops out at level {max(supply_layers, default=0)}, planned {SUPPLY_TOP}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_of(flop):
    """The port at the root of a flop's clock, through buffers and gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        inst = driver_inst(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return f"{inst.getName()}"
    return None


def loads(net):
    """Scan inputs, tile scan inputs and output ports behind buffers."""
    found, outputs, pending = [], [], [net]
    while pending:
        current = pending.pop()
        outputs += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                out = [term for term in inst.getITerms() if term.isOutputSignal()]
                if out and out[0].getNet() is not None:
                    pending.append(out[0].getNet())
            elif iterm.getMTerm().getName() == "SI" or (master == TILE_MASTER and
                                                          iterm.getMTerm().getName().startswith("scan_in")):
                found.append(iterm)
    return found, outputs


def first_stage(flop):
    """A flop whose D comes from a reset port through buffers."""
    net = flop.findITerm("D").getNet()
    for _ in range(16):
        if net is None:
            return False
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName() in ("rst_n", "presetn")
        inst = driver_inst(net)
        if inst is None:
            return False
        if not (BUFFER.match(inst.getMaster().getName()) or INVERTER.match(inst.getMaster().getName())):
            return False
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return False


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
stitched = set()
chains = 0
while (port := block.findBTerm(f"scan_in[{chains}]")) is not None:
    index = chains
    chains += 1
    net, length, tiles_passed, clocks, last = port.getNet(), 0, 0, set(), None
    while net is not None:
        found, outputs = loads(net)
        if f"scan_out[{index}]" in outputs and not found:
            break
        if not check(len(found) == 1, f"chain {index} forks or breaks after {length} flops and {tiles_passed} tiles"
                     f" at net {net.getName()} ({len(found)} next: {[i.getInst().getName() for i in found][:3]})"):
            break
        iterm = found[0]
        inst = iterm.getInst()
        if inst.getMaster().getName() == TILE_MASTER:
            match = re.match(r"scan_in\[(\d+)\]$", iterm.getMTerm().getName())
            if not check(match is not None, f"chain {index} enters {inst.getName()} at {iterm.getMTerm().getName()}"):
                break
            tiles_passed += 1
            clocks.add("clk")
            net = inst.findITerm(f"scan_out[{match.group(1)}]").getNet()
            last = None
            continue
        if not check(inst.getName() not in stitched, f"{inst.getName()} is on two chains"):
            break
        stitched.add(inst.getName())
        clocks.add(clock_of(inst))
        length += 1
        last = inst
        net = inst.findITerm("QN").getNet()
    check(len(clocks) == 1, f"chain {index} mixes clocks {sorted(map(str, clocks))}")
    check(last is None or not first_stage(last), f"chain {index} ends on synchronizer stage {last and last.getName()}")
    if index < TILE_CHAINS:
        check(tiles_passed == 2 * TILES_PER_ROW, f"chain {index} passes {tiles_passed} tiles, target 16")
    if index == APB_CHAIN:
        check(clocks == {"pclk"}, f"chain {index} is not the pclk chain: {sorted(map(str, clocks))}")
    elif index in CORE_CHAINS:
        check(clocks == {"clk"}, f"chain {index} is not on clk: {sorted(map(str, clocks))}")
    print(f"check: chain {index}: {length} flops, {tiles_passed} tiles, clocks {sorted(map(str, clocks))}")
check(chains == APB_CHAIN + 1, f"{chains} chains, target {APB_CHAIN + 1}")
check(stitched == flops, f"{len(flops - stitched)} scan flops are on no chain")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
print(f"check: {len(tiles)} tiles, {sum(counts.values())} SRAMs, {ports} ports, {len(flops)} scan flops")
for failure in failures:
    print(f"[FAIL] {failure}")
if failures:
    print(f"TOP FLOORPLAN FAIL: {path} misses {len(failures)} floorplan and scan targets")
    sys.exit(1)
print(f"TOP FLOORPLAN PASS: {path}")
