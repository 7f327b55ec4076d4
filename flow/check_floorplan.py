# ----------------------------------------------------------------------------
# check_floorplan.py  Placed tile against floorplan and scan targets
# ----------------------------------------------------------------------------
import os
import sys

import odb
from openroad import Design, Tech

from scan_common import BUFFER, INVERTER, clock_root

# Targets: 58% utilization once routed, four scan chains that never mix
# clocks, signal pins on the edge that faces the spine, M1 to M6 only.
TARGET_UTILIZATION = 0.58
TARGET_CHAINS = 4
PIN_EDGE = "north"
TOP_LAYER = "M6"
MACRO_ORIENTATIONS = {"R0", "MX", "MY", "R180"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def setting(name):
    if name not in os.environ:
        print(f"[ERROR] check: setting {name} is missing", flush=True)
        sys.exit(2)
    return os.environ[name]


database = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
technology = block.getDataBase().getTech()
die = block.getDieArea()
core = block.getCoreArea()


def layer_number(name):
    layer = technology.findLayer(name)
    check(layer is not None, f"layer {name} does not exist")
    return layer.getRoutingLevel() if layer is not None else 99


# ----------------------------------------------------------------------------
# Settings against targets
# ----------------------------------------------------------------------------
top = layer_number(TOP_LAYER)
utilization = float(setting("TILE_UTILIZATION"))
growth = float(setting("TILE_GROWTH"))
check(abs(utilization - TARGET_UTILIZATION) < 1e-6,
      f"utilization setting {utilization} is not the target {TARGET_UTILIZATION}")
check(int(setting("SCAN_CHAINS")) == TARGET_CHAINS,
      f"SCAN_CHAINS {setting('SCAN_CHAINS')} is not the target {TARGET_CHAINS}")
for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    highest = setting(name).split("-")[-1]
    check(layer_number(highest) <= top, f"{name} {setting(name)} reaches above {TOP_LAYER}")
check(layer_number(setting("PIN_LAYER")) <= top, f"PIN_LAYER {setting('PIN_LAYER')} is above {TOP_LAYER}")

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------
margin = round(float(setting("TILE_CORE_MARGIN")) * dbu)
check(core.xMin() - die.xMin() >= margin and core.yMin() - die.yMin() >= margin and
      die.xMax() - core.xMax() >= margin and die.yMax() - core.yMax() >= margin,
      f"core keeps less than {margin / dbu} um from the die edge")

area = 0
unplaced, outside = [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    area += master.getWidth() * master.getHeight()
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    if not master.isBlock() and (box.xMin() < core.xMin() or box.yMin() < core.yMin() or
                                 box.xMax() > core.xMax() or box.yMax() > core.yMax()):
        outside.append(inst.getName())
check(not unplaced, f"{len(unplaced)} instances are not placed, e.g. {unplaced[:3]}")
check(not outside, f"{len(outside)} cells lie outside the core, e.g. {outside[:3]}")
used = area / (core.dx() * core.dy())
low = TARGET_UTILIZATION / (1 + growth) - 0.05
check(low <= used <= TARGET_UTILIZATION + 0.02,
      f"utilization {100 * used:.1f}% is outside {100 * low:.1f}% to {100 * (TARGET_UTILIZATION + 0.02):.1f}%")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
keepout = round(float(setting("PIN_CORNER_KEEPOUT")) * dbu)
groups = setting("PIN_GROUPS").split()
pin_layer = setting("PIN_LAYER")
positions = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
        continue
    boxes = list(pins[0].getBoxes())
    if not check(len(boxes) == 1 and pins[0].getPlacementStatus() in ("FIRM", "LOCKED", "PLACED"),
                 f"port {name} is not placed as one shape"):
        continue
    box = boxes[0]
    check(box.getTechLayer().getName() == pin_layer, f"port {name} is on {box.getTechLayer().getName()}")
    check(PIN_EDGE == "north" and box.yMax() == die.yMax(), f"port {name} is not on the {PIN_EDGE} edge")
    check(box.xMin() >= die.xMin() + keepout and box.xMax() <= die.xMax() - keepout,
          f"port {name} lies in a corner keep-out")
    base = name.split("[")[0]
    owner = next((index for index, group in enumerate(groups)
                  if base == group or (group.endswith("_") and base.startswith(group))), None)
    if check(owner is not None, f"port {name} belongs to no pin group"):
        positions.append((box.xMin(), owner, name))
positions.sort()
order = [owner for _, owner, _ in positions]
check(order == sorted(order), "pin groups are not in their order along the edge")
check(len({x for x, _, _ in positions}) == len(positions), "two pins share a track")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        check(inst.getOrient() in MACRO_ORIENTATIONS, f"macro {inst.getName()} is placed {inst.getOrient()}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def loads(net):
    """Input pins that a net reaches through buffers and inverters."""
    found, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                if outputs and outputs[0].getNet() is not None:
                    pending.append(outputs[0].getNet())
            else:
                found.append(iterm)
    return found, ports


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
chains = 0
stitched = set()
while True:
    port = block.findBTerm(f"scan_in[{chains}]")
    if port is None:
        break
    chains += 1
    net, length, domains = port.getNet(), 0, set()
    while True:
        found, ports = loads(net)
        scan_inputs = [iterm for iterm in found if iterm.getMTerm().getName() == "SI"]
        if f"scan_out[{chains - 1}]" in ports and not scan_inputs:
            break
        if not check(len(scan_inputs) == 1, f"chain {chains - 1} forks or breaks after {length} flops"):
            break
        flop = scan_inputs[0].getInst()
        if not check(flop.getName() not in stitched, f"{flop.getName()} is on two chains"):
            break
        stitched.add(flop.getName())
        domains.add(clock_root(flop))
        length += 1
        net = flop.findITerm("QN").getNet()
    check(len(domains) <= 1, f"chain {chains - 1} mixes clocks {sorted(map(str, domains))}")
    print(f"check: chain {chains - 1}: {length} flops")
check(chains == TARGET_CHAINS, f"{chains} chains, target {TARGET_CHAINS}")
check(stitched == flops, f"{len(flops - stitched)} scan flops are on no chain")

enable = block.findBTerm("scan_en")
if check(enable is not None, "no scan_en port"):
    enabled = {iterm.getInst().getName() for iterm in loads(enable.getNet())[0] if iterm.getMTerm().getName() == "SE"}
    gates = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")}
    check(flops | gates <= enabled, f"{len((flops | gates) - enabled)} scan enables are not driven by scan_en")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
high = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(f"{net.getName()} on {layer.getName()}")
    for special in net.getSWires():
        for box in special.getWires():
            layer = None if box.isVia() else box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(f"{net.getName()} on {layer.getName()}")
check(not high, f"wires above {TOP_LAYER}: {sorted(high)[:3]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
print(f"check: utilization {100 * used:.1f}%, {len(positions)} pins, {chains} chains, {len(flops)} scan flops")
for failure in failures:
    print(f"[FAIL] {failure}")
if failures:
    print(f"check: {database} fails {len(failures)} floorplan and scan targets")
    sys.exit(1)
print(f"check: {database} meets the floorplan and scan targets")
