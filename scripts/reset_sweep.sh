#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_sweep.sh   Resets swept over every cycle of each clock crossing
# ------------------------------------------------------------------------------

# scripts/reset_sweep.sh [--bad-input | --phases] [--only FAMILY]
#
# --bad-input runs the bad-input steps alone and passes only if each of them
# fails. --phases runs every family again at each of the further phase
# relations below, in build/reset_sweep_phases.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=$root/build/reset_sweep
jobs=6
bad_input=0
phased=0
only=""

while [[ $# -gt 0 ]]; do
    case $1 in
        --bad-input) bad_input=1 ;;
        --phases)    phased=1; out=$root/build/reset_sweep_phases; jobs=4 ;;
        --only)      only=$2; shift ;;
        *)           echo "FAIL  unknown option $1"; exit 1 ;;
    esac
    shift
done
[[ $bad_input -eq 0 || $phased -eq 0 ]] || { echo "FAIL  --bad-input and --phases exclude each other"; exit 1; }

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
# Lengths from the RTL at 8.695, 10 and 40 ns and the bench's own clock
# phase, each the last step in flight plus one step after the end. The runs
# confirm each count exactly.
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
#   bist_end_rst     end of a whole BIST run: the clock request falls, the
#                    hand-over back to cam_clk (permit, 2 cam_clk flops, 2
#                    clk_core flops) and, once the core gate has closed,
#                    the flush (request, 2 cam_clk flops, acknowledge, 2
#                    clk_core flops, 4 settle cycles, then the release back
#                    through the same flops), until both are idle: 36 in
#                    flight, 37 steps.
#   bist_end_*       the same flush with a soft reset, clk_core edges from
#                    the second edge of the flush, because CONTROL is
#                    refused until the engine is idle: 15 in flight, 16
#                    steps.

families=(
    spi_read_rst:18 spi_write_rst:17 spi_write_cs:6
    pixel_rst:9 pixel_core:6 pixel_camera:6 pixel_both:6
    map_rst:15 map_core:8 map_camera:8 map_both:8
    flush_rst:9 release_rst:12 flush_all:9
    switch_rst:12 switch_back_rst:10
    bist_end_rst:37 bist_end_core:16 bist_end_camera:16 bist_end_both:16
)

# Further phases for --phases: cam_clk and spi_sclk as fractions of their
# own periods. Each moves both clocks by another quarter of the clk_core
# period against clk_core (2.174, 4.348 and 6.521 ns modulo 8.695 ns), so
# that with the bench's own relation the shifts step evenly across the core
# cycle. The distance at a transfer's own start also depends on how many
# cam_clk cycles come ahead of it, which the SPI timing moves, so the
# verdict gives each family's start as it ran.
phases=(
    "0.2174 0.2717"
    "0.4348 0.5435"
    "0.6521 0.8152"
)

# At another phase a transfer can take more or fewer instants. A family
# whose last step still finds the transfer in flight gets one more step,
# and again, up to this many, so that its pattern still has to end after
# the transfer. Only --phases extends; the counts above are exact.
extra_steps=6

# Bad inputs: the first access one cycle before the reset ends, and a step
# whose reset is left out
bad_points=(
    "spi_read_rst 3 early_access"
    "pixel_core 2 early_access"
    "map_rst 5 skip_reset"
    "switch_rst 4 skip_reset"
    "bist_end_rst 12 early_access"
    "bist_end_camera 3 skip_reset"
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
    fail "build error, see ${out#"$root"/}/build.log"
fi
echo "Build        $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One line per step: phase, family, step, seed, inject. Phase 0 is the
# bench's own relation, with no phase plusargs.
points=$out/points.txt
[[ $bad_input -eq 0 ]] || points=$out/bad_input_points.txt
: > "$points"
phase_list=(0)
if [[ $phased -eq 1 ]]; then
    phase_list=()
    for ((index = 1; index <= ${#phases[@]}; index++)); do
        phase_list+=("$index")
    done
fi

seed=1
if [[ $bad_input -eq 1 ]]; then
    for point in "${bad_points[@]}"; do
        echo "0 ${point%% *} $(echo "$point" | cut -d' ' -f2) $seed $(echo "$point" | cut -d' ' -f3)" >> "$points"
        seed=$((seed + 1))
    done
else
    for phase in "${phase_list[@]}"; do
        for entry in "${families[@]}"; do
            family=${entry%%:*}
            [[ -z $only || $only == "$family" ]] || continue
            for ((step = 0; step < ${entry##*:}; step++)); do
                echo "$phase $family $step $seed -" >> "$points"
                seed=$((seed + 1))
            done
        done
    done
fi
[[ -s $points ]] || fail "no steps to run"

runs=$out/runs
[[ $bad_input -eq 0 ]] || runs=$out/bad_input
rm -rf "$runs"
mkdir -p "$runs"

# Arrays do not pass to the runs, so the phases go as lines of text
phase_lines=$(printf '%s\n' "${phases[@]}")

phase_plusargs() {
    local phase=$1
    [[ $phase -eq 0 ]] && return
    sed -n "${phase}p" <<< "$phase_lines" | awk '{print "+cam_phase=" $1, "+spi_phase=" $2}'
}

log_of() {
    local phase=$1 family=$2 step=$3
    if [[ $phase -eq 0 ]]; then
        echo "$runs/${family}_${step}.log"
    else
        echo "$runs/phase_${phase}/${family}_${step}.log"
    fi
}

run_point() {
    local phase=$1 family=$2 step=$3 seed=$4 inject=$5
    local log
    log=$(log_of "$phase" "$family" "$step")
    mkdir -p "$(dirname "$log")"
    local plusargs=(+family="$family" +step="$step" +verilator+seed+"$seed" +verilator+rand+reset+2)
    [[ $inject == - ]] || plusargs+=(+inject="$inject")
    # shellcheck disable=SC2207
    plusargs+=($(phase_plusargs "$phase"))
    (cd "$root" && timeout 600 "$build/Vreset_sweep_tb" "${plusargs[@]}") > "$log" 2>&1
    echo "exit $?" >> "$log"
}

export -f run_point phase_plusargs log_of
export runs root build phase_lines

run_points() {
    xargs -P "$jobs" -L 1 bash -c 'run_point "$@"' _ < "$1"
}

# A step passes on BENCH PASS with exit 0 and its POINT line, and its hit
# is before, inflight or beyond as the bench found it
verdict_of() {
    local log=$1
    [[ -f $log ]] || { echo "FAIL none"; return; }
    local point_line hit
    point_line=$(grep -m1 '^POINT ' "$log" || true)
    hit=$(echo "$point_line" | awk '{print $4}')
    [[ -n $hit ]] || hit=none
    if grep -qx 'exit 0' "$log" && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
            && [[ -n $point_line ]]; then
        echo "PASS $hit"
    else
        echo "FAIL $hit"
    fi
}

start=$(date +%s)
run_points "$points"

# Extra steps at the further phases, one round at a time, for every family
# whose steps all pass and whose last one still finds the transfer in flight
if [[ $phased -eq 1 ]]; then
    for ((round = 1; round <= extra_steps; round++)); do
        more=$out/points_round_$round.txt
        : > "$more"
        declare -A last_step=() last_result=() all_passed=()
        while read -r phase family step _; do
            read -r verdict hit <<< "$(verdict_of "$(log_of "$phase" "$family" "$step")")"
            key="$phase $family"
            [[ -n ${all_passed[$key]:-} ]] || all_passed[$key]=1
            [[ $verdict == PASS ]] || all_passed[$key]=0
            last_step[$key]=$step
            last_result[$key]=$hit
        done < "$points"
        for key in "${!last_step[@]}"; do
            if [[ ${all_passed[$key]} -eq 1 && ${last_result[$key]} == inflight ]]; then
                echo "$key $((last_step[$key] + 1)) $seed -" >> "$more"
                seed=$((seed + 1))
            fi
        done
        [[ -s $more ]] || break
        sort -k1,1n -k2,2 "$more" -o "$more"
        echo "Round $round     $(wc -l < "$more") more steps: $(awk '{printf "%s ", $1 ":" $2}' "$more")"
        run_points "$more"
        cat "$more" >> "$points"
        sort -s -k1,1n "$points" -o "$points"
    done
fi
wall=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The hits of a family must be in flight from step 0 (or ahead of the
# transfer at step 0 for a soft reset) up to some step, and after the end
# from there on, with at least one step after the end.
failed=0
declare -A pattern=() steps_run=() steps_passed=()
while read -r phase family step seed inject; do
    log=$(log_of "$phase" "$family" "$step")
    read -r verdict hit <<< "$(verdict_of "$log")"
    steps_run[$phase]=$(( ${steps_run[$phase]:-0} + 1 ))
    if [[ $bad_input -eq 1 ]]; then
        if [[ $verdict == FAIL ]]; then
            echo "PASS  $family step $step with $inject fails as it must (${log#"$root"/})"
        else
            echo "FAIL  $family step $step with $inject passed"
            failed=1
        fi
        continue
    fi
    label=""
    [[ $phase -eq 0 ]] || label="phase $phase  "
    printf '%-4s  %s%-16s step %2d  %-8s seed %3d\n' "$verdict" "$label" "$family" "$step" "$hit" "$seed"
    if [[ $verdict == PASS ]]; then
        steps_passed[$phase]=$(( ${steps_passed[$phase]:-0} + 1 ))
    else
        failed=1
        echo "      $(grep -m3 'ERROR' "$log" | tr '\n' ' ')"
    fi
    case $hit in
        before)   pattern[$phase $family]+="b" ;;
        inflight) pattern[$phase $family]+="i" ;;
        beyond)   pattern[$phase $family]+="e" ;;
        *)        pattern[$phase $family]+="?" ;;
    esac
done < "$points"

if [[ $bad_input -eq 0 ]]; then
    for phase in "${phase_list[@]}"; do
        label=""
        if [[ $phase -ne 0 ]]; then
            label="phase $phase  "
            echo "Phase $phase      cam_clk and spi_sclk at $(echo "${phases[$((phase - 1))]}" | sed 's/ / and /')" \
                 "of their periods: ${steps_passed[$phase]:-0} of ${steps_run[$phase]:-0} steps pass"
        fi
        for entry in "${families[@]}"; do
            family=${entry%%:*}
            [[ -n ${pattern[$phase $family]:-} ]] || continue
            hits=${pattern[$phase $family]}
            start_phase=$(grep -m1 -o 'clk_core rose .*' "$(log_of "$phase" "$family" 0)" 2>/dev/null \
                          | sed 's/ ago//g')
            if [[ $hits =~ ^b?i+e+$ ]]; then
                inflight=${hits//[^i]/}
                ended=${hits//[^e]/}
                printf 'PASS  %s%-16s covers the transfer: %2d steps in flight, %d after its end (start: %s)\n' \
                       "$label" "$family" "${#inflight}" "${#ended}" "${start_phase:-not logged}"
            else
                echo "FAIL  $label$family does not cover its transfer in order (b ahead, i in flight, e after): $hits"
                failed=1
            fi
        done
    done
fi

name="reset sweep"
[[ $bad_input -eq 0 ]] || name="reset sweep bad inputs"
[[ $phased -eq 0 ]] || name="reset sweep at further phases"
echo "Runs         $(wc -l < "$points") steps, $wall s on $jobs jobs"
if [[ $failed -eq 0 ]]; then
    echo "PASS  $name"
else
    echo "FAIL  $name"
fi
exit "$failed"
