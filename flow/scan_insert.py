# ----------------------------------------------------------------------------
# scan_insert.py  Swap flip-flops for muxed-D scan flops
# ----------------------------------------------------------------------------
import os
import re

import odb
from openroad import Design, Tech

from scan_common import allocate, chain_ports, clock_domains, connect_chains, fail, scan_cells, split

stage_dir = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/1_synth.odb")
block = design.getBlock()
db = block.getDataBase()

# Flop swap
# SDFH with SE low is DFFHQN with the same D, CLK and QN, so each flop is
# rebuilt on the scan master under its own name and nets.
swap = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$")
swapped = 0
for inst in list(block.getInsts()):
    match = swap.match(inst.getMaster().getName())
    if not match:
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if master is None:
        fail(f"no scan master for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {term: inst.findITerm(term).getNet() for term in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, master, name)
    for term, net in nets.items():
        if net is not None:
            scan_flop.findITerm(term).connect(net)
    swapped += 1

leftover = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())})
if leftover:
    fail(f"sequential cells without a scan twin: {' '.join(leftover)}")

# Scan enable
ports = chain_ports(block, int(os.environ["SCAN_CHAINS"]))
flops = scan_cells(block)
for flop in flops:
    flop.findITerm("SE").connect(ports["scan_en"])

# Every clock gate passes the clock while scan_en is high, so that shift
# reaches the registers behind it.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
rewired = 0
for gate in gates:
    test_enable = gate.findITerm("SE")
    if test_enable.getNet() != ports["scan_en"]:
        test_enable.disconnect()
        test_enable.connect(ports["scan_en"])
        rewired += 1

# Provisional chains
# Netlist order keeps the netlist whole until placement gives the real order.
domains = clock_domains(flops)
chains = []
for name, count in allocate(domains, len(ports["scan_in"])).items():
    chains += [(name, part) for part in split(domains[name], count)]
master = db.findMaster(os.environ["SCAN_OUT_BUFFER"])
if master is None:
    fail(f"no master {os.environ['SCAN_OUT_BUFFER']}")
removed = connect_chains(block, ports, chains, master)

print(f"scan: {swapped} flops swapped, {len(gates)} clock gates, {rewired} rewired to scan_en")
print(f"scan: {removed} tie cells removed")
for index, (name, part) in enumerate(chains):
    print(f"scan: chain {index} on {name}: {len(part)} flops")

design.writeDb(f"{stage_dir}/2_scan.odb")
