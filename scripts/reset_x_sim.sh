#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_x_sim.sh   Unknown outputs after reset, netlist in Icarus
# ------------------------------------------------------------------------------

# scripts/reset_x_sim.sh [DESIGN.odb | NETLIST.v]

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=${1:-$root/build/flow/3_4_place.odb}
out=${OWN_CHECKS_OUT:-$root/build/own_checks}/reset_x_sim

fail() {
    echo "FAIL  reset X simulation: $*"
    exit 1
}
trap 'fail "stopped at line $LINENO of reset_x_sim.sh"' ERR

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -f $design ]] || fail "no design $design"
command -v iverilog > /dev/null || fail "iverilog not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

"$root/scripts/write_netlist.sh" "$design" "$out" > /dev/null || fail "could not write the netlist from $design"
netlist=$out/netlist_sim.v

cell_count=$(grep -cE '^\s*(sg13g2|RM_IHPSG13)_\S+\s' "$netlist" || true)
echo "Design       $design"
echo "Netlist      $cell_count cells"
[[ $cell_count -gt 0 ]] || fail "no cells in $netlist"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# Kit models throughout, so flops and latches start unknown. Icarus cannot
# use the kit's conditional edge paths and says so once for each, which is
# harmless at zero delay, so those lines are dropped from the log. Behind
# a clock tree a zero-delay flop can take its neighbour's new value. That
# shifts values by a cycle but makes nothing unknown.
iverilog -g2012 -o "$out/reset_x_sim.vvp" -s reset_x_sim_tb \
    "$root/scripts/reset_x_sim.sv" "$netlist" \
    -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" -l "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    -l "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -l "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -l "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" -l "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -l "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/build.log" 2>&1 || fail "Icarus build failed, see $out/build.log"
if grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | grep -qiE 'error|warning'; then
    fail "Icarus build reported problems, see $out/build.log"
fi

status=0
vvp -n "$out/reset_x_sim.vvp" > "$out/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)  ' "$out/run.log" || true

verdict=$(grep -vE '^(VCD info|.*\$finish called)' "$out/run.log" | tail -n 1 || true)
if [[ $status -ne 0 || $verdict != PASS ]]; then
    fail "see $out/run.log"
fi
echo "PASS  reset X simulation: every watched output known for 5 us after rst_n rises"
