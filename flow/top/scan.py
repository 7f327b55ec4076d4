# ----------------------------------------------------------------------------
# scan.py  Scan flops and chains 4 to 8 of the slice top
# ----------------------------------------------------------------------------
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
sys.path.insert(0, env["COMMON_FLOW_DIR"])
from scan_common import (BUFFER, INVERTER, build_enable_tree, centre, clock_domains, driver, fail,  # noqa: E402
                         output_net, port_net, remove_dead_net, remove_dead_ties, scan_cells, scan_out_buffer,
                         split)

step = sys.argv[1]
stage_dir = env["STAGE_DIR"]
reports_dir = env["REPORTS_DIR"]

tech = Tech()
design = Design(tech)
if step == "insert":
    for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["BLOCK_LEFS"].split():
        tech.readLef(lef)
    design.readVerilog(f"{stage_dir}/1_synth.v")
    design.link(env["DESIGN_NAME"])
elif step == "stitch":
    design.readDb(f"{stage_dir}/4_1_global.odb")
else:
    fail(f"unknown step {step}")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

# Chains 0 to 3 run through the tiles and are stitched in the RTL. The top's
# own clk flops take chains 4 to 7 and its pclk flops chain 8.
CORE_CHAINS = [4, 5, 6, 7]
APB_CHAIN = 8
SCAN_OUT_BUFFER = "BUFx2_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# SDFH with SE low is DFFHQN with the same D, CLK and QN, so each flop is
# rebuilt on the scan master under its own name and nets.
if step == "insert":
    swap = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$")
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
        flop = odb.dbInst_create(block, master, name)
        for term, net in nets.items():
            if net is not None:
                flop.findITerm(term).connect(net)
    leftover = sorted({inst.getMaster().getName() for inst in block.getInsts()
                       if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())})
    if leftover:
        fail(f"sequential cells without a scan twin: {' '.join(leftover)}")

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
_, scan_enable = port_net(block, "scan_en", "INPUT")
flops = scan_cells(block)
if step == "insert":
    for flop in flops:
        flop.findITerm("SE").connect(scan_enable)
    for gate in block.getInsts():
        if gate.getMaster().getName().startswith("ICG"):
            test_enable = gate.findITerm("SE")
            if test_enable.getNet() != scan_enable:
                test_enable.disconnect()
                test_enable.connect(scan_enable)

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
domains = clock_domains(flops)
unknown = sorted(set(domains) - {"clk", "pclk"})
if unknown:
    fail(f"flops on clocks without a chain: {', '.join(unknown)}")
if "clk" not in domains or "pclk" not in domains:
    fail("no flops on clk or on pclk")


def first_stage(flop, domain_of):
    """A flop that samples a reset pin or a register of the other clock."""
    net = flop.findITerm("D").getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return False
        if isinstance(source, odb.dbBTerm):
            return source.getName() in ("rst_n", "presetn")
        inst = source.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
            continue
        return inst in domain_of and domain_of[inst] != domain_of[flop]
    return False


def serpentine(strip, column_width):
    """Columns of a strip walked down and up in turn."""
    xs = [centre(flop)[0] for flop in strip]
    left, right = min(xs), max(xs) + 1
    columns = max(1, round((right - left) / column_width))
    buckets = [[] for _ in range(columns)]
    for flop in strip:
        buckets[min(columns - 1, (centre(flop)[0] - left) * columns // (right - left))].append(flop)
    path = []
    for index, bucket in enumerate(buckets):
        bucket.sort(key=lambda flop: (centre(flop)[1], flop.getName()), reverse=index % 2 == 1)
        path += bucket
    return path


def out_and_back(band):
    """A band of the spine walked east along its lower half and back west
    along its upper half, so that the chain starts and ends at the west edge."""
    band = sorted(band, key=lambda flop: (centre(flop)[1], flop.getName()))
    lower, upper = band[:len(band) // 2], band[len(band) // 2:]
    lower.sort(key=lambda flop: (centre(flop)[0], flop.getName()))
    upper.sort(key=lambda flop: (centre(flop)[0], flop.getName()), reverse=True)
    return lower + upper


def spread(flop):
    """Half perimeter of the box around a flop's output net."""
    net = output_net(block, flop)
    if net is None:
        return 0
    xs, ys = [], []
    for iterm in net.getITerms():
        # Scan inputs are restitched below; only functional loads count.
        if iterm.getMTerm().getName() == "SI":
            continue
        x, y = centre(iterm.getInst())
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0


def quiet_end(chain, candidates=64):
    """The chain ends on the flop, among its last candidates, whose output
    net stays closest to it. In the first placement of run P4 the chain's
    last flop also fed logic 800 um east, and repair hung the scan output on
    the end of that net's buffer chain (-732 ps in func mode)."""
    tail = chain[-candidates:]
    best = min(tail, key=lambda flop: (spread(flop), flop.getName()))
    chain.remove(best)
    chain.append(best)
    return chain


# Before placement the chains follow the netlist order. After global
# placement each chain takes a band of the spine of equal flop count, south
# to north, walked east and back west, so that both of its ends lie at the
# west edge beside its scan pins. Run P3 cut the spine into strips along its
# length instead, and a chain that ended at the east end of its strip
# reached its west scan_out pin over up to 1,100 um (-945 ps at placement in
# func mode).
order = {}
core = sorted(domains["clk"], key=lambda flop: flop.getName())
apb = sorted(domains["pclk"], key=lambda flop: flop.getName())
if step == "stitch":
    column_width = int(float(env["SCAN_COLUMN_WIDTH"]) * dbu)
    core = sorted(core, key=lambda flop: (centre(flop)[1], flop.getName()))
    parts = [quiet_end(out_and_back(band)) for band in split(core, len(CORE_CHAINS))]
    apb = serpentine(apb, column_width)
else:
    parts = split(core, len(CORE_CHAINS))
chains = dict(zip(CORE_CHAINS, parts))
chains[APB_CHAIN] = apb

# No chain may end on a synchronizer's first stage, whose output is not
# timed in shift. Such a flop changes place with the one before it.
domain_of = {flop: name for name, members in domains.items() for flop in members}
for index, chain in chains.items():
    if not chain:
        fail(f"chain {index} is empty")
    end = len(chain) - 1
    while end > 0 and first_stage(chain[end], domain_of):
        end -= 1
    chain.append(chain.pop(end))

# Before placement each flop's scan input takes its own output, so that
# global placement sees no link between flops. In P10 the chains of the
# insertion step, in name order, tied each flop to its neighbour by name,
# and alphabetical order interleaves the buses of all sixteen tiles
# (dsp_data[90] beside dsp_data[900]): placement pulled tile 1's dispatch
# registers up to 1,000 um east of tile 1 (-105 ps at placement).
for flop in flops:
    flop.findITerm("SI").disconnect()
for index, chain in chains.items():
    _, previous = port_net(block, f"scan_in[{index}]", "INPUT")
    for flop in chain:
        own = output_net(block, flop)
        flop.findITerm("SI").connect(previous if step == "stitch" else own)
        previous = own
    # Each scan output keeps a buffer of its own, whose input the stitch
    # moves, so that the port never shares a flop's output net.
    port = block.findBTerm(f"scan_out[{index}]")
    if step == "stitch" and block.findInst(f"scan_out{index}_buffer") is None:
        fail(f"scan_out[{index}] has no scan output buffer from scan insertion")
    buffer = scan_out_buffer(block, port, index, db.findMaster(SCAN_OUT_BUFFER))
    source = buffer.findITerm("A")
    old = source.getNet()
    source.disconnect()
    if old is not None:
        remove_dead_net(old)
    source.connect(previous)
    # The buffer stood where global placement left it for the chain end of
    # the insertion step; it moves beside the new chain end, so that the
    # scan output leaves from there (run P4: -778 ps at scan_out[4] through
    # a buffer left 800 um away). Detailed placement legalizes it.
    if step == "stitch":
        x, y = centre(chain[-1])
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
removed = remove_dead_ties(block)

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Left to repair, scan_en reaches the far flops through a chain of some forty
# buffers along its Steiner tree. A tree of located clusters replaces it.
tree = ""
if step == "stitch":
    master = db.findMaster(env["SCAN_TREE_BUFFER"])
    sinks, old_buffers, created, levels = build_enable_tree(
        block, "scan_en", master, int(env["SCAN_TREE_FANOUT"]), int(env["SCAN_TREE_BRANCHING"]))
    tree = f"scan_en tree {created} buffers in {levels} levels for {sinks} pins\n"
    design.evalTclString("if {[catch {global_connect} message]} {puts \"\\[ERROR\\] $message\"; exit 1}")

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------
with open(f"{reports_dir}/{'1_scan' if step == 'insert' else '4_scan_stitch'}.rpt", "w") as report:
    report.write(f"scan flops {len(flops)}, tie cells removed {removed}\n{tree}")
    for index, chain in sorted(chains.items()):
        hops = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                   for a, b in zip(chain, chain[1:])) / dbu
        clock = "pclk" if index == APB_CHAIN else "clk"
        report.write(f"chain {index}  {clock:4s}  {len(chain):6d} flops  {hops:9.0f} um\n")
print(open(f"{reports_dir}/{'1_scan' if step == 'insert' else '4_scan_stitch'}.rpt").read())

design.writeDb(f"{stage_dir}/{'1_scan.odb' if step == 'insert' else '4_2_stitch.odb'}")
