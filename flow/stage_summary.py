# ----------------------------------------------------------------------------
# stage_summary.py  Table of timing, overflow, markers and area by stage
# ----------------------------------------------------------------------------
import re
import sys

build = sys.argv[1]
reports = f"{build}/reports"
logs = f"{build}/logs"
stages = ["1_synth", "3_floorplan", "5_place", "6_place", "7_cts", "8_grt", "6_final"]
run_names = {
    "1_synth": ["1_synth", "1_import"],
    "3_floorplan": ["2_scan", "3_floorplan", "4_pdn"],
    "5_place": ["5_1_global_place", "5_2_scan_stitch"],
    "6_place": ["6_place"],
    "7_cts": ["7_cts"],
    "8_grt": ["8_grt"],
    "6_final": ["9_route", "10_final", "10_gds"],
}


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


seconds = {}
for line in (read(f"{logs}/run_times.txt") or "").splitlines():
    name, value = line.split()
    seconds[name] = int(value)

overflow = None
grt_log = read(f"{logs}/8_grt.log")
if grt_log:
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", grt_log, re.M)
    overflow = totals[-1] if totals else None

markers = None
route = read(f"{reports}/9_route.rpt")
if route:
    found = re.search(r"router markers\s+(\d+)", route)
    markers = found.group(1) if found else None

header = (f"{'stage':12s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>9s} {'overflow':>9s} "
          f"{'markers':>8s} {'cells':>7s} {'area um2':>9s} {'minutes':>8s}")
lines = [header, "-" * len(header)]
for stage in stages:
    text = read(f"{reports}/{stage}_timing.rpt")
    if text is None:
        continue
    slack = {}
    for corner, check, wns, tns in re.findall(r"^(slow|fast)\s+(setup|hold)\s+(\S+)\s+(\S+)", text, re.M):
        slack[(corner, check)] = (float(wns), float(tns))
    # The Vt lines count logic cells alone, without taps and fillers.
    cells = re.search(r"^vt \S+\s+\d+ of\s+(\d+) cells", text, re.M) or re.search(r"^cells (\d+)", text, re.M)
    area = re.search(r"^cell area ([\d.]+)", text, re.M)
    setup = slack.get(("slow", "setup"), (float("nan"), float("nan")))
    hold = min(slack.get(("slow", "hold"), (float("nan"),))[0], slack.get(("fast", "hold"), (float("nan"),))[0])
    minutes = sum(seconds.get(name, 0) for name in run_names[stage]) / 60
    lines.append(f"{stage:12s} {setup[0]:10.1f} {setup[1]:11.1f} {hold:9.1f} "
                 f"{(overflow if stage in ('8_grt', '6_final') and overflow else '-'):>9s} "
                 f"{(markers if stage == '6_final' and markers else '-'):>8s} "
                 f"{cells.group(1) if cells else '-':>7s} {area.group(1) if area else '-':>9s} {minutes:8.1f}")

output = "\n".join(lines) + "\n"
with open(f"{reports}/summary.rpt", "w") as handle:
    handle.write("Times in ps at the slow corner for setup and the worse corner for hold, with the flow's\n"
                 "constraints. Cells are logic cells where the stage reports its Vt mix, else every instance.\n\n")
    handle.write(output)
print(output, end="")
