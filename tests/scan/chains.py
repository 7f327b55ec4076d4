# ----------------------------------------------------------------------------
# chains.py  Trace the scan chains of a gate-level netlist
# ----------------------------------------------------------------------------
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse(path, top):
    """Instances of the top module as (cell, {pin: net}), and its ports."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    match = re.search(rf"\bmodule\s+{top}\s*\([^;]*\);(.*?)\bendmodule\b", text, re.S)
    if match is None:
        fail(f"no module {top} in {path}")
    instances, assigns, ports = {}, [], {"input": set(), "output": set()}
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            declared = statement[len(head):].strip()
            width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", declared)
            for name in (width.group(3) if width else declared).split(","):
                name = net_name(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[head].add(f"{name}[{bit}]")
                else:
                    ports[head].add(name)
        elif head == "assign":
            target, source = statement[len(head):].split("=")
            assigns.append((net_name(target), net_name(source)))
        elif head not in ("wire", "module", "inout"):
            found = INSTANCE.match(statement)
            if found is None:
                fail(f"unparsed statement: {statement[:80]}")
            pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3))}
            instances[net_name(found.group(2))] = (found.group(1), pins)
    return instances, assigns, ports


def output_pin(cell):
    if SCAN_FLOP.match(cell):
        return "QN"
    if BUFFER.match(cell) or INVERTER.match(cell):
        return "Y"
    return None


def trace(instances, assigns, ports, count):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin != output_pin(cell):
                loads.setdefault(net, []).append((name, pin))
    forward = {}
    for target, source in assigns:
        forward.setdefault(source, []).append(target)

    def next_stops(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        stops, pending = [], [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in ports["output"] and current.startswith("scan_out["):
                stops.append(("port", current, inverted))
            for target in forward.get(current, []):
                pending.append((target, inverted))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    pending.append((pins["Y"], inverted ^ bool(INVERTER.match(cell))))
        return stops

    chains, seen = [], set()
    for index in range(count):
        net, flops, inverted = f"scan_in[{index}]", 0, 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                fail(f"chain {index} forks or ends after {flops} flops: {stops[:4]}")
            kind, name, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {name}")
                break
            if name in seen:
                fail(f"{name} lies on two chains or a loop")
            seen.add(name)
            flops += 1
            inverted ^= 1
            net = instances[name][1]["QN"]
        chains.append((flops, inverted))

    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    missing = len(scan_flops) - len(seen)
    if missing:
        fail(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    return chains


def main():
    path, top, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    instances, assigns, ports = parse(path, top)
    if not instances:
        fail(f"{top} in {path} has no instances")
    for index, (flops, inverted) in enumerate(trace(instances, assigns, ports, count)):
        print(f"{index} {flops} {inverted}")


main()
