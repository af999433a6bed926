#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift_sim.sh   Shift simulation of the scan chains in Verilator
# ------------------------------------------------------------------------------

# scripts/scan_shift_sim.sh [DESIGN.odb | NETLIST.v] [scan_chains.txt]

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=${1:-$root/build/flow/3_4_place.odb}
chains_file=${2:-$root/build/flow/scan_chains.txt}
out=${OWN_CHECKS_OUT:-$root/build/own_checks}/scan_shift_sim
jobs=4

fail() {
    echo "FAIL  scan shift simulation: $*"
    exit 1
}
trap 'fail "stopped at line $LINENO of scan_shift_sim.sh"' ERR

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -f $design ]] || fail "no design $design"
[[ -f $chains_file ]] || fail "no chain file $chains_file"
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 not found"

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

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Flops count as stages, lockup latches as transparent. Every line that is
# neither a comment, a group nor a chain element stops the check.
lengths=$(awk '
    /^#/ || /^[[:space:]]*$/ { next }
    $1 == "group" && NF == 5 { next }
    NF == 5 && $1 ~ /^[0-5]$/ && $3 == "flop"              { flops[$1]++; next }
    NF == 5 && $1 ~ /^[0-5]$/ && $3 ~ /^(head_)?lockup$/ { latches[$1]++; next }
    { bad = NR; exit }
    END {
        if (bad) { print "unparsed line " bad; exit 1 }
        for (chain = 0; chain < 6; chain++) {
            if (!flops[chain]) { print "chain " chain " has no flops"; exit 1 }
            printf "+flops%d=%d +latches%d=%d ", chain, flops[chain], chain, latches[chain] + 0
        }
    }' "$chains_file") || fail "$chains_file: $lengths"

listed=$(( $(tr ' ' '\n' <<< "$lengths" | sed -n 's/^+flops[0-9]=//p' | paste -sd+) ))
in_netlist=$(grep -cE '^\s*sg13g2_sdfrbp_[0-9]+\s' "$netlist" || true)
echo "Design       $design"
echo "Chain file   $chains_file"
echo "Scan flops   $in_netlist in the netlist, $listed in the chains"
[[ $in_netlist -eq $listed ]] || fail "the chain file does not list every scan flop of the netlist"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Kit models serve, except for these stand-ins. The kit's pad models declare
# pad as inout, which Verilator refuses on the chip's input ports. The scan
# flop gets 1.5 ns from clock to output, so that a flop clocked up to two
# delay cells (1.0 ns) after its neighbour, as behind the tree's balance
# cells, still takes the old bit. Shift edges 2.5 ns apart still overrun it,
# so a missing lockup latch loses a bit. The lockup latch and the delay cell
# (0.5 ns rise) are the unit tests' stand-ins.
models=$out/stand_ins.v
cat > "$models" <<'EOF'
`timescale 1ns/1ps

module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    reg state;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= SCE ? SCD : D;
    assign #1.5 Q   = state;
    assign #1.5 Q_N = !state;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    reg state;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= SCE ? SCD : D;
    assign #1.5 Q   = state;
    assign #1.5 Q_N = !state;
endmodule
EOF

waivers=$out/kit_waivers.vlt
cat > "$waivers" <<EOF
\`verilator_config
lint_off -file "$kit/*"
lint_off -rule MODDUP -file "$kit/*"
lint_off -rule PINMISSING
EOF

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
    -Wno-SPECIFYIGN -Wno-ZERODLY "$waivers" \
    --top-module scan_shift_sim_tb -Mdir "$out/obj" \
    "$root/scripts/scan_shift_sim.sv" "$netlist" "$models" \
    "$root/tests/unit/sg13g2_dllrq_1.v" "$root/tests/unit/sg13g2_dlygate4sd3_1.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    -v "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" -v "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -v "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/build.log" 2>&1 || fail "Verilator build failed, see $out/build.log"

status=0
# shellcheck disable=SC2086
"$out/obj/Vscan_shift_sim_tb" $lengths > "$out/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)  ' "$out/run.log" || true

# Verilator's own lines start with a dash, so the verdict is the last other line
verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1 || true)
if [[ $status -ne 0 || $verdict != PASS ]]; then
    fail "see $out/run.log"
fi
echo "PASS  scan shift simulation: 6 chains, $listed flops, every pattern out after exactly its chain's length"
