# ----------------------------------------------------------------------------
# scan_stitch.py  Order the scan chains by placed location
# ----------------------------------------------------------------------------
import os

from openroad import Design, Tech

from scan_common import (allocate, build_enable_tree, centre, chain_ports, clock_domains, connect_chains,
                         scan_cells, split)

stage_dir = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/5_1_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
column_width = float(os.environ["SCAN_COLUMN_WIDTH"]) * dbu


# An uncaught Tcl error in evalTclString is dropped, so every command is
# caught and ends the run.
def tcl(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"\\[ERROR\\] $message\"; exit 1}}")


def serpentine(flops):
    """Columns of a strip walked down and up in turn, from the pin edge."""
    xs = [centre(flop)[0] for flop in flops]
    left, right = min(xs), max(xs) + 1
    columns = max(2, round((right - left) / column_width))
    columns += columns % 2
    buckets = [[] for _ in range(columns)]
    for flop in flops:
        index = min(columns - 1, (centre(flop)[0] - left) * columns // (right - left))
        buckets[index].append(flop)
    path = []
    for index, bucket in enumerate(buckets):
        bucket.sort(key=lambda flop: (centre(flop)[1], flop.getName()), reverse=index % 2 == 0)
        path += bucket
    return path


# Each domain's chains take vertical strips of equal flop count, left to
# right, so that every chain starts and ends near the north pin edge.
ports = chain_ports(block, int(os.environ["SCAN_CHAINS"]))
domains = clock_domains(scan_cells(block))
chains = []
for name, count in allocate(domains, len(ports["scan_in"])).items():
    by_x = sorted(domains[name], key=lambda flop: (centre(flop)[0], flop.getName()))
    chains += [(name, serpentine(strip)) for strip in split(by_x, count)]
connect_chains(block, ports, chains)

length = 0
for index, (name, flops) in enumerate(chains):
    hops = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
               for a, b in zip(flops, flops[1:])) / dbu
    length += hops
    print(f"scan: chain {index} on {name}: {len(flops)} flops, {hops:.0f} um")
print(f"scan: {length:.0f} um of chain wiring by Manhattan distance")

# Scan enable tree
# Placement buffers scan_en along its Steiner tree, a chain of some twenty
# buffers to the far flops. A tree of located clusters replaces it.
master = block.getDataBase().findMaster(os.environ["SCAN_TREE_BUFFER"])
sinks, removed, created, levels = build_enable_tree(
    block, "scan_en", master, int(os.environ["SCAN_TREE_FANOUT"]), int(os.environ["SCAN_TREE_BRANCHING"]))
print(f"scan: scan_en tree of {created} buffers in {levels} levels for {sinks} pins, {removed} buffers removed")
tcl("global_connect")

# Checks and reports
tcl(f"source {os.environ['FLOW_DIR']}/common.tcl")
tcl("read_cells")
tcl("set_routing")
tcl("read_constraints")
tcl("estimate_parasitics -placement")
tcl("check_constraints 5_place")
tcl("check_supplies")
tcl("check_macros")
tcl("report_stage 5_place")

design.writeDb(f"{stage_dir}/5_place.odb")
