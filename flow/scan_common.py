# ----------------------------------------------------------------------------
# scan_common.py  Scan ports, clock domains and chain wiring
# ----------------------------------------------------------------------------
import re
import sys

import odb

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"[ERROR] scan: {message}", flush=True)
    sys.exit(1)


def port_net(block, name, direction):
    bterm = block.findBTerm(name)
    if bterm is None:
        net = block.findNet(name) or odb.dbNet_create(block, name)
        bterm = odb.dbBTerm_create(net, name)
        bterm.setIoType(direction)
        bterm.setSigType("SIGNAL")
    if bterm.getIoType() != direction:
        fail(f"port {name} is not an {direction.lower()}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{name}_net")
        bterm.connect(net)
    return bterm, net


def chain_ports(block, count):
    _, scan_enable = port_net(block, "scan_en", "INPUT")
    inputs = [port_net(block, f"scan_in[{index}]", "INPUT")[1] for index in range(count)]
    outputs = [port_net(block, f"scan_out[{index}]", "OUTPUT")[0] for index in range(count)]
    return {"scan_en": scan_enable, "scan_in": inputs, "scan_out": outputs}


def scan_cells(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
                  key=lambda inst: inst.getName())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(flop):
    """Trace a flop's clock back through buffers, inverters and gates."""
    net = flop.findITerm("CLK").getNet()
    inverted = flop.getMaster().getName().startswith("SDFL")
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return (source.getName(), inverted)
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return (f"{inst.getName()}/{source.getMTerm().getName()}", inverted)
    return None


def clock_domains(flops):
    domains = {}
    for flop in flops:
        root = clock_root(flop)
        if root is None:
            fail(f"{flop.getName()} has no clock")
        name = root[0] + (" inverted" if root[1] else "")
        domains.setdefault(name, []).append(flop)
    return domains


def allocate(domains, count):
    """Chains for each clock domain, at least one each, the rest by size."""
    if len(domains) > count:
        fail(f"{len(domains)} clock domains need more than {count} chains")
    shares = {name: 1 for name in domains}
    for _ in range(count - len(domains)):
        name = max(sorted(domains), key=lambda key: len(domains[key]) / shares[key])
        shares[name] += 1
    return shares


def split(flops, parts):
    size, extra = divmod(len(flops), parts)
    pieces, start = [], 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        pieces.append(flops[start:end])
        start = end
    return pieces


def output_net(block, flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan_qn")
        iterm.connect(net)
    return net


def remove_dead_ties(block):
    removed = 0
    for inst in list(block.getInsts()):
        if not re.match(r"^TIE(HI|LO)", inst.getMaster().getName()):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
        if net is not None and (len(list(net.getITerms())) > 1 or len(list(net.getBTerms())) > 0):
            continue
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)
        removed += 1
    return removed


def remove_dead_net(net):
    """Remove a net that feeds nothing, with the buffers and ties that drive it.

    The RTL ties each scan output low through a buffer. Left in place, that
    buffer keeps driving a net of the port's name, which the written netlist
    joins to the port as a second driver."""
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        if not all(BUFFER.match(inst.getMaster().getName()) or re.match(r"^TIE(HI|LO)", inst.getMaster().getName())
                   for inst in drivers):
            continue
        for inst in drivers:
            pending += [term.getNet() for term in inst.getITerms() if term.isInputSignal()]
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)


def scan_out_buffer(block, port, index, master):
    """The buffer that alone drives a scan output port.

    The port never joins a flop's output net. Tools that later buffer or
    merge a net carrying a port give the merged net the port's name; moving
    the port off such a net at the stitch left a functional net of the
    port's name, written into the netlist as a second driver of the port.
    With its own buffer, the port's net holds only that buffer and the
    port, and the stitch moves the buffer's input."""
    name = f"scan_out{index}_buffer"
    buffer = block.findInst(name)
    if buffer is not None:
        return buffer
    old = port.getNet()
    port.disconnect()
    if old is not None:
        remove_dead_net(old)
        if block.findNet(port.getName()) == old:
            fail(f"net {old.getName()} still drives other loads after {port.getName()} left it")
    buffer = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, port.getName())
    if net is None:
        fail(f"cannot create net {port.getName()}")
    buffer.findITerm("Y").connect(net)
    port.connect(net)
    return buffer


def connect_chains(block, ports, chains, master=None):
    """Wire each (domain, ordered flops) chain from scan_in to scan_out.

    master is the buffer cell for a scan output port that has no scan
    buffer yet; once placed, the design must already have them."""
    for flop in scan_cells(block):
        flop.findITerm("SI").disconnect()
    for index, (_, flops) in enumerate(chains):
        if not flops:
            fail(f"chain {index} is empty")
        previous = ports["scan_in"][index]
        for flop in flops:
            flop.findITerm("SI").connect(previous)
            previous = output_net(block, flop)
        port = ports["scan_out"][index]
        if master is None and block.findInst(f"scan_out{index}_buffer") is None:
            fail(f"{port.getName()} has no scan output buffer from scan insertion")
        buffer = scan_out_buffer(block, port, index, master)
        source = buffer.findITerm("A")
        old = source.getNet()
        source.disconnect()
        if old is not None:
            remove_dead_net(old)
        source.connect(previous)
    return remove_dead_ties(block)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def bisect(nodes, fanout):
    """Split located nodes along their longer side until groups fit."""
    if len(nodes) <= fanout:
        return [nodes]
    xs = [node[1] for node in nodes]
    ys = [node[2] for node in nodes]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(nodes, key=lambda node: (node[axis], node[3]))
    half = len(ordered) // 2
    return bisect(ordered[:half], fanout) + bisect(ordered[half:], fanout)


def buffer_tree(block, nodes, prefix, master, leaf_fanout, branching):
    """Buffers over located nodes, level by level, down to a few roots."""
    level, created, fanout = 0, 0, leaf_fanout
    while len(nodes) > branching or level == 0:
        parents = []
        for index, group in enumerate(bisect(nodes, fanout)):
            name = f"{prefix}_{level}_{index}"
            buffer = odb.dbInst_create(block, master, name)
            x = sum(node[1] for node in group) // len(group)
            y = sum(node[2] for node in group) // len(group)
            buffer.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
            buffer.setPlacementStatus("PLACED")
            out_net = odb.dbNet_create(block, f"{name}_net")
            buffer.findITerm("Y").connect(out_net)
            for node in group:
                node[0].connect(out_net)
            parents.append((buffer.findITerm("A"), x, y, name))
            created += 1
        nodes = parents
        level += 1
        fanout = branching
    return nodes, created, level


def build_enable_tree(block, port_name, master, leaf_fanout, branching):
    """Replace the buffering of a placed high-fanout input by located trees.

    Clock gates get a tree of their own, because they sit near the clock
    root and see the clock edge before the flops do."""
    net = block.findBTerm(port_name).getNet()
    sinks, buffers, pending = [], [], [net]
    while pending:
        current = pending.pop()
        for iterm in list(current.getITerms()):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                pending.append(outputs[0].getNet())
                buffers.append(inst)
            else:
                sinks.append(iterm)
    for iterm in sinks:
        iterm.disconnect()
    for inst in buffers:
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        out_net = outputs[0].getNet()
        odb.dbInst_destroy(inst)
        if out_net is not None and out_net != net:
            odb.dbNet_destroy(out_net)

    groups = {"gate": [], "flop": []}
    for iterm in sinks:
        x, y = centre(iterm.getInst())
        kind = "gate" if iterm.getInst().getMaster().getName().startswith("ICG") else "flop"
        groups[kind].append((iterm, x, y, iterm.getInst().getName()))
    created, levels = 0, 0
    for kind, nodes in groups.items():
        if not nodes:
            continue
        roots, count, depth = buffer_tree(block, nodes, f"{port_name}_{kind}_tree", master, leaf_fanout, branching)
        for node in roots:
            node[0].connect(net)
        created += count
        levels = max(levels, depth)
    return len(sinks), len(buffers), created, levels
