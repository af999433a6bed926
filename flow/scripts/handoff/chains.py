#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chains.py   Scan chains, shift groups and test procedure
# ------------------------------------------------------------------------------

"""Describe the scan chains and shift groups of the final layout.

    openroad -python -exit chains.py --db 6_final.odb --chains scan_chains.txt \\
        --slow shift.slow.log --fast shift.fast.log --out DIR

The arrival logs are scripts/clock_arrivals.tcl's, in shift mode.
"""

import argparse
import collections
import csv
import pathlib
import re
import sys

import odb

CHAINS = 6
PERIOD_NS = 40.0
SCAN_EN_SETTLE_NS = 6.0
TRACED = re.compile(r"^sg13g2_(buf|dlygate)")


def fail(message):
    print(f"FAIL  scan chains: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

def read_chain_file(path):
    if not path.is_file():
        fail(f"no chain file {path}")
    groups = {}
    elements = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "group" and len(fields) == 5:
            rank, cells, flops, root = int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
            groups[rank] = {"root": root, "delay_cells": cells, "flops": flops}
        elif len(fields) == 5 and fields[2] in ("flop", "lockup", "head_lockup"):
            chain, position, kind, group, name = fields
            elements[int(chain)].append({"position": int(position), "kind": kind,
                                         "group": group, "instance": name})
        else:
            fail(f"{path} line {number} not understood: {line}")
    if sorted(elements) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(elements)}, expected 0 to {CHAINS - 1}")
    for chain, members in elements.items():
        if [element["position"] for element in members] != list(range(len(members))):
            fail(f"chain {chain} of {path} has gaps in its order")
    return groups, elements


# ------------------------------------------------------------------------------
# Chains in the database
# ------------------------------------------------------------------------------

def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def trace_back(net):
    """First driver behind buffers and delay cells: (instance, pin) or None."""
    while net is not None:
        driver = net_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return None
        inst = driver.getInst()
        if TRACED.match(inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
            continue
        return inst.getName(), driver.getMTerm().getName()
    return None


def pad_cell(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            return iterm.getInst()
    fail(f"no pad cell on {port}")


def check_chain(block, chain, members):
    """Every element's scan input leads back to the element before it."""
    scan_in = pad_cell(block, f"scan_in[{chain}]")
    previous = (scan_in.getName(), "p2c")
    for element in members:
        inst = block.findInst(element["instance"])
        if inst is None:
            fail(f"chain {chain}: {plain(element['instance'])} is not in the database")
        pin = "SCD" if element["kind"] == "flop" else "D"
        found = trace_back(inst.findITerm(pin).getNet())
        if found != previous:
            fail(f"chain {chain}: {plain(element['instance'])}/{pin} is fed by "
                 f"{plain('/'.join(found)) if found else 'nothing'}, expected {plain('/'.join(previous))}")
        previous = (inst.getName(), "Q")

    # Tail: the test_mode gate ahead of the scan_out pad
    scan_out = pad_cell(block, f"scan_out[{chain}]")
    found = trace_back(scan_out.findITerm("c2p").getNet())
    if found is None:
        fail(f"chain {chain}: the scan_out pad has no driver")
    gate = block.findInst(found[0])
    if not gate.getMaster().getName().startswith("sg13g2_and2"):
        fail(f"chain {chain}: the scan_out pad is driven by {plain(found[0])}, not the test_mode gate")
    tail = trace_back(gate.findITerm("A").getNet())
    if tail != previous:
        fail(f"chain {chain}: scan_out[{chain}] follows {plain('/'.join(tail)) if tail else 'nothing'}, "
             f"expected {plain('/'.join(previous))}")
    return plain(scan_in.getName()), plain(scan_out.getName())


# ------------------------------------------------------------------------------
# Shift edges from the arrival logs
# ------------------------------------------------------------------------------

def read_arrivals(path):
    if not path.is_file():
        fail(f"no arrival log {path}")
    registers = {}
    lines = 0
    source = None
    counted = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ARRIVAL":
            if len(fields) != 7:
                fail(f"unparsed line in {path}: {line}")
            kind, clock, group, name, time = fields[1:6]
            lines += 1
            if kind == "register":
                registers[plain(name).rsplit("/", 1)[0]] = (kind, clock, group, float(time))
        elif fields[0] == "PARASITICS":
            source = " ".join(fields[1:])
        elif fields[0] == "REGISTERS":
            counted = int(fields[1])
    if counted is None or counted != lines or not registers:
        fail(f"{path} is incomplete")
    return registers, source


def arrival_group(root):
    """Group name that clock_arrivals.tcl gives a chain file root."""
    name = plain(root)
    if name.endswith("/p2c"):
        return "port"
    return name.rsplit("/", 1)[0]


def edges(groups, registers, corner):
    by_group = collections.defaultdict(list)
    for kind, clock, group, time in registers.values():
        if kind == "register" and clock == "clk_core":
            by_group[group].append(time)
    result = {}
    for rank, group in groups.items():
        times = by_group.get(arrival_group(group["root"]))
        if not times:
            fail(f"{corner} arrivals hold no registers of group {rank}")
        if len(times) != group["flops"]:
            fail(f"{corner} arrivals give group {rank} {len(times)} registers, the chain file {group['flops']}")
        result[rank] = (sum(times) / len(times), max(times) - min(times))
    earliest = min(mean for mean, _ in result.values())
    return {rank: (mean, mean - earliest, spread) for rank, (mean, spread) in result.items()}


# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------

CLOCK_TEXT = f"{PERIOD_NS:.0f} ns period, high 0 to {PERIOD_NS / 2:.0f} ns"
PROCEDURE = f"""\
Shift and capture
-----------------
Every register runs on clk_core in test mode. The timing below is that of
the test-mode constraints (flow/sdc/test_ports.tcl, shift.sdc and
capture.sdc); the held values are those of the project's shift testbench
(scripts/scan_shift_sim.sv). Times count from a rising edge of clk_core.

  Pin                   Shift                          Capture
  clk_core              {CLOCK_TEXT:<31}one period of the same clock
  test_mode             1                              1
  scan_en               1                              0
  rst_n                 1                              1
  scan_in[5:0]          next bit, 0 to 10 ns           don't care
  scan_out[5:0]         strobed, 10 ns tester setup    don't care
  cam_*, spi_cs_n,      held (0, spi_cs_n 1)           pattern values, 0 to 10 ns
  spi_mosi
  map_*, spi_miso       masked                         strobed, 10 ns tester setup
  cam_clk, spi_sclk     unused, held at 0              unused

scan_en is launched from the falling edge of clk_core and must be settled
at the pin at least {SCAN_EN_SETTLE_NS:.0f} ns before the next rising edge, so it changes
between {PERIOD_NS / 2:.0f} and {PERIOD_NS - SCAN_EN_SETTLE_NS:.0f} ns (specification, section 5.2). While test_mode and
scan_en are both high, each shift group takes its delayed clock and the
groups shift on staggered edges inside the high phase. With scan_en low
every group takes the undelayed clock and all capture on one edge. A chain
of N flops shifts one bit a rising edge and needs N edges to load or
unload. The lockup latches add no edge.
"""


def write_description(out, groups, elements, ends, slow, fast, sources):
    out.mkdir(parents=True, exist_ok=True)

    # Ordered elements
    with open(out / "chains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "kind", "group", "instance"])
        for chain in range(CHAINS):
            for element in elements[chain]:
                writer.writerow([chain, element["position"], element["kind"], element["group"],
                                 plain(element["instance"])])

    # Groups
    with open(out / "groups.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "root", "delay_cells", "flops",
                         "slow_edge_ns", "slow_offset_ns", "slow_skew_ns",
                         "fast_edge_ns", "fast_offset_ns", "fast_skew_ns"])
        for rank in sorted(groups):
            group = groups[rank]
            writer.writerow([rank, plain(group["root"]), group["delay_cells"], group["flops"],
                             *(f"{value:.3f}" for value in slow[rank]),
                             *(f"{value:.3f}" for value in fast[rank])])

    lines = ["Anabranch-DFP scan chains and shift groups", "=" * 42, "",
             "Written by flow/scripts/handoff/chains.py from the layout database, the",
             "flow's chain file and scripts/clock_arrivals.tcl in shift mode. The order",
             "of every chain was traced in the database, from the scan_in pad through",
             "each element's scan input to the scan_out pad. chains.csv lists the",
             "elements of each chain in shift order, and groups.csv the shift groups.", "",
             f"  Database     {sources['db']}",
             f"  Chain file   {sources['chains']}", "", PROCEDURE,
             "Chains", "------",
             f"  {'Chain':<6} {'scan_in pad':<26} {'scan_out pad':<27} {'Flops':>5} {'Latches':>7}  Groups in order"]
    for chain in range(CHAINS):
        members = elements[chain]
        flops = sum(1 for element in members if element["kind"] == "flop")
        latches = len(members) - flops
        order = []
        for element in members:
            if element["kind"] == "flop" and (not order or order[-1] != element["group"]):
                order.append(element["group"])
        scan_in, scan_out = ends[chain]
        lines.append(f"  {chain:<6} {scan_in:<26} {scan_out:<27} {flops:>5} {latches:>7}  {' '.join(order)}")

    lines += ["", "Lockup latches", "--------------",
              "sg13g2_dllrq_1, transparent while GATE_N is low and reset tied inactive. A",
              "head latch is on the undelayed clock ahead of the first flop; any other",
              "is on the clock of the group that launches into it.", "",
              f"  {'Chain':<6} {'Position':>8}  {'Launching group':<16} Instance"]
    for chain in range(CHAINS):
        for element in elements[chain]:
            if element["kind"] != "flop":
                launching = "undelayed clock" if element["kind"] == "head_lockup" else element["group"]
                lines.append(f"  {chain:<6} {element['position']:>8}  {launching:<16} {plain(element['instance'])}")

    parasitics = (f"{sources['slow']} at both corners" if sources["slow"] == sources["fast"]
                  else f"{sources['slow']} (slow) and {sources['fast']} (fast)")
    lines += ["", "Shift groups", "------------",
              "Edge is the mean arrival of the group's rising clock at its flops, in ns",
              "from the clk_core port; offset is from the earliest group's edge, skew",
              "the spread within the group. One corner a session, parasitics",
              f"{parasitics}. clock_arrivals.tcl extracts with the kit's nominal rules",
              "and does not scale the capacitance to the corner as the stage reports do.", "",
              f"  {'Group':>5} {'Delay cells':>11} {'Flops':>6}  {'Slow edge':>9} {'offset':>7} {'skew':>6}"
              f"  {'Fast edge':>9} {'offset':>7} {'skew':>6}  Root"]
    for rank in sorted(groups):
        group = groups[rank]
        lines.append(f"  {rank:>5} {group['delay_cells']:>11} {group['flops']:>6}  "
                     f"{slow[rank][0]:9.3f} {slow[rank][1]:7.3f} {slow[rank][2]:6.3f}  "
                     f"{fast[rank][0]:9.3f} {fast[rank][1]:7.3f} {fast[rank][2]:6.3f}  {plain(group['root'])}")
    (out / "README.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for option in ("--db", "--chains", "--slow", "--fast", "--out"):
        parser.add_argument(option, required=True)
    arguments = parser.parse_args()

    groups, elements = read_chain_file(pathlib.Path(arguments.chains))
    if not pathlib.Path(arguments.db).is_file():
        fail(f"no database {arguments.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    ends = {chain: check_chain(block, chain, elements[chain]) for chain in range(CHAINS)}

    slow_registers, slow_source = read_arrivals(pathlib.Path(arguments.slow))
    fast_registers, fast_source = read_arrivals(pathlib.Path(arguments.fast))

    # Each flop's group in the file against its clock root in the arrivals
    roots = {str(rank): arrival_group(group["root"]) for rank, group in groups.items()}
    for chain in range(CHAINS):
        for element in elements[chain]:
            if element["kind"] != "flop":
                continue
            name = plain(element["instance"])
            if name not in slow_registers:
                fail(f"{name} has no clock arrival")
            if slow_registers[name][2] != roots[element["group"]]:
                fail(f"{name} is in group {element['group']} of the chain file, "
                     f"but clocked from {slow_registers[name][2]}")

    slow = edges(groups, slow_registers, "slow")
    fast = edges(groups, fast_registers, "fast")
    write_description(pathlib.Path(arguments.out), groups, elements, ends, slow, fast,
                      {"slow": slow_source, "fast": fast_source, "db": arguments.db,
                       "chains": arguments.chains})
    flops = sum(1 for members in elements.values() for element in members if element["kind"] == "flop")
    latches = sum(len(members) for members in elements.values()) - flops
    print(f"CHAINS  {CHAINS} chains traced, {flops} flops, {latches} lockup latches, {len(groups)} groups, "
          f"latest edge {max(offset for _, offset, _ in slow.values()):.3f} ns (slow) after the earliest")


if __name__ == "__main__":
    main()
