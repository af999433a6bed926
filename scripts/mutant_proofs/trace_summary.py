#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trace_summary.py   Cycle table of a counterexample trace
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--clock", default="clk")
parser.add_argument("signals", nargs="+")
arguments = parser.parse_args()

# Signals are named by their scope below the top, as in u_gold.row_count
codes = {}
scopes = []
changes = []
time = 0
with open(arguments.vcd) as vcd:
    for line in vcd:
        line = line.strip()
        if line.startswith("$scope"):
            scopes.append(line.split()[2])
        elif line.startswith("$upscope"):
            scopes.pop()
        elif line.startswith("$var"):
            fields = line.split()
            codes.setdefault(fields[3], ".".join(scopes[1:] + [fields[4]]))
        elif line.startswith("#"):
            time = int(line[1:])
        elif line and line[0] in "01xz" and not line.startswith("$"):
            changes.append((time, line[1:], line[0]))
        elif line.startswith("b"):
            value, code = line[1:].split()
            changes.append((time, code, value))

wanted = [arguments.clock] + arguments.signals
missing = [name for name in wanted if name not in codes.values()]
if missing:
    sys.exit("trace_summary: no signal " + ", ".join(missing))

values = {}
steps = []
current = None
for time, code, value in changes:
    if code not in codes:
        continue
    if current is not None and time != current:
        steps.append(dict(values))
    current = time
    values[codes[code]] = value
steps.append(dict(values))

print("step  " + "  ".join(wanted))
for index, step in enumerate(steps):
    row = []
    for name in wanted:
        value = step.get(name, "x")
        row.append(str(int(value, 2)) if set(value) <= {"0", "1"} else value)
    print(f"{index:4d}  " + "  ".join(f"{item:>{len(name)}}" for item, name in zip(row, wanted)))
