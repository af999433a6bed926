#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bist_gate_sim.sh   Memory BIST on the netlist with cam_clk running
# ------------------------------------------------------------------------------

# scripts/bist_gate_sim.sh DESIGN.odb | NETLIST.v [OUTPUT_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=${1:-$root/build/flow/results/6_final.odb}
out=${2:-${OWN_CHECKS_OUT:-$root/build/own_checks}/bist_gate_sim}
# The bench package and memory models of the level under test: revision 2's
# patched copy (build/rev2/tb) carries its ID and register map
bench=${BIST_BENCH:-$root/tb}
jobs=3
run_limit=600

fail() {
    echo "FAIL  BIST gate simulation: $*"
    exit 1
}
trap 'fail "stopped at line $LINENO of bist_gate_sim.sh"' ERR

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -f $design ]] || fail "no design $design"
[[ -f $bench/bench_pkg.sv ]] || fail "no bench package under $bench"
[[ $design == *.odb || $design == *.v ]] || fail "$design is neither a database (.odb) nor a netlist (.v)"
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 not found"
command -v timeout > /dev/null || fail "timeout not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
[[ -f $cells/sg13g2_stdcell.v ]] || fail "no cell models under $cells"

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

renamed=$("$root/scripts/write_netlist.sh" "$design" "$out") || fail "could not write the netlist from $design"
simulated=$out/netlist_sim.v

macros=$(grep -cE '^\s*RM_IHPSG13_\S+\s' "$simulated" || true)
echo "Design       $design"
echo "Netlist      $(grep -cE '^\s*sg13g2_\S+\s' "$simulated" || true) cells, $macros SRAM macros, $renamed instances renamed"
[[ $macros -eq 8 ]] || fail "the netlist holds $macros SRAM macros, not 8"
grep -qE '^\s*RM_IHPSG13_2P_256x32_c2_bm_bist\s+\S*u_map_output' "$simulated" \
    || fail "no map FIFO macro under u_map_output in the netlist"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Kit models serve, except for these stand-ins and the unit tests' latch.
# The kit's pad models declare pad as inout, which Verilator refuses on the
# chip's input ports. The kit's scan flop, like its reset latch, takes its
# reset through a net that only a timing check drives, and Verilator leaves
# that net undriven. Every cell is without delay. The unit tests' delay cell
# is left out on purpose, because its 0.5 ns in the balance cells would skew
# the clock trees, and a flop clocked late would take its neighbour's new
# value.
models=$out/stand_ins.v
cat > "$models" <<'EOF'
`timescale 1ns/1ps

module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
    assign Q_N = !Q;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
    assign Q_N = !Q;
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
# Build
# ------------------------------------------------------------------------------

# The SRAMs are the bench's fault-injecting models, which take the fault
# from +fault and share counters with the bench package.
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
    -Wno-SPECIFYIGN -Wno-ZERODLY "$waivers" \
    --top-module bist_gate_sim_tb -Mdir "$out/obj" \
    "$bench/bench_pkg.sv" "$bench/spi_host.sv" "$root/scripts/bist_gate_sim.sv" \
    "$simulated" "$models" \
    "$root/tests/unit/sg13g2_dllrq_1.v" "$bench"/models/*.v \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    > "$out/build.log" 2>&1 || fail "Verilator build failed, see $out/build.log"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Five starting phases of cam_clk against clk_core with the map FIFO fault,
# and one clean run. At most $jobs runs go at once.
runs=(
    "0    map_fifo"
    "1700 map_fifo"
    "3400 map_fifo"
    "5100 map_fifo"
    "6800 map_fifo"
    "3400 none"
)

for run in "${runs[@]}"; do
    read -r phase fault <<< "$run"
    name=phase_${phase}_$fault
    (
        status=0
        timeout "$run_limit" "$out/obj/Vbist_gate_sim_tb" "+phase_ps=$phase" "+fault=$fault" \
            > "$out/$name.log" 2>&1 || status=$?
        echo "$status" > "$out/$name.status"
    ) &
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n || true
    done
done
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Each run must end normally and print exactly one PASS line of its own
failed=0
for run in "${runs[@]}"; do
    read -r phase fault <<< "$run"
    name=phase_${phase}_$fault
    status=$(cat "$out/$name.status" 2> /dev/null || echo missing)
    lines=$(grep -E '^(PASS|FAIL)  phase ' "$out/$name.log" || true)
    count=$(grep -c . <<< "$lines" || true)
    if [[ $status != 0 ]]; then
        echo "FAIL  phase $phase ps  fault $fault  run ended with status $status, see $out/$name.log"
        failed=1
    elif [[ $count -ne 1 ]]; then
        echo "FAIL  phase $phase ps  fault $fault  $count verdict lines, see $out/$name.log"
        failed=1
    else
        echo "$lines"
        [[ $lines == PASS* ]] || failed=1
    fi
done

[[ $failed -eq 0 ]] || fail "see the logs in $out"
echo "PASS  BIST gate simulation: the map FIFO fault alone flagged at every phase, the clean run passes"
