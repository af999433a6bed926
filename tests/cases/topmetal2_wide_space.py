#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# topmetal2_wide_space.py   Bad input for the own DRC deck of rule TM2.bR
# ------------------------------------------------------------------------------
#
# Writes a small layout of TopMetal2 line pairs on both sides of each limit of
# the kit's recommended rule TM2.bR (SG13G2 layout rules, section 5.25): space
# 5.0 um beside a line wider than 5.0 um over a parallel run of more than
# 50.0 um, inductor regions exempt. With --check it reads the deck's report on
# that layout and passes only if the markers are exactly the gaps of the pairs
# marked bad below, each once.
#
#   topmetal2_wide_space.py --gds OUT.gds
#   topmetal2_wide_space.py --check REPORT.lyrdb
#
# Needs the klayout Python module ($PYTHON_EXE) for --gds; --check reads XML.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

TOP_CELL = "tm2_cases"
TOPMETAL2 = (134, 0)
IND = (27, 0)

# Each pair: two horizontal lines, the lower one's width, the upper one's
# width, the gap between them and the length of both (um), and whether the
# deck must mark the gap. Pairs stand 100 um apart in y.
PAIRS = [
    # name                  lower  upper  gap   run    bad   inductor
    ("both_wide_close",     10.0,  10.0,  3.0,  100.0, True,  False),
    ("one_wide_close",      10.0,   2.5,  3.0,  100.0, True,  False),
    ("gap_just_under",      10.0,  10.0,  4.9,  100.0, True,  False),
    ("gap_at_limit",        10.0,  10.0,  5.0,  100.0, False, False),
    ("run_at_limit",        10.0,  10.0,  3.0,   50.0, False, False),
    ("run_over_limit",      10.0,  10.0,  3.0,   60.0, True,  False),
    ("width_at_limit",       5.0,   5.0,  3.0,  100.0, False, False),
    ("width_over_limit",     5.2,   5.2,  3.0,  100.0, True,  False),
    ("inside_inductor",     10.0,  10.0,  3.0,  100.0, False, True),
]

X0 = 20.0
PITCH = 100.0


def pair_shapes():
    """Yield (layer, x0, y0, x1, y1) in um, and the expected marker boxes."""
    shapes = []
    markers = []
    for index, (_, lower, upper, gap, run, bad, inductor) in enumerate(PAIRS):
        y = 20.0 + index * PITCH
        shapes.append((TOPMETAL2, X0, y, X0 + run, y + lower))
        shapes.append((TOPMETAL2, X0, y + lower + gap, X0 + run, y + lower + gap + upper))
        if inductor:
            shapes.append((IND, X0 - 10.0, y - 10.0, X0 + run + 10.0, y + lower + gap + upper + 10.0))
        if bad:
            markers.append((X0, y + lower, X0 + run, y + lower + gap))
    return shapes, markers


def write_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP_CELL)
    shapes, _ = pair_shapes()
    for (layer, datatype), x0, y0, x1, y1 in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(path)


def report_boxes(path):
    """Bounding boxes (um, rounded to 1 nm) of the TM2.bR markers in a report."""
    tree = ElementTree.parse(path)
    boxes = []
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category != "TM2.bR":
            raise ValueError(f"marker of category {category!r}")
        values = [value.text or "" for value in item.iter("value")]
        if len(values) != 1:
            raise ValueError(f"marker with {len(values)} values")
        match = re.fullmatch(r"\s*polygon:\s*\((.*)\)\s*", values[0])
        if not match:
            raise ValueError(f"marker value not a polygon: {values[0]!r}")
        points = [tuple(float(c) for c in point.split(",")) for point in match.group(1).split(";")]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        boxes.append(tuple(round(v, 3) for v in (min(xs), min(ys), max(xs), max(ys))))
    return boxes


def check(path):
    _, expected = pair_shapes()
    expected = sorted(tuple(round(v, 3) for v in box) for box in expected)
    try:
        found = sorted(report_boxes(path))
    except (OSError, ElementTree.ParseError, ValueError) as problem:
        print(f"FAIL  TM2.bR deck report {path} unreadable: {problem}")
        return 1
    status = 0
    for box in expected:
        if box not in found:
            print(f"FAIL  TM2.bR gap {box} not marked")
            status = 1
    for box in found:
        if box not in expected:
            print(f"FAIL  TM2.bR marker {box} where no gap breaks the rule")
            status = 1
    if len(found) != len(set(found)):
        print("FAIL  TM2.bR a gap is marked more than once")
        status = 1
    if status == 0:
        print(f"PASS  TM2.bR deck marks the {len(expected)} bad gaps once each and none of the "
              f"{len(PAIRS) - len(expected)} good ones")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--gds", help="write the layout here")
    group.add_argument("--check", help="judge the deck's report on that layout")
    arguments = parser.parse_args()
    if arguments.gds:
        write_gds(arguments.gds)
        return 0
    return check(arguments.check)


if __name__ == "__main__":
    sys.exit(main())
