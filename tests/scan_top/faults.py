# ----------------------------------------------------------------------------
# faults.py  Faulty netlist copies that the slice scan run must fail
# ----------------------------------------------------------------------------
import os
import re
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
os.chdir(root)
top = sys.argv[1] if len(sys.argv) > 1 else "build/spgemm_slice/6_final.v"
tile = sys.argv[2] if len(sys.argv) > 2 else "build/merge_tile/merge_tile.v"
work = "build/scan_top/faults"
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"FAULTS FAIL: {message}")
    sys.exit(1)


def netlist_of(path):
    """A readable netlist, written through the scan run when given a database."""
    if not path.endswith(".odb"):
        return path
    netlist = f"{work}/{os.path.basename(path)[:-4]}.v"
    script = f"{work}/write_netlist.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {path}\nwrite_verilog -remove_cells {{FILLER* TAPCELL*}} {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.getsize(netlist):
        fail(f"openroad could not write a netlist from {path}")
    return netlist


for path in (top, tile):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
top = netlist_of(top)
with open(top) as handle:
    top_text = handle.read()
with open(tile) as handle:
    tile_text = handle.read()

# ----------------------------------------------------------------------------
# Cut link
# ----------------------------------------------------------------------------
# Tile 7's scan_in[2] is moved to a net of its own, so chain 2 stops at tile 6.
instance = re.search(r"\bmerge_tile\s+u_tile_7\s*\(.*?\);", top_text, re.S)
if instance is None:
    fail("no u_tile_7 in the top netlist")
pins = re.search(r"\.scan_in\(\{([^}]*)\}\)", instance.group(0))
if pins is None:
    fail("u_tile_7 has no concatenated scan_in")
nets = pins.group(1).split(",")
nets[1] = " scan_cut_link"
cut = instance.group(0).replace(pins.group(0), ".scan_in({" + ",".join(nets) + "})")
cut_top = f"{work}/cut_link.v"
with open(cut_top, "w") as handle:
    handle.write(top_text[:instance.start()] + cut + top_text[instance.end():])

# ----------------------------------------------------------------------------
# Stuck scan enable inside a tile
# ----------------------------------------------------------------------------
# One tile flop loses its scan enable. The chains still trace, so only the
# shift itself can show the fault, in all sixteen tile copies.
flops = list(re.finditer(r"\bSDFH\w+\s+\S+\s*\((.*?)\);", tile_text, re.S))
if len(flops) < 1000:
    fail("the tile netlist holds fewer than 1000 scan flops")
flop = flops[len(flops) // 2]
stuck = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0), count=1)
if stuck == flop.group(0):
    fail("the chosen tile flop has no SE pin")
stuck_tile = f"{work}/stuck_enable_tile.v"
with open(stuck_tile, "w") as handle:
    handle.write(tile_text[:flop.start()] + stuck + tile_text[flop.end():])

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
cases = [
    ("cut link", cut_top, tile, "forks or ends"),
    ("stuck scan enable", top, stuck_tile, "bits came out wrong"),
]
missed = 0
for name, case_top, case_tile, reason in cases:
    folder = f"{work}/{name.replace(' ', '_')}"
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(["bash", "tests/scan_top/run.sh", case_top, case_tile],
                            env=dict(os.environ, SCAN_TOP_WORK=folder), capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
    with open(f"{folder}/faults.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    caught = result.returncode != 0 and any(reason in line for line in lines)
    print(f"{name:20s}  {'caught' if caught else 'MISSED'}  {lines[0] if lines else 'no verdict'}")
    missed += not caught

if missed:
    fail(f"{missed} faults were not caught")
print("FAULTS PASS")
