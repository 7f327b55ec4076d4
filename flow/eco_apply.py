# ----------------------------------------------------------------------------
# eco_apply.py  Applies the chosen threshold swaps to the routed tile
# ----------------------------------------------------------------------------
import os
import sys

import odb

stage = os.environ["STAGE_DIR"]
database = odb.dbDatabase.create()
if odb.read_db(database, f"{stage}/9_route.odb") is None:
    sys.exit(f"eco: cannot read {stage}/9_route.odb")
block = database.getChip().getBlock()
applied = 0
with open(f"{stage}/9_eco_swaps.txt") as swaps:
    for line in swaps:
        if not line.strip():
            continue
        name, master_name = line.split()
        inst = block.findInst(name)
        master = database.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco: cannot swap {name} to {master_name}")
        inst.swapMaster(master)
        applied += 1
odb.write_db(database, f"{stage}/9_eco.odb")
print(f"eco: {applied} swaps applied to {stage}/9_eco.odb")
