#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir.py   Power, worst drop and drop map of one workload
# ------------------------------------------------------------------------------

"""Summarize a sign-off run's power and static IR drop.

    ir.py --run build/signoff/dfp --workload function --out build/handoff/ir
"""

import argparse
import csv
import json
import pathlib
import re
import subprocess
import sys

RAILS = ("VDD", "VSS")
FONT = pathlib.Path("/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
PICTURE_LIMIT = 200_000

PANEL_WIDTH = 240
MARGIN = 12
TOP = 34
BOTTOM = 46

# Colour ramp of the map, from no drop to the workload's worst
RAMP = [(0.00, (20, 30, 120)), (0.25, (0, 120, 200)), (0.50, (40, 180, 80)),
        (0.75, (240, 210, 40)), (1.00, (210, 30, 30))]
EMPTY = (40, 40, 40)
BACKGROUND = (255, 255, 255)


def fail(message):
    print(f"FAIL  ir: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Sign-off output
# ------------------------------------------------------------------------------

def find_key(tree, key):
    if isinstance(tree, dict):
        if key in tree and isinstance(tree[key], (int, float)):
            return tree[key]
        for value in tree.values():
            found = find_key(value, key)
            if found is not None:
                return found
    elif isinstance(tree, list):
        for value in tree:
            found = find_key(value, key)
            if found is not None:
                return found
    return None


def read_power(run):
    report = run / "report.json"
    if not report.is_file():
        fail(f"no {report}: run 'make signoff' first, which writes it")
    power = find_key(json.loads(report.read_text()), "power_mw")
    if power is None:
        fail(f"{report} gives no power_mw figure")
    return float(power)


def read_logs(run):
    """Supply, worst drop and power per net from the IR solver's reports."""
    reports = {}
    for log in sorted((run / "ir").glob("*.log")):
        net = None
        for line in log.read_text(errors="replace").splitlines():
            found = re.match(r"\s*Net\s*:\s*(\S+)", line)
            if found:
                net = found.group(1)
                reports.setdefault(net, {})
                continue
            found = re.match(r"\s*(Supply voltage|Worstcase IR drop|Total power)\s*:\s*(\S+)\s*([VW])", line)
            if found and net:
                reports[net][found.group(1)] = float(found.group(2))
    return reports


def read_voltages(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]

        def column(*patterns):
            for index, name in enumerate(header):
                if any(re.search(pattern, name) for pattern in patterns):
                    return index
            return None

        voltage = column(r"voltage")
        x = column(r"^x\b", r"^x ")
        y = column(r"^y\b", r"^y ")
        layer = column(r"layer")
        instance = column(r"instance")
        terminal = column(r"terminal", r"^pin$")
        if None in (voltage, x, y):
            fail(f"{path} has no voltage, x and y columns: {header}")
        nodes = []
        for number, row in enumerate(reader, 2):
            try:
                place = " ".join(row[index] for index in (instance, terminal) if index is not None)
                nodes.append((float(row[x]), float(row[y]), float(row[voltage]),
                              row[layer] if layer is not None else "", place))
            except (ValueError, IndexError):
                fail(f"{path} line {number} not understood: {row}")
    if not nodes:
        fail(f"{path} holds no nodes")
    return nodes


# ------------------------------------------------------------------------------
# Drop map
# ------------------------------------------------------------------------------

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return RAMP[-1][1]


def draw_map(rails, scale, out, title):
    xs = [node[0] for nodes in rails.values() for node in nodes["drops"]]
    ys = [node[1] for nodes in rails.values() for node in nodes["drops"]]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    height = round(PANEL_WIDTH * (top - bottom) / (right - left))
    width = MARGIN + len(rails) * (PANEL_WIDTH + MARGIN)
    total_height = TOP + height + BOTTOM
    pixels = [[BACKGROUND] * width for _ in range(total_height)]

    for index, (net, rail) in enumerate(rails.items()):
        origin = MARGIN + index * (PANEL_WIDTH + MARGIN)
        worst = {}
        for x, y, drop in rail["drops"]:
            column = min(int((x - left) / (right - left) * PANEL_WIDTH), PANEL_WIDTH - 1)
            row = min(int((top - y) / (top - bottom) * height), height - 1)
            worst[(row, column)] = max(worst.get((row, column), 0.0), drop)
        for row in range(height):
            for column in range(PANEL_WIDTH):
                drop = worst.get((row, column))
                pixels[TOP + row][origin + column] = EMPTY if drop is None else colour(drop / scale)

    # Colour bar
    bar_top = TOP + height + 8
    bar_left, bar_right = MARGIN, width - MARGIN
    for column in range(bar_left, bar_right):
        shade = colour((column - bar_left) / (bar_right - bar_left - 1))
        for row in range(bar_top, bar_top + 10):
            pixels[row][column] = shade

    raw = out.with_suffix(".ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {width} {total_height} 255\n".encode())
        handle.write(bytes(value for row in pixels for pixel in row for value in pixel))

    if not FONT.is_file():
        fail(f"no font {FONT} for the picture's labels")
    labels = [(MARGIN, 14, title)]
    for index, (net, rail) in enumerate(rails.items()):
        labels.append((MARGIN + index * (PANEL_WIDTH + MARGIN), 29,
                       f"{net}, worst {rail['worst_mv']:.2f} mV"))
    labels.append((bar_left, bar_top + 24, "0 mV"))
    labels.append((bar_right - 60, bar_top + 24, f"{scale * 1000:.2f} mV"))
    command = ["convert", str(raw), "-font", str(FONT), "-pointsize", "11", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["-colors", "64", "-strip", f"PNG8:{out}"]
    result = subprocess.run(command, capture_output=True, text=True)
    raw.unlink()
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")
    size = out.stat().st_size
    if size >= PICTURE_LIMIT:
        fail(f"{out} is {size} bytes, over {PICTURE_LIMIT}")
    return size


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run, out = pathlib.Path(arguments.run), pathlib.Path(arguments.out)

    if not (run / "ir").is_dir():
        fail(f"no {run / 'ir'}: the sign-off run that writes it has not been made ('make signoff')")
    power = read_power(run)
    logs = read_logs(run)

    rails = {}
    for net in RAILS:
        path = run / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"no {path}")
        if net not in logs or "Supply voltage" not in logs[net]:
            fail(f"no IR solver report for {net} in the logs in {run / 'ir'}")
        supply = logs[net]["Supply voltage"]
        nodes = read_voltages(path)
        ground = supply == 0.0
        drops = [(x, y, volts if ground else supply - volts) for x, y, volts, _, _ in nodes]
        worst_index = max(range(len(drops)), key=lambda index: drops[index][2])
        x, y, drop = drops[worst_index]
        reference = (supply if supply else logs.get("VDD", {}).get("Supply voltage", 0.0))
        rails[net] = {"drops": drops, "supply": supply, "worst_mv": drop * 1000,
                      "percent": 100 * drop / reference if reference else float("nan"),
                      "place": (x, y, nodes[worst_index][3], nodes[worst_index][4]),
                      "log_mv": logs[net].get("Worstcase IR drop", float("nan")) * 1000,
                      "count": len(nodes)}

    out.mkdir(parents=True, exist_ok=True)
    scale = max(rail["worst_mv"] for rail in rails.values()) / 1000
    if scale <= 0:
        fail("no drop on any rail")
    picture = out / f"{arguments.workload}.png"
    size = draw_map(rails, scale, picture, f"Static IR drop, {arguments.workload} workload, {power:.2f} mW")

    lines = [f"Power and IR drop, {arguments.workload} workload", "",
             f"  Sign-off run   {run}",
             f"  Power          {power:.2f} mW (report.json)",
             f"  Drop map       {picture.name}, {size} bytes, {PANEL_WIDTH} pixels across each rail, "
             "each the worst pin under it", "",
             f"  {'Rail':<5} {'Supply V':>8} {'Pins':>7} {'Worst mV':>9} {'%':>6} {'Log mV':>7}  Place (um, layer, pin)"]
    for net, rail in rails.items():
        x, y, layer, place = rail["place"]
        lines.append(f"  {net:<5} {rail['supply']:8.3f} {rail['count']:>7} {rail['worst_mv']:9.3f} "
                     f"{rail['percent']:6.3f} {rail['log_mv']:7.3f}  ({x:.1f}, {y:.1f}) {layer} {place}")
    lines += ["", "Worst is over the cell supply pins in NET.voltage.csv. Log is the solver's",
              "own worst over every grid node, to three digits, from the run's ir log.",
              "Percent is of the VDD supply.",
              "The figures are estimates for the SRAMs: their power comes from the kit's",
              "typical Liberty, which has internal power and no leakage, and the grid",
              "inside the macros is not modelled. The pads' own current is left out."]
    (out / f"{arguments.workload}.txt").write_text("\n".join(lines) + "\n")
    print(f"IR  {arguments.workload}: {power:.2f} mW, " +
          ", ".join(f"{net} {rail['worst_mv']:.2f} mV" for net, rail in rails.items()) + f", {picture}")


if __name__ == "__main__":
    main()
