# ------------------------------------------------------------------------------
# pad_input_antenna.py   Antenna ratios of the pad cells' core-side inputs
# ------------------------------------------------------------------------------

"""Metal and via antenna ratios of every net on a pad cell's input pin.

    openroad -python -exit -threads 1 scripts/pad_input_antenna.py DESIGN.odb
"""

import pathlib
import sys

import odb

# ------------------------------------------------------------------------------
# Pad input pins
# ------------------------------------------------------------------------------

# The kit's LEF gives c2p no gate area, so the sign-off antenna check skips
# these nets. Gate is from the kit's pad netlist (two sg13g2_LevelUpInv, 1.95
# um2 thin and 1.71 um2 thick oxide). The pad's own c2p metal (Metal1 5.17,
# Metal2 53.79, Metal3 1.08 um2) and cuts (Via1 1.66, Via2 0.33 um2) are
# traced in the kit's pad layout.
PAD_INPUTS = {
    # (master, pin):                   gate um2, metal um2, via um2
    ("sg13g2_IOPadOut16mA", "c2p"):   (3.66,     60.04,     1.99),
}

# Ant.b and Ant.d of the kit's antenna rules, the limits without a diode.
# The kit's deck counts the 4.5 um2 of diffusion on c2p as a diode and would
# apply Ant.e; the stricter no-diode limits are used here instead. A ratio
# equal to the limit fails, as in the kit's deck.
METAL_LIMIT = 200.0
VIA_LIMIT   = 20.0

# Raw wire opcodes: a patch rectangle is RECT and three operands
OPCODE_MASK    = 0x1F
OPCODE_OPERAND = 0x0B
OPCODE_RECT    = 0x0E


def fail(message):
    print(f"FAIL  pad input antenna: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def union_area(rects):
    """Area covered by a list of (x1, y1, x2, y2) rectangles."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def add_via(via, x, y, metal, cuts):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        if layer.getType() == "CUT":
            cuts.setdefault(layer.getName(), []).append(rect)
        elif layer.getType() == "ROUTING":
            metal.setdefault(layer.getName(), []).append(rect)
        else:
            fail(f"via {via.getName()} has a box on {layer.getName()}, a {layer.getType()} layer")


def wire_shapes(wire, metal, cuts):
    """Add the segments, vias and patches of a routed wire to metal and cuts."""
    # Segments and vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                add_via(via, piece.point.getX(), piece.point.getY(), metal, cuts)
            else:
                metal.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # The path iterator skips patch rectangles. The decoder gives each one's
    # layer and reference point, the raw opcodes its offsets.
    anchors = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None:
                fail(f"patch ahead of any point on {wire.getNet().getName()}")
            anchors.append((decoder.getLayer(), point))

    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK != OPCODE_RECT:
            continue
        if index + 3 >= wire.length() or any(
                wire.getOpcode(index + step) & OPCODE_MASK != OPCODE_OPERAND for step in (1, 2, 3)):
            fail(f"{wire.getNet().getName()}: patch at wire element {index} without three operands")
        offsets.append([wire.getData(index + step) for step in range(4)])
    if len(offsets) != len(anchors):
        fail(f"{wire.getNet().getName()}: {len(anchors)} patches decoded, {len(offsets)} in the raw wire")

    for (layer, (x, y)), (x1, y1, x2, y2) in zip(anchors, offsets):
        metal.setdefault(layer.getName(), []).append(
            (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))


def pin_shapes(iterm, metal):
    """Add the pin shapes of a core cell's terminal to metal."""
    for layer, rect in iterm.getGeometries():
        if layer is not None and layer.getType() == "ROUTING":
            metal.setdefault(layer.getName(), []).append(
                (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main(argv):
    if len(argv) != 2:
        fail("usage: openroad -python -exit pad_input_antenna.py DESIGN.odb")
    db_file = pathlib.Path(argv[1])
    if not db_file.is_file():
        fail(f"no database {db_file}")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(db_file))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{db_file} holds no design")
    block = chip.getBlock()
    um2 = 1.0 / block.getDbUnitsPerMicron() ** 2

    # Pad input pins by net
    pads = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad():
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT" or iterm.getNet() is None:
                continue
            key = (master.getName(), iterm.getMTerm().getName())
            if key not in PAD_INPUTS:
                fail(f"no gate area known for {key[0]} pin {key[1]} ({inst.getName()})")
            pads.setdefault(iterm.getNet().getName(), []).append((inst.getName(), key))
    if not pads:
        fail(f"no pad input pin with a net in {db_file}")

    # Areas and ratios
    rows = []
    unrouted = []
    for name, pins in sorted(pads.items()):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            unrouted.append(name)
            continue
        metal = {}
        cuts = {}
        wire_shapes(wire, metal, cuts)
        for iterm in net.getITerms():
            if not iterm.getInst().getMaster().isPad():
                pin_shapes(iterm, metal)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    fail(f"{name} has special wiring with vias")
                layer = box.getTechLayer()
                metal.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # Two pad inputs on one net would double the gate; one pad's gate
        # is taken all the same and every pad's own metal is added
        metal_area = sum(union_area(rects) for rects in metal.values()) * um2
        via_area = sum(union_area(rects) for rects in cuts.values()) * um2
        gate = min(PAD_INPUTS[key][0] for _, key in pins)
        pad_metal = sum(PAD_INPUTS[key][1] for _, key in pins)
        pad_via = sum(PAD_INPUTS[key][2] for _, key in pins)
        metal_ratio = (metal_area + pad_metal) / gate
        via_ratio = (via_area + pad_via) / gate
        miss = metal_ratio >= METAL_LIMIT or via_ratio >= VIA_LIMIT
        layers = " ".join(f"{layer}:{union_area(rects) * um2:.1f}" for layer, rects in sorted(metal.items()))
        rows.append((metal_ratio, via_ratio, name, ",".join(pad for pad, _ in pins), metal_area, via_area, miss, layers))

    # Table, worst first
    print(f"Pad input nets of {db_file}: net metal and cuts (merged, whole net), "
          f"the pad's own c2p metal and cuts added in the ratios")
    print(f"{'':6s}{'net':40s} {'pad':26s} {'metal um2':>10s} {'via um2':>8s} "
          f"{'metal ratio':>11s} {'via ratio':>9s}  metal by layer (um2)")
    rows.sort(reverse=True)
    for metal_ratio, via_ratio, name, pad, metal_area, via_area, miss, layers in rows:
        print(f"{'MISS' if miss else 'ok':6s}{name:40s} {pad:26s} {metal_area:10.1f} {via_area:8.2f} "
              f"{metal_ratio:11.1f} {via_ratio:9.2f}  {layers}")
    for name in unrouted:
        print(f"{'MISS':6s}{name:40s} no wire")

    # Verdict
    misses = sum(1 for row in rows if row[6]) + len(unrouted)
    limits = f"limits metal {METAL_LIMIT:.0f}, via {VIA_LIMIT:.0f}"
    if not rows:
        fail(f"{len(unrouted)} nets, none routed ({limits})")
    worst = max(rows, key=lambda row: row[0] / METAL_LIMIT)
    worst_via = max(rows, key=lambda row: row[1] / VIA_LIMIT)
    summary = (f"{len(pads)} nets, worst ratio {worst[0]:.1f} ({worst[2]}), "
               f"worst via ratio {worst_via[1]:.2f} ({worst_via[2]}), {limits}")
    if misses:
        fail(f"{misses} of {summary}" + (f", {len(unrouted)} unrouted" if unrouted else ""))
    print(f"PASS  pad input antenna: {summary}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
