# ----------------------------------------------------------------------------
# chains_top.py  Trace the scan chains of the slice top netlist
# ----------------------------------------------------------------------------
import contextlib
import importlib
import io
import os
import re
import sys

TILES = 16
TILE_CHAINS = 4
CHAINS = 9
PCLK_CHAIN = 8
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def load_tile_tracer(tile_path):
    """The tile tracer module and the tile's chains as {index: (flops, inverted)}."""
    # Importing the tile tracer runs its command line, so it is handed the tile
    # netlist and its printed table is kept. Its parser then serves the top.
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
    saved = sys.argv
    sys.argv = ["chains.py", tile_path, "merge_tile", str(TILE_CHAINS)]
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            tracer = importlib.import_module("chains")
    except SystemExit:
        print(text.getvalue(), end="")
        fail(f"the tile netlist {tile_path} does not trace")
    except OSError as error:
        fail(f"the tile netlist cannot be read: {error}")
    finally:
        sys.argv = saved

    table = {}
    for line in text.getvalue().splitlines():
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            fail(f"unparsed line from the tile tracer: {line}")
        table[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if sorted(table) != list(range(TILE_CHAINS)):
        fail(f"the tile tracer gave chains {sorted(table)}")
    return tracer, table


def bus_nets(text, port, width):
    """Nets on a bus pin of an instance, indexed by bit."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        nets = [part.strip() for part in text[1:-1].split(",")]
        nets = [net[1:].strip() if net.startswith("\\") else net for net in nets]
        if len(nets) != width:
            fail(f"{port} carries {len(nets)} nets, not {width}")
        return list(reversed(nets))
    return [f"{text}[{bit}]" for bit in range(width)]


def main():
    top_path, tile_path = sys.argv[1], sys.argv[2]
    tracer, tile_chains = load_tile_tracer(tile_path)
    instances, assigns, ports = tracer.parse(top_path, "spgemm_slice")
    if not instances:
        fail(f"spgemm_slice in {top_path} has no instances")

    # Tile pins
    tiles = {}
    for name, (cell, pins) in instances.items():
        if cell != "merge_tile":
            continue
        for pin in ("scan_in", "scan_out", "clk"):
            if pin not in pins:
                fail(f"tile {name} has no {pin} connection")
        tiles[name] = {
            "scan_in": bus_nets(pins["scan_in"], f"{name}.scan_in", TILE_CHAINS),
            "scan_out": bus_nets(pins["scan_out"], f"{name}.scan_out", TILE_CHAINS),
        }
    if len(tiles) != TILES:
        fail(f"{len(tiles)} merge_tile instances, not {TILES}")

    # Loads and drivers
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell == "merge_tile":
            for bit, net in enumerate(tiles[name]["scan_in"]):
                loads.setdefault(net, []).append((name, f"scan_in[{bit}]"))
            continue
        output = tracer.output_pin(cell)
        for pin, net in pins.items():
            if pin != output:
                loads.setdefault(net, []).append((name, pin))
        if CLOCK_GATE.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, "CLK")
        elif (tracer.BUFFER.match(cell) or tracer.INVERTER.match(cell)) and "Y" in pins:
            drivers[pins["Y"]] = (name, "A")
    forward = {}
    for target, source in assigns:
        forward.setdefault(source, []).append(target)
        drivers[target] = (None, source)

    def clock_root(net):
        """The input port that clocks a pin, through buffers and clock gates."""
        for _ in range(64):
            if net in ports["input"]:
                return net
            if net not in drivers:
                return f"net {net}"
            name, pin = drivers[net]
            net = pin if name is None else instances[name][1].get(pin, "")
        return f"net {net}"

    def next_stops(net):
        """Scan inputs, tile inputs and ports reached from a net through buffers and inverters."""
        stops, pending = [], [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in ports["output"] and current.startswith("scan_out["):
                stops.append(("port", current, inverted))
            for target in forward.get(current, []):
                pending.append((target, inverted))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if cell == "merge_tile":
                    stops.append(("tile", (name, pin), inverted))
                elif tracer.SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif (tracer.BUFFER.match(cell) or tracer.INVERTER.match(cell)) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ bool(tracer.INVERTER.match(cell))))
        return stops

    # Walk each chain from its scan input
    seen = set()
    results = []
    for index in range(CHAINS):
        net, flops, inverted = f"scan_in[{index}]", 0, 0
        top_flops, tile_order, clocks = 0, [], set()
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
            if kind == "tile":
                tile, pin = name
                if pin != f"scan_in[{index}]":
                    fail(f"chain {index} enters {tile} on {pin}")
                if tile in tile_order:
                    fail(f"chain {index} passes {tile} twice")
                tile_order.append(tile)
                length, flip = tile_chains[index]
                flops += length
                inverted ^= flip
                clocks.add(clock_root(instances[tile][1]["clk"]))
                net = tiles[tile]["scan_out"][index]
                continue
            if name in seen:
                fail(f"{name} lies on two chains or a loop")
            seen.add(name)
            top_flops += 1
            flops += 1
            inverted ^= 1
            clocks.add(clock_root(instances[name][1].get("CLK", "")))
            net = instances[name][1]["QN"]

        # Chains 0 to 3 are the tile chains in series, the rest the top's own
        expected_tiles = TILES if index < TILE_CHAINS else 0
        if len(tile_order) != expected_tiles:
            fail(f"chain {index} passes {len(tile_order)} tiles, not {expected_tiles}")
        if index < TILE_CHAINS and top_flops:
            fail(f"chain {index} holds {top_flops} top flops between its tiles")
        if index >= TILE_CHAINS and not top_flops:
            fail(f"chain {index} holds no flops")
        clock = "pclk" if index == PCLK_CHAIN else "clk"
        if clocks != {clock}:
            fail(f"chain {index} is clocked by {', '.join(sorted(clocks))}, not {clock}")
        results.append((index, flops, inverted, clock, len(tile_order), top_flops))

    scan_flops = [name for name, (cell, _) in instances.items() if tracer.SCAN_FLOP.match(cell)]
    missing = len(scan_flops) - len(seen)
    if missing:
        fail(f"{missing} of {len(scan_flops)} top scan flops are on no chain")

    for index, length in sorted(tile_chains.items()):
        print(f"# tile chain {index}: {length[0]} flops, inverted {length[1]}")
    for index, flops, inverted, clock, tile_count, top_flops in results:
        print(f"{index} {flops} {inverted} {clock} {tile_count} {top_flops}")


main()
