#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_sweep.sh   Resets swept over every cycle of each clock crossing
# ------------------------------------------------------------------------------

# scripts/reset_sweep.sh [--bad-input] [--only FAMILY]
#
# --bad-input runs the bad-input steps alone and passes only if each of them
# fails.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=$root/build/reset_sweep
jobs=3
bad_input=0
only=""

while [[ $# -gt 0 ]]; do
    case $1 in
        --bad-input) bad_input=1 ;;
        --only)      only=$2; shift ;;
        *)           echo "FAIL  unknown option $1"; exit 1 ;;
    esac
    shift
done

fail() {
    echo "FAIL  reset sweep: $*"
    exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator not found"
verilator --version | grep -q '^Verilator 5\.' || fail "Verilator 5 not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$kit/sg13g2_io/verilog/sg13g2_io.v"; do
    [[ -f $file ]] || fail "no $file"
done

# ------------------------------------------------------------------------------
# Sweep steps
# ------------------------------------------------------------------------------

# A step is one run from a random start: every flop and memory word starts
# random, rst_n at its least length clears them, and the reset under test
# then hits one transfer at a given instant, counted in rising edges of
# either clock of the transfer from the edge that starts it. Between two
# neighbouring edges nothing in a transfer changes, so a hit between every
# pair of them is every cycle of the transfer. Soft resets take effect at
# a clk_core edge and count clk_core edges alone. The bench reports whether
# the transfer was still in flight at the hit; every family must end with
# a step after the transfer's end, which shows that no cycle was left out.
#
# Lengths from the RTL at 8.695, 10 and 40 ns, each the last step in flight
# plus one step after the end. The runs confirm each count exactly, since
# the clocks keep a fixed phase.
#   spi_read_rst     read request toggle, 2 clk_core synchronizer flops, the
#                    access, the answer and the acknowledge toggle, then 2
#                    spi_sclk flops back: 17 instants in flight, 18 steps.
#   spi_write_rst    the same for a REF_DATA write, whose answer waits for
#                    the reference slot; the acknowledge reaches spi_sclk at
#                    the next transfer, 60 ns after the last edge: 16 in
#                    flight, 17 steps.
#   spi_write_cs     spi_cs_n rising from the fall of spi_sclk to the core's
#                    acknowledge, clk_core edges alone: 5 in flight, 6 steps.
#   pixel_rst        first write of a line into an empty FIFO, 2 clk_core
#                    flops, read issue, 2 cam_clk flops back: 8 in flight,
#                    9 steps.
#   pixel_*          the same with a soft reset, clk_core edges, step 0
#                    ahead of the write: 4 in flight, 6 steps.
#   map_rst          first result: 2 cam_clk flops, read, capture, two
#                    beats, released pointer, 2 clk_core flops: 14 in
#                    flight, 15 steps.
#   map_*            the same with a soft reset: 6 in flight, 8 steps.
#   flush_rst        flush request, 2 cam_clk flops, acknowledge flop, 2
#                    clk_core flops: 8 in flight, 9 steps.
#   release_rst      release, 2 cam_clk flops, acknowledge, 2 clk_core flops
#                    and the state change: 11 in flight, 12 steps.
#   flush_all        flush request with both soft resets in one write, rst_n
#                    and spi_cs_n together: 8 in flight, 9 steps.
#   switch_rst       BIST clock hand-over to clk_core: permit, 2 cam_clk
#                    flops, 2 clk_core flops, gate enable: 11 in flight, 12
#                    steps.
#   switch_back_rst  hand-over back to cam_clk after an abort: 9 in flight,
#                    10 steps.

families=(
    spi_read_rst:18 spi_write_rst:17 spi_write_cs:6
    pixel_rst:9 pixel_core:6 pixel_camera:6 pixel_both:6
    map_rst:15 map_core:8 map_camera:8 map_both:8
    flush_rst:9 release_rst:12 flush_all:9
    switch_rst:12 switch_back_rst:10
)

# Bad inputs: the first access one cycle before the reset ends, and a step
# whose reset is left out
bad_points=(
    "spi_read_rst 3 early_access"
    "pixel_core 2 early_access"
    "map_rst 5 skip_reset"
    "switch_rst 4 skip_reset"
)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$out"
build=$out/obj
waivers=$out/kit_waivers.vlt

# The kit's pad models declare the pad pin inout, which Verilator takes as
# an assignment to an input of the wrapper, so that rule is waived.
cat > "$waivers" <<EOF
\`verilator_config
lint_off -file "$kit/*"
lint_off -rule MODDUP -file "$kit/*"
lint_off -rule ASSIGNIN
EOF

start=$(date +%s)
# shellcheck disable=SC2046
if ! verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps --x-initial unique \
        -Wno-fatal -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-PINMISSING "$waivers" \
        --top-module reset_sweep_tb -Mdir "$build" \
        "$root/tb/bench_pkg.sv" "$root/tb/map_receiver.sv" "$root/tb/reset_sweep_tb.sv" \
        $(ls "$root"/rtl/*.sv) "$root"/tb/models/*.v \
        "$root/tests/unit/sg13g2_dllrq_1.v" "$root/tests/unit/sg13g2_dlygate4sd3_1.v" \
        -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
        > "$out/build.log" 2>&1; then
    fail "build error, see build/reset_sweep/build.log"
fi
echo "Build        $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One line per step: family, step, seed, inject
points=$out/points.txt
[[ $bad_input -eq 0 ]] || points=$out/bad_input_points.txt
: > "$points"
seed=1
if [[ $bad_input -eq 1 ]]; then
    for point in "${bad_points[@]}"; do
        echo "${point%% *} $(echo "$point" | cut -d' ' -f2) $seed $(echo "$point" | cut -d' ' -f3)" >> "$points"
        seed=$((seed + 1))
    done
else
    for entry in "${families[@]}"; do
        family=${entry%%:*}
        [[ -z $only || $only == "$family" ]] || continue
        for ((step = 0; step < ${entry##*:}; step++)); do
            echo "$family $step $seed -" >> "$points"
            seed=$((seed + 1))
        done
    done
fi
[[ -s $points ]] || fail "no steps to run"

runs=$out/runs
[[ $bad_input -eq 0 ]] || runs=$out/bad_input
mkdir -p "$runs"
rm -f "$runs"/*.log

run_point() {
    local family=$1 step=$2 seed=$3 inject=$4
    local log=$runs/${family}_${step}.log
    local plusargs=(+family="$family" +step="$step" +verilator+seed+"$seed" +verilator+rand+reset+2)
    [[ $inject == - ]] || plusargs+=(+inject="$inject")
    (cd "$root" && timeout 600 "$build/Vreset_sweep_tb" "${plusargs[@]}") > "$log" 2>&1
    echo "exit $?" >> "$log"
}
export -f run_point
export runs root build

start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_point "$@"' _ < "$points"
wall=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A step passes on BENCH PASS with exit 0 and its POINT line. The hits of
# a family must be in flight from step 0 (or ahead of the transfer at step
# 0 for a soft reset) up to some step, and after the end from there on, with
# at least one step after the end.
failed=0
declare -A pattern
while read -r family step seed inject; do
    log=$runs/${family}_${step}.log
    verdict=FAIL
    hit="none"
    if [[ -f $log ]]; then
        point_line=$(grep -m1 '^POINT ' "$log" || true)
        hit=$(echo "$point_line" | awk '{print $4}')
        [[ -n $hit ]] || hit=none
        if grep -qx 'exit 0' "$log" && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
                && [[ -n $point_line ]]; then
            verdict=PASS
        fi
    fi
    if [[ $bad_input -eq 1 ]]; then
        if [[ $verdict == FAIL ]]; then
            echo "PASS  $family step $step with $inject fails as it must (build/reset_sweep/bad_input/${family}_${step}.log)"
        else
            echo "FAIL  $family step $step with $inject passed"
            failed=1
        fi
        continue
    fi
    printf '%-4s  %-16s step %2d  %-8s seed %3d\n' "$verdict" "$family" "$step" "$hit" "$seed"
    [[ $verdict == PASS ]] || failed=1
    case $hit in
        before)   pattern[$family]+="b" ;;
        inflight) pattern[$family]+="i" ;;
        beyond)   pattern[$family]+="e" ;;
        *)        pattern[$family]+="?" ;;
    esac
done < "$points"

if [[ $bad_input -eq 0 ]]; then
    for entry in "${families[@]}"; do
        family=${entry%%:*}
        [[ -n ${pattern[$family]:-} ]] || continue
        hits=${pattern[$family]}
        if [[ $hits =~ ^b?i+e+$ ]]; then
            inflight=${hits//[^i]/}
            ended=${hits//[^e]/}
            echo "PASS  $family covers the transfer: ${#inflight} steps in flight, ${#ended} after its end"
        else
            echo "FAIL  $family does not cover its transfer in order (b ahead, i in flight, e after): $hits"
            failed=1
        fi
    done
fi

name="reset sweep"
[[ $bad_input -eq 0 ]] || name="reset sweep bad inputs"
echo "Runs         $(wc -l < "$points") steps, $wall s on $jobs jobs"
if [[ $failed -eq 0 ]]; then
    echo "PASS  $name"
else
    echo "FAIL  $name"
fi
exit "$failed"
