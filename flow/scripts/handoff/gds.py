#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py   Final stream checked for seal ring and fill
# ------------------------------------------------------------------------------

"""Check that a GDS holds the seal ring and density fill, then copy it.

    gds.py 6_final.gds OUT.gds
"""

import pathlib
import shutil
import sys

import klayout.db as db

TOP = "dfp_chip"
EDGESEAL = 39
DRAWING = 0
FILLER = 22
FILLED = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# The seal ring's outer edge lies on the die's edge
SEAL_MARGIN_UM = 1.0


def fail(message):
    print(f"FAIL  gds: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds.py IN.gds OUT.gds")
    source, target = map(pathlib.Path, sys.argv[1:])
    if not source.is_file():
        fail(f"no GDS {source}")

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{source} has top cells {tops}, expected only {TOP}")
    top = layout.cell(TOP)
    dbu = layout.dbu
    misses = []

    # Seal ring
    die = top.dbbox()
    seal = db.DBox()
    drawn = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == EDGESEAL:
            seal += top.dbbox_per_layer(index)
            drawn = drawn or (info.datatype == DRAWING and not top.bbox_per_layer(index).empty())
    if not drawn:
        misses.append(f"no EdgeSeal ({EDGESEAL}/{DRAWING}) shapes, so no seal ring")
    else:
        offsets = [seal.left - die.left, seal.bottom - die.bottom, die.right - seal.right, die.top - seal.top]
        if max(abs(offset) for offset in offsets) > SEAL_MARGIN_UM:
            misses.append(f"the seal ring {seal} does not span the die {die}")

    # Fill
    # The fill script fills only the layers below their density minimum, so
    # a layer without fill is listed and not failed.
    fill_cells = [cell.name for cell in layout.each_cell() if cell.name.startswith("dfp_fill_")]
    if not fill_cells:
        misses.append("no dfp_fill_* cells")
    filled = []
    for name, number in FILLED.items():
        index = layout.find_layer(number, FILLER)
        if index is not None and not top.bbox_per_layer(index).empty():
            filled.append(name)
    if not filled:
        misses.append(f"no fill shapes (datatype {FILLER}) on any layer")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        fail(f"{source} lacks seal ring or fill ({len(misses)} items)")

    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    unfilled = [name for name in FILLED if name not in filled]
    print(f"GDS  {TOP}, {die.width():.1f} x {die.height():.1f} um, seal ring {seal.width():.1f} x "
          f"{seal.height():.1f} um, fill cells of {len(fill_cells)} kinds, fill on {', '.join(filled)}"
          f"{'; none on ' + ', '.join(unfilled) if unfilled else ''}; copied to {target}")


if __name__ == "__main__":
    main()
