# ----------------------------------------------------------------------------
# utilization.py  Utilization of a routed tile against its target
# ----------------------------------------------------------------------------
import sys

import odb

path, target, tolerance = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None or database.getChip() is None:
    print(f"UTILIZATION FAIL: cannot read {path}")
    sys.exit(1)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Only a routed tile counts, because the tree and repair add cells until the
# last stage.
signal_nets = [net for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")]
unrouted = sum(1 for net in signal_nets if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1)
if not signal_nets or unrouted:
    print(f"UTILIZATION FAIL: {path} is not routed ({unrouted} of {len(signal_nets)} nets have no wires)")
    sys.exit(1)

# Cells and taps over the core, fillers aside
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        continue
    cell_area += master.getWidth() * master.getHeight() / dbu / dbu
if core_area <= 0:
    print(f"UTILIZATION FAIL: {path} has no core")
    sys.exit(1)

utilization = cell_area / core_area
print(f"cell area {cell_area:.1f} um2, core {core_area:.1f} um2, "
      f"utilization {100 * utilization:.1f} % (target {100 * target:.0f} +- {100 * tolerance:.0f} %)")
if abs(utilization - target) > tolerance:
    print(f"UTILIZATION FAIL: {100 * utilization:.1f} % is off the target by more than {100 * tolerance:.0f} points")
    sys.exit(1)
print("UTILIZATION PASS")
