#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# clock_tree_check.sh   Insertion, skew, shift edges, listed port registers
# ------------------------------------------------------------------------------

# scripts/clock_tree_check.sh [DESIGN.odb]

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=${1:-$root/build/flow/results/6_final.odb}
config=${CLOCK_CONFIG:-$root/signoff/dfp.toml}
flow_out=${FLOW_OUT:-$root/build/flow}
out=${CLOCK_CHECK_OUT:-${OWN_CHECKS_OUT:-$root/build/own_checks}/clock_tree_check}
jobs=${CLOCK_JOBS:-2}

fail() {
    echo "FAIL  clock tree check: $*"
    exit 1
}
trap 'fail "stopped at line $LINENO of clock_tree_check.sh"' ERR

[[ -f $design ]] || fail "no design $design"
[[ -f $flow_out/orfs_files.tcl ]] || fail "no $flow_out/orfs_files.tcl"
[[ -f $config ]] || fail "no sign-off configuration $config"

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Arrivals, one session a corner and mode
# ------------------------------------------------------------------------------

for mode in func shift; do
    for corner in slow fast; do
        CLOCK_DB=$design CLOCK_CORNER=$corner CLOCK_MODE=$mode FLOW_OUT=$flow_out \
            openroad -exit -no_init -threads "$jobs" "$root/scripts/clock_arrivals.tcl" \
            > "$out/$mode.$corner.log" 2>&1 &
    done
done
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
[[ $status -eq 0 ]] || fail "an openroad session failed, see $out"

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

python3 - "$out" "$root" "$config" <<'EOF' || exit 1
import collections
import pathlib
import re
import sys
import tomllib

INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.6
EDGE_SHARE_LIMIT = 30.0

out = pathlib.Path(sys.argv[1])
root = pathlib.Path(sys.argv[2])
misses = []


# Registers clocked apart, from the configuration and its includes
def offset_names(path, seen):
    if path in seen:
        return []
    seen.add(path)
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"FAIL  clock tree check: cannot read {path}: {error}")
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    names = []
    for include in includes:
        names += offset_names(root / include, seen)
    for entry in data.get("timing", {}).get("offset", []):
        names += entry["name"]
    return names


patterns = offset_names(pathlib.Path(sys.argv[3]), set())
if not patterns:
    raise SystemExit(f"FAIL  clock tree check: no [[timing.offset]] names in {sys.argv[3]} or its includes")
listed_name = re.compile("|".join(".*".join(map(re.escape, pattern.split("*"))) for pattern in patterns))


PERIODS = {"clk_core": 8.695, "cam_clk": 10.0, "map_clk": 10.0, "spi_sclk": 40.0}
port_registers = {}


def read(mode, corner):
    path = out / f"{mode}.{corner}.log"
    registers = []
    pads = {}
    counted = None
    source = None
    port_registers[(mode, corner)] = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PORT_REGISTER":
            port_registers[(mode, corner)].add(fields[1])
        elif fields[0] == "ARRIVAL":
            if len(fields) != 7:
                raise SystemExit(f"FAIL  clock tree check: unparsed line in {path}: {line}")
            kind, clock, group, name, time, master = fields[1:]
            registers.append((kind, clock, group, name, float(time)))
        elif fields[0] == "PAD":
            pads[fields[1]] = float(fields[3])
        elif fields[0] == "REGISTERS":
            counted = int(fields[1])
        elif fields[0] == "PARASITICS":
            source = " ".join(fields[1:])
    if counted is None or counted != len(registers) or not registers:
        raise SystemExit(f"FAIL  clock tree check: {path} is incomplete")
    if "clk_core" not in pads:
        raise SystemExit(f"FAIL  clock tree check: {path} gives no clk_core pad arrival")
    return registers, source, pads


def spread(values):
    return max(values) - min(values)


def skew_rows(corner, registers, kinds, title):
    print(f"  {title}")
    print(f"  {'clock':<10} {'group':<48} {'sinks':>6} {'first':>7} {'last':>7} {'skew':>6}")
    domains = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for kind, clock, group, name, time in registers:
        if kinds and kind not in kinds:
            continue
        domains[clock].append(time)
        groups[(clock, group)].append(time)
    scope = "registers" if kinds else "all sinks"
    for (clock, group), times in sorted(groups.items()):
        print(f"  {clock:<10} {group:<48} {len(times):>6} {min(times):7.3f} {max(times):7.3f} {spread(times):6.3f}")
        if spread(times) > SKEW_LIMIT:
            misses.append(f"{corner}: skew {spread(times):.3f} ns over {scope} in {clock} group {group}")
    for clock, times in sorted(domains.items()):
        print(f"  {clock:<10} {'(domain)':<48} {len(times):>6} {min(times):7.3f} {max(times):7.3f} {spread(times):6.3f}")
        if spread(times) > SKEW_LIMIT:
            misses.append(f"{corner}: skew {spread(times):.3f} ns over {scope} in domain {clock}")
    return domains


# Skew over registers, and over every clock pin that the timer lists: the
# SRAM clock pins, which the tree taps ahead of the registers, the lockup
# latches and the latches of the clock paths as well
for corner in ("slow", "fast"):
    registers, source, pads = read("func", corner)
    print(f"Function mode, {corner} corner, {source} parasitics")
    domains = skew_rows(corner, registers, ("register",), "registers")
    skew_rows(corner, registers, (), "all sinks")
    kinds = collections.defaultdict(list)
    for kind, clock, group, name, time in registers:
        kinds[(clock, kind)].append(time)
    for (clock, kind), times in sorted(kinds.items()):
        print(f"  {clock:<10} {'(' + kind + ')':<48} {len(times):>6} {min(times):7.3f} {max(times):7.3f} {spread(times):6.3f}")
    # Arrivals count from the chip's port, so the input pad cell is inside
    # the insertion that the limit holds
    insertion = max(domains["clk_core"])
    print(f"  clk_core insertion from the port {insertion:.3f} ns "
          f"(input pad cell {pads['clk_core']:.3f} ns, tree {insertion - pads['clk_core']:.3f} ns)")
    if insertion > INSERTION_LIMIT:
        misses.append(f"{corner}: clk_core insertion {insertion:.3f} ns from the port")

    # Listed port registers, within 2% of the period or 300 ps of their
    # clock's mean arrival (3% or 500 ps at a macro). The [[timing.offset]]
    # names take no mode, so sign-off's port skew item passes over these in
    # function mode too. The mean counts every port register on the clock.
    names = port_registers[("func", corner)]
    if not names:
        raise SystemExit(f"FAIL  clock tree check: no function-mode port register at the {corner} corner")
    listed = {name for name in names if listed_name.fullmatch(name)}
    if not listed:
        raise SystemExit(f"FAIL  clock tree check: none of the {len(names)} function-mode port registers "
                         f"is listed, so this item holds nothing")
    by_clock = collections.defaultdict(list)
    for kind, clock, group, name, time in registers:
        if name.rsplit("/", 1)[0] in names:
            by_clock[clock].append((kind, name, time))
    if sum(len(found) for found in by_clock.values()) < len(names):
        raise SystemExit(f"FAIL  clock tree check: {len(names)} port registers named, "
                         f"{sum(len(found) for found in by_clock.values())} with an arrival")
    for clock, found in sorted(by_clock.items()):
        mean = sum(time for _, _, time in found) / len(found)
        held = [entry for entry in found if entry[1].rsplit("/", 1)[0] in listed]
        if not held:
            print(f"  {clock:<10} port registers {len(found):>4}, none listed")
            continue
        worst = max(held, key=lambda entry: abs(entry[2] - mean))
        limit = max(0.02 * PERIODS[clock], 0.3)
        macro_limit = max(0.03 * PERIODS[clock], 0.5)
        over = [name for kind, name, time in held
                if abs(time - mean) > (macro_limit if kind == "macro" else limit)]
        print(f"  {clock:<10} port registers {len(found):>4}, {len(held)} listed, mean {mean:.3f} ns, "
              f"farthest listed {worst[1]} at {worst[2]:.3f} ns (limit {limit:.3f} ns)")
        if over:
            misses.append(f"{corner}: {len(over)} listed {clock} port registers beyond {limit:.3f} ns of the mean, "
                          f"{worst[1]} at {worst[2] - mean:+.3f} ns")

for corner in ("slow", "fast"):
    registers, source, pads = read("shift", corner)
    groups = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for kind, clock, group, name, time in registers:
        if group == "port":
            continue
        sinks[group].append(time)
        if kind == "register":
            groups[group].append(time)
    total = sum(len(times) for times in groups.values())
    print(f"Shift mode, {corner} corner, {source} parasitics: shift edges")
    print(f"  {'group':<48} {'flops':>6} {'mean':>7} {'skew':>6} {'sinks':>6} {'all':>6}")
    ordered = sorted(groups.items(), key=lambda item: sum(item[1]) / len(item[1]))
    for group, times in ordered:
        mean = sum(times) / len(times)
        print(f"  {group:<48} {len(times):>6} {mean:7.3f} {spread(times):6.3f} "
              f"{len(sinks[group]):>6} {spread(sinks[group]):6.3f}")
        if spread(times) > SKEW_LIMIT:
            misses.append(f"{corner}: shift skew {spread(times):.3f} ns over registers in group {group}")
        if len(sinks[group]) > len(times) and spread(sinks[group]) > SKEW_LIMIT:
            misses.append(f"{corner}: shift skew {spread(sinks[group]):.3f} ns over all sinks in group {group}")
    for group in sorted(set(sinks) - set(groups)):
        print(f"  {group:<48} {0:>6} {'':>7} {'':>6} {len(sinks[group]):>6} {spread(sinks[group]):6.3f}")
        if spread(sinks[group]) > SKEW_LIMIT:
            misses.append(f"{corner}: shift skew {spread(sinks[group]):.3f} ns over all sinks in group {group}")
    # Groups whose mean edges lie within the skew limit of each other
    # shift on one edge
    edges = []
    for group, times in ordered:
        mean = sum(times) / len(times)
        if edges and mean - edges[-1][0] <= SKEW_LIMIT:
            edges[-1][1] += len(times)
        else:
            edges.append([mean, len(times)])
    for mean, flops in edges:
        share = 100.0 * flops / total
        print(f"  edge at {mean:7.3f} ns: {flops} of {total} flops, {share:.1f}%")
        if share > EDGE_SHARE_LIMIT:
            misses.append(f"{corner}: {share:.1f}% of the scan flops on the edge at {mean:.3f} ns")

for miss in misses:
    print(f"MISS  {miss}")
if misses:
    print(f"FAIL  clock tree check: {len(misses)} misses")
    sys.exit(1)
print("PASS  clock tree check: insertion, skew over registers and over all sinks per group and domain, shift edges and listed port registers at both corners")
EOF
