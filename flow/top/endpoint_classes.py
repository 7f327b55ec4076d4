#!/usr/bin/env python3
"""Group the failing endpoints of an end-format timing report by module.

Usage: endpoint_classes.py REPORT OUTPUT

REPORT is the output of report_checks -format end. Bus indices are folded,
so that the 64 bits of one register count as one class. The output lists
each class with its endpoint count, worst slack and summed slack, worst
first. A report with no endpoint line, or a line that looks like an endpoint
but does not parse, stops the script with an error.
"""
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
LINE_WRAPPED = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")


def fold(pin):
    inst = pin.rsplit("/", 1)[0] if "/" in pin else pin
    inst = re.sub(r"\\?\[\d+\\?\]", "[]", inst)
    return re.sub(r"_reg$", "", inst)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    classes = defaultdict(list)
    pending = None
    with open(sys.argv[1]) as report:
        for raw in report:
            line = raw.rstrip("\n")
            match = LINE.match(line)
            if match:
                classes[fold(match.group(1))].append(float(match.group(4)))
                pending = None
                continue
            match = LINE_WRAPPED.match(line)
            if match and pending:
                classes[fold(pending)].append(float(match.group(3)))
                pending = None
                continue
            if "(VIOLATED)" in line or "(MET)" in line:
                sys.exit(f"endpoint_classes: unparsed line: {line}")
            # A long pin name stands alone on its line, with the figures on
            # the next.
            if re.match(r"^\S+ \([^)]*\)$", line):
                pending = line.split()[0]
    if not classes:
        sys.exit(f"endpoint_classes: no endpoint in {sys.argv[1]}")
    rows = sorted(classes.items(), key=lambda item: min(item[1]))
    total = sum(len(slacks) for slacks in classes.values())
    with open(sys.argv[2], "w") as output:
        output.write(f"Failing endpoints by class ({total} endpoints, {len(rows)} classes), ps\n")
        output.write(f"{'count':>7} {'worst':>9} {'sum':>12}  class\n")
        for name, slacks in rows:
            output.write(f"{len(slacks):7d} {min(slacks):9.1f} {sum(slacks):12.1f}  {name}\n")


if __name__ == "__main__":
    main()
