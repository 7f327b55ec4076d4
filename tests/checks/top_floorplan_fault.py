# ----------------------------------------------------------------------------
# top_floorplan_fault.py  Damaged top copy that the floorplan check must fail
# ----------------------------------------------------------------------------
# Usage: openroad -python top_floorplan_fault.py DATABASE OUTPUT
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# A north tile turned to R0, a tile moved to open a 20 um channel, and one
# chain cut after its first tile
for name in ("u_tile_1", "u_tile_2"):
    block.findInst(name).setPlacementStatus("PLACED")
block.findInst("u_tile_1").setOrient("R0")
tile = block.findInst("u_tile_2")
x, y = tile.getLocation()
tile.setLocation(x + 10 * dbu, y)
source = block.findInst("u_tile_0").findITerm("scan_out[0]")
source.disconnect()
odb.write_db(database, sys.argv[2])
