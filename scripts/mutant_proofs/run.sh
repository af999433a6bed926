#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh   Formal equivalence proofs of the surviving mutants
# ------------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/scripts/mutant_proofs
rtl=$root/rtl
cases=$root/tests/cases
out=$root/build/mutant_proofs
jobs=${JOBS:-3}
filter_bmc_depth=${FILTER_BMC_DEPTH:-40}
mixer_bmc_depth=${MIXER_BMC_DEPTH:-24}
induction_depth=${INDUCTION_DEPTH:-12}
time_limit=${PROOF_TIME_LIMIT:-400}

for tool in yosys sby yosys-smtbmc yices-smt2 yosys-abc patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  $tool not found"
        exit 1
    fi
done

mkdir -p "$out"

# ------------------------------------------------------------------------------
# Probes and cuts
# ------------------------------------------------------------------------------

bus_width() {
    local total=0 entry
    for entry in "$@"; do
        total=$((total + ${entry##*:}))
    done
    echo "$total"
}

# without NAME NAME:WIDTH ...
without() {
    local skip=$1 entry
    shift
    for entry in "$@"; do
        [ "${entry%:*}" = "$skip" ] || echo "$entry"
    done
}

# probe_bus BUS NAME:WIDTH ...
# Drives a miter probe from wires of the flattened copies, where NAME holds
# the instance path.
probe_bus() {
    local bus=$1 offset=0 entry width
    shift
    for entry in "$@"; do
        width=${entry##*:}
        echo "connect -nounset -set $bus[$((offset + width - 1)):$offset] ${entry%:*}"
        offset=$((offset + width))
    done
}

# cut_ports GOLD MUTANT BUS NAME:WIDTH ...
# The original's exposed wire drives gold_BUS and the mutant's cut input,
# and the mutant's own driver goes to mutant_BUS.
cut_ports() {
    local gold=$1 mutant=$2 bus=$3 offset=0 entry name width range
    shift 3
    for entry in "$@"; do
        name=${entry%:*}
        width=${entry##*:}
        range="[$((offset + width - 1)):$offset]"
        echo "connect -port $gold $name gold_$bus$range"
        echo "connect -port $mutant $name mutant_$bus$range"
        echo "connect -port $mutant ${name}_i gold_$bus$range"
        offset=$((offset + width))
    done
}

# wires MODULE NAME:WIDTH ...
wires() {
    local module=$1 entry
    shift
    for entry in "$@"; do
        printf ' %s/w:%s' "$module" "${entry%:*}"
    done
}

# ------------------------------------------------------------------------------
# Power filter miter
# ------------------------------------------------------------------------------

filter_clocks=(threshold_clk:1 shift_clk:1 window_clk:1)
filter_state=(column:10 row_count:3 row_odd:1 row_begin_delay:1 result_window:1
              result_sums:1 result_map:1 res_valid:1)

# filter_script PARAMETERS LEMMAS WATCH
filter_script() {
    local parameters=$1 lemmas=$2 watch=$3 watch_width state
    echo "read_slang power_filter.sv clock_gate.sv power_filter_mutant.sv sg13g2_slgcp_1.v"
    echo "read_verilog -formal -sv filter_miter.sv"
    echo "bmc: chparam $parameters -set CHECK_DATA 0 filter_miter"
    echo "bmc: prep -top filter_miter"

    mapfile -t state < <(without "$watch" "${filter_state[@]}")
    watch_width=$(bus_width "$(printf '%s\n' "${filter_state[@]}" | grep "^$watch:")")
    echo "prove: chparam $parameters -set LEMMAS $lemmas -set STATE_BITS $(bus_width "${state[@]}") filter_miter"
    echo "prove: hierarchy -top filter_miter"
    echo "prove: proc"
    echo "prove: expose -sep _ $(wires power_filter "${filter_clocks[@]}")"
    echo "prove: expose -cut -sep _ $(wires power_filter_mutant "${filter_clocks[@]}")"
    echo "prove: cd filter_miter"
    cut_ports u_gold u_mutant clocks "${filter_clocks[@]}" | sed 's/^/prove: /'
    echo "prove: cd .."
    echo "prove: flatten"
    echo "prove: cd filter_miter"
    probe_bus gold_state "${state[@]/#/u_gold.}" | sed 's/^/prove: /'
    probe_bus mutant_state "${state[@]/#/u_mutant.}" | sed 's/^/prove: /'
    echo "prove: connect -nounset -set gold_watch[$((watch_width - 1)):0] u_gold.$watch"
    echo "prove: connect -nounset -set mutant_watch[$((watch_width - 1)):0] u_mutant.$watch"
    if [ "$watch_width" -lt 3 ]; then
        echo "prove: connect -nounset -set gold_watch[2:$watch_width] $((3 - watch_width))'b$(printf '0%.0s' $(seq $((3 - watch_width))))"
        echo "prove: connect -nounset -set mutant_watch[2:$watch_width] $((3 - watch_width))'b$(printf '0%.0s' $(seq $((3 - watch_width))))"
    fi
    echo "prove: cd .."
    echo "prove: opt -full"
    echo "prove: splitcells"
    echo "prove: opt -full"
}

filter_files() {
    local source=$1
    echo "$source/power_filter.sv"
    echo "$source/clock_gate.sv"
    echo "power_filter_mutant.sv $source/mutant.sv"
    echo "$here/sg13g2_slgcp_1.v"
    echo "$here/filter_miter.sv"
}

# ------------------------------------------------------------------------------
# Carrier mixer and pixel FIFO miter
# ------------------------------------------------------------------------------

mixer_clocks=(lookup_clk:1 product_clk:1 sign_clk:1)
mixer_cuts=(sin_s2:11 cos_s2:11 i_negative_s2:1 q_negative_s2:1 pixel_s2:12)
fifo_cuts=(write_pointer:9 write_gray:9 read_pointer:9 read_gray:9)
mixer_state=(x_index:10 line_open:1 padding:1 valid_s1:1 line_start_s1:1 frame_start_s1:1
             valid_s2:1 line_start_s2:1 frame_start_s2:1 valid_s3:1 line_start_s3:1
             frame_start_s3:1 out_valid:1 out_line_start:1 out_frame_start:1)
fifo_state=(read_pending:1 ram_word_valid:1 spare_valid:1 fifo_valid:1 pixel_fifo_empty:1)

# mixer_script PARAMETERS LEMMAS
# Both tasks share the original's SRAM read data with the mutant and check
# that the two copies issue the same reads.
mixer_script() {
    local parameters=$1 lemmas=$2 side state entry width range offset
    echo "read_slang carrier_mixer.sv clock_gate.sv sine_table.sv pixel_fifo.sv sync_2ff.sv carrier_mixer_mutant.sv pixel_fifo_mutant.sv sg13g2_slgcp_1.v sram_2p.v"
    echo "read_verilog -formal -sv mixer_miter.sv"
    echo "chformal -assert2assume pixel_fifo pixel_fifo_mutant"
    echo "bmc: chparam $parameters -set CHECK_DATA 0 mixer_miter"
    echo "prove: chparam $parameters -set LEMMAS $lemmas -set STATE_BITS $(bus_width "${mixer_state[@]}" "${fifo_state[@]}") -set CUT_BITS $(bus_width "${mixer_cuts[@]}" "${fifo_cuts[@]}") mixer_miter"
    echo "hierarchy -top mixer_miter"
    echo "proc"

    # The sine tables become logic, because a ROM is state that the
    # induction would start from any contents.
    echo "memory_map -rom-only"

    # SRAM read data and reads
    echo "expose -sep _ $(wires pixel_fifo ram_word:16 read_issue:1)"
    echo "expose -cut -sep _ $(wires pixel_fifo_mutant ram_word:16)"
    echo "expose -sep _ $(wires pixel_fifo_mutant read_issue:1)"
    echo "cd mixer_miter"
    echo "connect -port u_gold_fifo ram_word gold_ram_word"
    echo "connect -port u_mutant_fifo ram_word_i gold_ram_word"
    echo "connect -port u_gold_fifo read_issue gold_read"
    echo "connect -port u_mutant_fifo read_issue mutant_read"
    echo "cd .."

    # Gated clock and register cuts
    echo "prove: expose -sep _ $(wires carrier_mixer "${mixer_clocks[@]}" "${mixer_cuts[@]}")"
    echo "prove: expose -cut -sep _ $(wires carrier_mixer_mutant "${mixer_clocks[@]}" "${mixer_cuts[@]}")"
    echo "prove: expose -sep _ $(wires pixel_fifo "${fifo_cuts[@]}")"
    echo "prove: expose -cut -sep _ $(wires pixel_fifo_mutant "${fifo_cuts[@]}")"
    echo "prove: cd mixer_miter"
    cut_ports u_gold u_mutant clocks "${mixer_clocks[@]}" | sed 's/^/prove: /'
    cut_ports u_gold u_mutant cuts "${mixer_cuts[@]}" | sed 's/^/prove: /'
    offset=$(bus_width "${mixer_cuts[@]}")
    for entry in "${fifo_cuts[@]}"; do
        width=${entry##*:}
        range="[$((offset + width - 1)):$offset]"
        echo "prove: connect -port u_gold_fifo ${entry%:*} gold_cuts$range"
        echo "prove: connect -port u_mutant_fifo ${entry%:*} mutant_cuts$range"
        echo "prove: connect -port u_mutant_fifo ${entry%:*}_i gold_cuts$range"
        offset=$((offset + width))
    done
    echo "prove: cd .."
    echo "flatten"

    # Control state
    echo "prove: cd mixer_miter"
    for side in gold mutant; do
        state=("${mixer_state[@]/#/u_$side.}" "${fifo_state[@]/#/u_${side}_fifo.}")
        probe_bus ${side}_state "${state[@]}" | sed 's/^/prove: /'
    done
    echo "prove: connect -nounset -set gold_spare u_gold_fifo.spare_word"
    echo "prove: connect -nounset -set mutant_spare u_mutant_fifo.spare_word"
    echo "prove: connect -nounset -set gold_spare_valid u_gold_fifo.spare_valid"
    for side in gold mutant; do
        echo "prove: connect -nounset -set ${side}_theta u_$side.theta"
        echo "prove: connect -nounset -set ${side}_frequency u_$side.freq_work"
        echo "prove: connect -nounset -set ${side}_pixel u_$side.pixel_s1"
    done
    echo "prove: connect -nounset -set gold_line_open u_gold.line_open"
    echo "prove: connect -nounset -set gold_padding u_gold.padding"
    echo "prove: connect -nounset -set gold_valid_s1 u_gold.valid_s1"
    echo "prove: cd .."
    echo "prove: opt -full"
    echo "prove: splitcells"
    echo "prove: opt -full"
}

mixer_files() {
    local source=$1 file
    for file in carrier_mixer.sv clock_gate.sv sine_table.sv pixel_fifo.sv sync_2ff.sv; do
        echo "$source/$file"
    done
    echo "carrier_mixer_mutant.sv $source/mutant.sv"
    echo "pixel_fifo_mutant.sv $source/pixel_fifo_copy.sv"
    echo "$here/sg13g2_slgcp_1.v"
    echo "$here/sram_2p.v"
    echo "$here/mixer_miter.sv"
}

# ------------------------------------------------------------------------------
# Proof runs
# ------------------------------------------------------------------------------

# write_sby NAME FAMILY PARAMETERS LEMMAS WATCH
# A bounded search for a differing output from reset, without cuts or
# lemmas, and an unbounded proof by k-induction with them.
write_sby() {
    local name=$1 family=$2 parameters=$3 lemmas=$4 watch=${5:-}
    local folder=$out/$name depth=${family}_bmc_depth
    {
        printf '[tasks]\nbmc\nprove\n\n'
        printf '[options]\nbmc: mode bmc\nbmc: depth %s\n' "${!depth}"
        printf 'prove: mode prove\nprove: depth %s\nmulticlock on\n\n' "$induction_depth"
        printf '[engines]\nsmtbmc yices\n\n'
        printf '[script]\n'
        if [ "$family" = filter ]; then
            filter_script "$parameters" "$lemmas" "$watch"
            printf '\n[files]\n'
            filter_files "$folder/src"
        else
            mixer_script "$parameters" "$lemmas"
            printf '\n[files]\n'
            mixer_files "$folder/src"
        fi
    } > "$folder/$name.sby"
}

# prepare NAME FAMILY PATCH
prepare() {
    local name=$1 family=$2 patch=$3 folder=$out/$1 module file
    rm -rf "$folder"
    mkdir -p "$folder/src" "$folder/mutant/rtl"
    if [ "$family" = filter ]; then
        module=power_filter
        cp "$rtl/power_filter.sv" "$rtl/clock_gate.sv" "$folder/src/"
    else
        module=carrier_mixer
        for file in carrier_mixer.sv clock_gate.sv sine_table.sv pixel_fifo.sv sync_2ff.sv; do
            cp "$rtl/$file" "$folder/src/"
        done
        sed 's/^module pixel_fifo\b/module pixel_fifo_mutant/' "$rtl/pixel_fifo.sv" > "$folder/src/pixel_fifo_copy.sv"
    fi
    cp "$rtl/$module.sv" "$folder/mutant/rtl/"
    if ! (cd "$folder/mutant" && patch -s -p1 < "$patch"); then
        return 1
    fi
    if cmp -s "$rtl/$module.sv" "$folder/mutant/rtl/$module.sv"; then
        echo "patch $patch changes nothing" >&2
        return 1
    fi
    sed "s/^module $module\b/module ${module}_mutant/" "$folder/mutant/rtl/$module.sv" > "$folder/src/mutant.sv"
}

# failed_line NAME TASK FAMILY
# Line of the miter's failed assertion, from the task's summary.
failed_line() {
    sed -nE "s/.*failed assertion .* at ${3}_miter\.sv:([0-9]+)\..*/\1/p" "$out/$1/$1_$2/logfile.txt" | head -n 1
}

# output_line NAME FAMILY LINE
output_line() {
    local miter=$here/${2}_miter.sv
    sed -n "${3}p" "$miter" | grep -qE 'assert \(\{?mutant_(valid|data|events)'
}

# A trace can be read as a cycle table with trace_summary.py.

# run_proof NAME FAMILY PATCH PARAMETERS LEMMAS WATCH
# Prints the verdict: equivalent, different, undecided, or diverges when
# the copies read different SRAM words before any output differs.
run_proof() {
    local name=$1 family=$2 patch=$3 parameters=$4 lemmas=$5 watch=${6:-}
    local folder=$out/$name status line

    if ! prepare "$name" "$family" "$patch" > "$out/$name.prepare.log" 2>&1; then
        echo "undecided: patch $(basename "$patch") does not apply"
        return
    fi
    write_sby "$name" "$family" "$parameters" "$lemmas" "$watch"

    (cd "$folder" && timeout "$time_limit" sby -f "$name.sby" bmc) > "$folder/bmc.log" 2>&1
    status=$(cat "$folder/${name}_bmc/status" 2>/dev/null | cut -d' ' -f1)
    case $status in
        PASS) ;;
        FAIL)
            line=$(failed_line "$name" bmc "$family")
            if [ -n "$line" ] && output_line "$name" "$family" "$line"; then
                echo "different: output counterexample in $folder/${name}_bmc/engine_0/trace.vcd"
            elif [ -n "$line" ] && sed -n "${line}p" "$here/${family}_miter.sv" | grep -q 'assert (mutant_read =='; then
                echo "diverges: the copies read the SRAM apart, trace in $folder/${name}_bmc/engine_0/trace.vcd"
            else
                echo "undecided: bounded search failed on ${family}_miter.sv line ${line:-unknown}"
            fi
            return ;;
        *)
            echo "undecided: bounded search ended ${status:-without a status}"
            return ;;
    esac

    (cd "$folder" && timeout "$time_limit" sby -f "$name.sby" prove) > "$folder/prove.log" 2>&1
    status=$(cat "$folder/${name}_prove/status" 2>/dev/null | cut -d' ' -f1)

    # A probe left undriven would leave a check with an undefined input.
    if grep -qE "connect \\(EN|A) 1'x" "$folder/${name}_prove/model/design.il" 2>/dev/null; then
        echo "undecided: a check of the proof model has an undefined input"
        return
    fi
    case $status in
        PASS)
            echo "equivalent: k-induction closes at depth $induction_depth" ;;
        FAIL)
            line=$(failed_line "$name" prove "$family")
            if [ -n "$line" ] && output_line "$name" "$family" "$line"; then
                echo "different: output counterexample in $folder/${name}_prove/engine_0/trace.vcd"
            else
                echo "undecided: base case fails on ${family}_miter.sv line ${line:-unknown}"
            fi ;;
        *)
            echo "undecided: proof ended ${status:-without a status}" ;;
    esac
}

# ------------------------------------------------------------------------------
# Environment checks
# ------------------------------------------------------------------------------

# run_check NAME TOP PARAMETERS FILE ...
# Proves a property of the modules that produce a miter's environment, by
# PDR. Prints holds, fails or undecided.
run_check() {
    local name=$1 top=$2 parameters=$3 folder=$out/$1 status file
    shift 3
    rm -rf "$folder"
    mkdir -p "$folder"
    {
        printf '[options]\nmode prove\nmulticlock on\n\n'
        printf '[engines]\nabc pdr\n\n'
        printf '[script]\n'
        echo "read_slang -G FIR_TAPS=$fir_taps $(for file in "$@"; do [[ $file == *_check.sv || $file == *_miter.sv ]] || basename "$file"; done | tr '\n' ' ')"
        for file in "$@"; do
            [[ $file == *_check.sv || $file == *_miter.sv ]] && echo "read_verilog -formal -sv $(basename "$file")"
        done
        echo "chformal -assert2assume pixel_fifo"
        [ -n "$parameters" ] && echo "chparam $parameters $top"
        echo "prep -top $top"
        echo "flatten"
        echo "opt -full"
        echo "splitcells"
        echo "opt -full"
        printf '\n[files]\n'
        printf '%s\n' "$@"
    } > "$folder/$name.sby"

    (cd "$folder" && timeout "$time_limit" sby -f "$name.sby") > "$folder/check.log" 2>&1
    status=$(cat "$folder/$name/status" 2>/dev/null | cut -d' ' -f1)
    case $status in
        PASS) echo "holds: proved by PDR" ;;
        FAIL) echo "fails: counterexample in $folder/$name/engine_0/trace.vcd" ;;
        *)    echo "undecided: check ended ${status:-without a status}" ;;
    esac
}

fir_taps=$(sed -nE 's/^\s*parameter int FIR_TAPS\s*=\s*([0-9]+).*/\1/p' "$rtl/dfp_core.sv")

clear_files=("$rtl/fifo_flush.sv" "$rtl/pixel_fifo.sv" "$rtl/memory_bist.sv" "$rtl/clock_gate.sv"
             "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$here/sg13g2_slgcp_1.v" "$here/sram_2p.v"
             "$here/clear_check.sv")
stall_files=("$rtl/control_regs.sv" "$rtl/clock_gate.sv" "$here/sg13g2_slgcp_1.v" "$here/stall_miter.sv")

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# Each job: name, expected verdict, command. The runs without an
# environment and the bad inputs must fail.
jobs_list=(
    "mutant_90|equivalent|run_proof mutant_90 filter $cases/mutant_90.patch '-set ASSUME_FRAME_FIRST 1' 90 row_count"
    "mutant_102|equivalent|run_proof mutant_102 filter $cases/mutant_102.patch '-set ASSUME_CLEAR_PAIR 1' 102 result_map"
    "mutant_97|equivalent|run_proof mutant_97 mixer $cases/mutant_97.patch '-set ASSUME_HEAD_EMPTY 1' 97"
    "clear_length|holds|run_check clear_length clear_check '' ${clear_files[*]}"
    "stall_line_end|holds|run_check stall_line_end stall_miter '-set FIR_TAPS $fir_taps' ${stall_files[*]}"
    "mutant_90_free|different|run_proof mutant_90_free filter $cases/mutant_90.patch '' 90 row_count"
    "mutant_102_free|different|run_proof mutant_102_free filter $cases/mutant_102.patch '' 102 result_map"
    "mutant_97_free|diverges|run_proof mutant_97_free mixer $cases/mutant_97.patch '' 97"
    "mutant_101_caught|different|run_proof mutant_101_caught filter $cases/mutant_101_caught.patch '-set ASSUME_FRAME_FIRST 1 -set ASSUME_CLEAR_PAIR 1' 90 row_count"
    "mutant_95_caught|different|run_proof mutant_95_caught mixer $cases/mutant_95_caught.patch '-set ASSUME_HEAD_EMPTY 1' 97"
    "clear_length_8|fails|run_check clear_length_8 clear_check '-set LEAST_CYCLES 8' ${clear_files[*]}"
    "stall_line_end_free|fails|run_check stall_line_end_free stall_miter '-set FIR_TAPS $fir_taps -set ASSUME_CLEAR_ONLY 0' ${stall_files[*]}"
)

selected=("$@")

wanted() {
    [ ${#selected[@]} -eq 0 ] && return 0
    local choice
    for choice in "${selected[@]}"; do
        [ "$choice" = "$1" ] && return 0
    done
    return 1
}

run_job() {
    local name expected command verdict
    IFS='|' read -r name expected command <<< "$1"
    verdict=$(eval "$command")
    if [ "${verdict%%:*}" = "$expected" ]; then
        echo "PASS  $name: $verdict" > "$out/$name.verdict"
    else
        echo "FAIL  $name: $verdict (expected $expected)" > "$out/$name.verdict"
    fi
}

started_at=$(date +%s)
running=0
names=()
for entry in "${jobs_list[@]}"; do
    name=${entry%%|*}
    wanted "$name" || continue
    names+=("$name")
    rm -f "$out/$name.verdict"
    run_job "$entry" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

failed=0
for name in "${names[@]}"; do
    if [ -f "$out/$name.verdict" ]; then
        cat "$out/$name.verdict"
        grep -q '^PASS' "$out/$name.verdict" || failed=1
    else
        echo "FAIL  $name: no verdict"
        failed=1
    fi
done
echo "time $(( $(date +%s) - started_at )) s with $jobs jobs"
exit $failed
