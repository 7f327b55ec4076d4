# ----------------------------------------------------------------------------
# scan_outputs.py  Scan output buffers joined straight to their ports
# ----------------------------------------------------------------------------
# The stitch (scan.py) moves each scan output buffer beside its new chain
# end, but global placement's repair may already have hung buffers between
# that buffer and its port at the insertion step's chain end. In P16 chain 4
# ended 170 um from scan_out[4] after the stitch, while a buffer that repair
# had put on the port net at x = 1,005 um stayed there; placement then read
# -976.4 ps at scan_out[4] over fourteen wire buffers out to it and back.
# Here every buffer between a scan output buffer and its port is removed, so
# that the port's net holds only the scan output buffer and the port, and
# placement's repair buffers the path again from the new chain end.
#
# Reads and rewrites 4_2_stitch.odb; writes reports/4_scan_outputs.rpt.
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
sys.path.insert(0, env["COMMON_FLOW_DIR"])
from scan_common import fail  # noqa: E402

stage_dir = env["STAGE_DIR"]
reports_dir = env["REPORTS_DIR"]
CHAINS = [4, 5, 6, 7, 8]

tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/4_2_stitch.odb")
block = design.getBlock()


def stop(message):
    """The stitch's database goes too, so that make runs the stitch again."""
    os.remove(f"{stage_dir}/4_2_stitch.odb")
    fail(message)


lines = []
for index in CHAINS:
    port = block.findBTerm(f"scan_out[{index}]")
    buffer = block.findInst(f"scan_out{index}_buffer")
    if port is None or buffer is None:
        stop(f"scan_out[{index}] or its scan output buffer is missing")
    removed = []
    while True:
        net = buffer.findITerm("Y").getNet()
        if net is None:
            stop(f"scan_out{index}_buffer drives no net")
        if net.getBTerms():
            if port.getName() not in [bterm.getName() for bterm in net.getBTerms()]:
                stop(f"scan_out{index}_buffer reaches another port")
            break
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            stop(f"scan_out{index}_buffer drives {len(loads)} loads, not one buffer, on {net.getName()}")
        hop = loads[0].getInst()
        onward = hop.findITerm("Y").getNet()
        if onward is None:
            stop(f"buffer {hop.getName()} on scan_out[{index}] drives no net")
        removed.append(f"{hop.getName()} at ({hop.getLocation()[0] / 1000:.1f}, {hop.getLocation()[1] / 1000:.1f}) um")
        buffer.findITerm("Y").disconnect()
        odb.dbInst_destroy(hop)
        odb.dbNet_destroy(net)
        buffer.findITerm("Y").connect(onward)
    x, y = buffer.getLocation()
    lines.append(f"scan_out[{index}]  buffer at ({x / 1000:.1f}, {y / 1000:.1f}) um  buffers removed {len(removed)}"
                 + "".join(f"\n    {entry}" for entry in removed))

with open(f"{reports_dir}/4_scan_outputs.rpt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
design.writeDb(f"{stage_dir}/4_2_stitch.odb")
