#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# worst_paths.py   Worst setup and hold path of each mode and corner
# ------------------------------------------------------------------------------

"""Reads a sign-off run's timing reports (OUT/timing/MODE/CORNER/setup.rpt and
hold.rpt) and prints, for every mode and corner, the worst path of each
check: slack, path group, start and end, and the data path's largest stages.
"""

import argparse
import pathlib
import re
import sys

MODES = ("func", "bist", "shift", "capture")
STAGE_LINE = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"FAIL  worst paths: {message}")
    sys.exit(1)


def paths(report):
    """Each path of a report as a dict: start, end, group, slack, stages."""
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no path in {report}")
    result = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end = next((line.split("Endpoint: ")[1].strip() for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split("Path Group: ")[1].strip() for line in lines if line.startswith("Path Group: ")), None)
        check = next((line.strip() for line in lines[1:4] if line.strip().startswith("(")), "")
        slack = None
        stages = []
        borrow = {}
        in_data = False
        for line in lines:
            found = SLACK_LINE.match(line)
            if found:
                slack = float(found.group(1))
            if "data arrival time" in line:
                break
            # The data path starts at the startpoint, after its launch clock
            stage = STAGE_LINE.match(line)
            if stage and (stage.group(5) == start or stage.group(5).startswith(start + "/")):
                in_data = True
            if "input external delay" in line:
                in_data = True
            if in_data and stage:
                stages.append((float(stage.group(2)), stage.group(5), stage.group(6)))
        for line in lines:
            found = SLACK_LINE.match(line)
            if found:
                slack = float(found.group(1))
            for key in ("max time borrow", "actual time borrow"):
                if line.strip().startswith(key):
                    borrow[key] = float(line.split()[-1])
        if None in (end, group, slack):
            fail(f"unparsed path from {start} in {report}")
        result.append({"start": start, "end": end, "group": group, "slack": slack,
                       "check": check.strip("()"), "stages": stages, "borrow": borrow})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--corners", default="slow,fast", help="corner roles, comma separated")
    arguments = parser.parse_args()

    timing = arguments.run / "timing"
    if not timing.is_dir():
        fail(f"no timing folder in {arguments.run}")
    roles = arguments.corners.split(",")
    for mode in MODES:
        mode_folder = timing / mode
        if not mode_folder.is_dir():
            fail(f"no timing of mode {mode}")
        for role in roles:
            corners = sorted(folder for folder in mode_folder.iterdir() if folder.name.startswith(role))
            if len(corners) != 1:
                fail(f"mode {mode}: {len(corners)} corners named {role}*")
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = corners[0] / name
                if not report.is_file():
                    fail(f"no {report}")
                worst = min(paths(report), key=lambda path: path["slack"])
                largest = sorted(worst["stages"], key=lambda stage: -stage[0])[:3]
                stages = ", ".join(f"{cell} ({master}) {delay:.3f}" for delay, cell, master in largest)
                print(f"{mode:<8} {corners[0].name:<16} {check:<5} {worst['slack']:8.3f} ns  "
                      f"group {worst['group']}: {worst['start']} -> {worst['end']}"
                      f"{' (' + worst['check'] + ')' if worst['check'] else ''}")
                print(f"{'':<8} {'':<16} {'':<5} largest stages: {stages if stages else 'none'}")
                if len(worst["borrow"]) == 2:
                    most, actual = worst["borrow"]["max time borrow"], worst["borrow"]["actual time borrow"]
                    print(f"{'':<8} {'':<16} {'':<5} latch borrows {actual:.3f} of {most:.3f} ns, "
                          f"{most - actual:.3f} ns to spare")
    print("PASS  worst paths: every mode and corner read")


if __name__ == "__main__":
    main()
