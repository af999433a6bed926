#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# manifest.py   List of the hand-off views and their sources
# ------------------------------------------------------------------------------

"""Write MANIFEST.csv for a hand-off folder, failing on any missing view.

    manifest.py --handoff build/handoff --db 6_final.odb --gds 6_final.gds \
        --ir-function build/signoff/dfp --ir-shift build/signoff/dfp_shift
"""

import argparse
import csv
import os
import pathlib
import re
import sys

SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CORNERS = [("slow_1p08V_125C", "max"), ("typ_1p20V_25C", "nom"), ("fast_1p32V_m40C", "min")]
MODES = ["func", "bist", "shift", "capture"]

SRAM_ABSTRACT = "SRAMs as their LEF abstract (pins and obstructions); estimate over the macros"
SRAM_FAST = ("SRAM arcs from the kit's fast Liberty at {corner}, the only fast SRAM view; "
             "estimate for the SRAM paths")
SRAM_POWER = ("SRAM power from the kit's typical Liberty, which has internal power and no leakage, "
              "and no grid inside the macros; figures are estimates")


def fail(message):
    print(f"FAIL  manifest: {message}")
    sys.exit(1)


def sram_corners():
    """Liberty corners of each SRAM in the kit, which must hold slow, typ and fast."""
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    folder = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    corners = {}
    for macro in SRAMS:
        found = sorted(re.sub(rf"^{macro}_|\.lib$", "", path.name) for path in folder.glob(f"{macro}_*.lib"))
        for kind in ("slow", "typ", "fast"):
            if not any(corner.startswith(kind) for corner in found):
                fail(f"{macro} has no {kind} Liberty in {folder}")
        corners[macro] = found
    fast = {corner for found in corners.values() for corner in found if corner.startswith("fast")}
    return corners, ", ".join(sorted(fast))


def relative(path):
    """A path under the working folder as relative to it, so that the manifest names no checkout."""
    resolved = pathlib.Path(os.path.abspath(path))
    try:
        return str(resolved.relative_to(pathlib.Path.cwd()))
    except ValueError:
        return str(resolved)


def views(stage, gds, sram_fast, ir_function, ir_shift):
    rows = [
        ("GDS", "dfp_chip.gds", f"{gds} (stream_gds.sh)", "-", "-", "-",
         "seal ring and density fill checked by layer; SRAMs and pads as the kit's GDS"),
        ("LEF", "lef/dfp_chip.lef", stage, "-", "-", "-",
         "write_abstract_lef, pin openings cut from the obstructions; " + SRAM_ABSTRACT),
        ("Netlist", "netlist/dfp_chip.v", stage, "-", "-", "-", "scan-inserted, no supply pins"),
        ("Netlist", "netlist/dfp_chip.pg.v", stage, "-", "-", "-", "scan-inserted, with supply pins"),
    ]
    for corner, rc in CORNERS:
        scale = {"max": "1.12", "nom": "1.0", "min": "0.88"}[rc]
        rows.append(("SPEF", f"spef/dfp_chip.{rc}.spef", stage, f"RC {rc}", "-", "-",
                     f"kit's nominal rules, capacitance x{scale}; " + SRAM_ABSTRACT))
    for corner, rc in CORNERS:
        note = ("write_timing_model, one corner a session, SDC without set_driving_cell; nominal delays: "
                "the mode's 5% derate is not in the model (write_timing_model carries none), "
                f"lib/model_check_{corner}.txt gives what it takes at each port; "
                "map_clk's edge arcs to itself rewritten by liberty_fix.py as one combinational arc from cam_clk; "
                "area is the die's; rst_n's bound is read from flat timing, not from the model")
        if corner.startswith("fast") and corner not in sram_fast:
            note += "; " + SRAM_FAST.format(corner=sram_fast)
        rows.append(("Liberty", f"lib/dfp_chip_{corner}.lib", stage, corner, "func",
                     f"spef/dfp_chip.{rc}.spef", note))
        rows.append(("Liberty check", f"lib/model_check_{corner}.txt", stage, corner, "func",
                     f"spef/dfp_chip.{rc}.spef",
                     "worst setup and hold slack at each port: the model alone against flat timing, "
                     "nominal and derated; tolerance 0.05 ns"))
    for mode in MODES:
        rows.append(("SDC", f"sdc/dfp_chip.{mode}.sdc", stage, "-", mode, "-",
                     f"flow/sdc/{mode}.sdc as read on the database, clocks propagated"))
    rows += [
        ("Scan", "scan/README.txt", stage, "slow, fast", "shift", "extracted, nominal",
         "chains traced in the database; edges from scripts/clock_arrivals.tcl"),
        ("Scan", "scan/chains.csv", stage, "-", "-", "-", "elements of each chain in shift order"),
        ("Scan", "scan/groups.csv", stage, "slow, fast", "shift", "extracted, nominal",
         "shift groups with measured edges"),
        ("Pinout", "pinout.csv", stage, "-", "-", "-", "72 pads, checked against doc/interface.rst"),
        ("IR", "ir/function.txt", f"sign-off run {ir_function}", "typical", "func", "extracted", SRAM_POWER),
        ("IR", "ir/function.png", f"sign-off run {ir_function}", "typical", "func", "extracted", SRAM_POWER),
        ("IR", "ir/shift.txt", f"sign-off run {ir_shift}", "typical", "shift", "extracted", SRAM_POWER),
        ("IR", "ir/shift.png", f"sign-off run {ir_shift}", "typical", "shift", "extracted", SRAM_POWER),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--ir-function", required=True)
    parser.add_argument("--ir-shift", required=True)
    arguments = parser.parse_args()
    handoff = pathlib.Path(arguments.handoff)
    stage = f"{pathlib.Path(arguments.db).stem} ({relative(arguments.db)})"

    corners, sram_fast = sram_corners()
    rows = views(stage, relative(arguments.gds), sram_fast, relative(arguments.ir_function),
                 relative(arguments.ir_shift))
    missing = [row[1] for row in rows if not (handoff / row[1]).is_file() or (handoff / row[1]).stat().st_size == 0]
    for name in missing:
        print(f"MISS  {handoff / name}")
    if missing:
        fail(f"{len(missing)} of {len(rows)} views missing in {handoff}")

    with open(handoff / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["view", "file", "stage", "corner", "mode", "parasitics", "notes"])
        writer.writerows(rows)
    print(f"MANIFEST  {len(rows)} views in {handoff / 'MANIFEST.csv'}; SRAM Liberty corners: "
          + "; ".join(f"{macro} {' '.join(found)}" for macro, found in corners.items()))


if __name__ == "__main__":
    main()
