# ------------------------------------------------------------------------------
# check_trunk_wires.py   Clock trunk wires unchanged across a stage
# ------------------------------------------------------------------------------

"""Every clock trunk net (non-default rule clock_trunk) whose pins kept their
cells, masters and places must cover the same metal and cuts after a stage.

    openroad -python -exit -threads 1 scripts/check_trunk_wires.py BEFORE.odb AFTER.odb
"""

import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pad_input_antenna as geometry  # noqa: E402


def fail(message):
    print(f"FAIL  trunk wires: {message}")
    sys.exit(1)


# The shared wire decoding reports its own faults through this check
geometry.fail = fail


def load_block(path):
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def pin_cells(net):
    return sorted((iterm.getInst().getName(), iterm.getInst().getMaster().getName(),
                   tuple(iterm.getInst().getLocation()), iterm.getMTerm().getName())
                  for iterm in net.getITerms())


def covered(net):
    """Metal and cut rectangles of a net's wire, by layer."""
    shapes = {}
    if net.getWire() is not None:
        cuts = {}
        geometry.wire_shapes(net.getWire(), shapes, cuts)
        for layer, rects in cuts.items():
            shapes.setdefault(layer, []).extend(rects)
    return shapes


def same_region(first, second):
    """Equal when each layer's union equals the union of both."""
    for layer in set(first) | set(second):
        one = first.get(layer, [])
        other = second.get(layer, [])
        both = geometry.union_area(one + other)
        if geometry.union_area(one) != both or geometry.union_area(other) != both:
            return layer
    return None


def main(argv):
    if len(argv) != 3:
        fail("usage: openroad -python -exit check_trunk_wires.py BEFORE.odb AFTER.odb")
    before = load_block(argv[1])
    after = load_block(argv[2])

    trunks = 0
    touched = 0
    changed = []
    for net in before.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != "clock_trunk":
            continue
        trunks += 1
        other = after.findNet(net.getName())
        if other is None:
            changed.append(f"{net.getName()}: missing after the stage")
            continue
        if pin_cells(net) != pin_cells(other):
            touched += 1
            continue
        old = covered(net)
        if not old:
            fail(f"{net.getName()} has no wire in {argv[1]}")
        layer = same_region(old, covered(other))
        if layer:
            changed.append(f"{net.getName()}: {layer} differs")

    if not trunks:
        fail(f"no net with the clock_trunk rule in {argv[1]}")
    for line in changed:
        print(f"  changed {line}")
    if changed:
        fail(f"{len(changed)} of {trunks} trunk nets changed with no cell change on them")
    print(f"PASS  trunk wires: {trunks - touched} of {trunks} trunk nets cover the same metal and cuts, "
          f"{touched} with changed cells not compared")


if __name__ == "__main__":
    main(sys.argv)
