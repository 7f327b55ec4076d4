# ----------------------------------------------------------------------------
# vt_share.py  Share of SLVT cells in a tile database
# ----------------------------------------------------------------------------
import sys

import odb

path, limit = sys.argv[1], float(sys.argv[2])
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None or database.getChip() is None:
    print(f"VT FAIL: cannot read {path}")
    sys.exit(1)
block = database.getChip().getBlock()

# Fillers and taps are not counted as cells.
counts = {}
total = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isBlock():
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    counts[flavour] = counts.get(flavour, 0) + 1
    total += 1
if total == 0:
    print(f"VT FAIL: {path} holds no cells")
    sys.exit(1)

for flavour in sorted(counts):
    print(f"vt {flavour:3s} {counts[flavour]:7d} of {total} cells ({100.0 * counts[flavour] / total:.1f} %)")
share = counts.get("SL", 0) / total
if share > limit:
    print(f"VT FAIL: SLVT share {100 * share:.1f} % is over {100 * limit:.0f} %")
    sys.exit(1)
print(f"VT PASS: SLVT share {100 * share:.1f} % of at most {100 * limit:.0f} %")
