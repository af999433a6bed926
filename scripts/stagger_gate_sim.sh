#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stagger_gate_sim.sh   SDF simulation of the stagger cells at both corners
# ------------------------------------------------------------------------------

# scripts/stagger_gate_sim.sh [DESIGN.odb] [scan_chains.txt]

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=${1:-$root/build/flow/results/6_final.odb}
chains_file=${2:-$root/build/flow/scan_chains.txt}
out=${OWN_CHECKS_OUT:-$root/build/own_checks}/stagger_gate_sim
corners=(slow fast)
partition_cells=200

fail() {
    echo "FAIL  stagger gate simulation: $*"
    exit 1
}
trap 'fail "stopped at line $LINENO of stagger_gate_sim.sh"' ERR

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -f $design ]] || fail "no design $design"
[[ -f $chains_file ]] || fail "no chain file $chains_file"
for tool in openroad yosys iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
icarus=$(iverilog -V 2>&1 || true)
[[ $icarus =~ ^Icarus\ Verilog\ version\ ([0-9]+)\. ]] && (( BASH_REMATCH[1] >= 13 )) \
    || fail "Icarus Verilog 13 or later is needed for SDF interconnect delays"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog

# Liberty of each corner, as the flow lists them
macros=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
slow_libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
fast_libs="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"
for macro in "${macros[@]}"; do
    slow_libs+=" $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    fast_libs+=" $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib"
done
for library in $slow_libs $fast_libs "$platform/IHP_rcx_patterns.rules" "$cells/sg13g2_stdcell.v"; do
    [[ -f $library ]] || fail "no file $library"
done

rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

echo "Design       $design"
echo "Chain file   $chains_file"

# ------------------------------------------------------------------------------
# Netlist and SDF
# ------------------------------------------------------------------------------

# Icarus reads no escaped names in an SDF file and splits its paths at every
# dot, so instances and nets get plain names in this session. The database
# file is not written.
cat > "$out/write_views.tcl" <<'EOF'
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DESIGN)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Plain names
# ------------------------------------------------------------------------------

set taken [dict create]
proc plain_name {name} {
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    if {![regexp {^[A-Za-z_]} $plain]} {
        set plain n_$plain
    }
    set candidate $plain
    set suffix 1
    while {[dict exists $::taken $candidate]} {
        set candidate ${plain}_[incr suffix]
    }
    dict set ::taken $candidate 1
    return $candidate
}

proc is_plain {name} {
    return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] && ![dict exists $::taken $name]}]
}

set staggers {}
set renamed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_core/u_clock_reset/*stagger/u_mux} $name]} {
        lappend staggers $inst $name
    }
    if {[is_plain $name]} {
        dict set taken $name 1
    } else {
        lappend renamed_insts $inst
    }
}
foreach bterm [$block getBTerms] {
    dict set taken [$bterm getName] 1
}
set renamed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {[is_plain [$net getName]]} {
        dict set taken [$net getName] 1
    } else {
        lappend renamed_nets $net
    }
}
foreach inst $renamed_insts {
    if {![$inst rename [plain_name [$inst getName]]]} {
        error "could not rename instance [$inst getName]"
    }
}
foreach net $renamed_nets {
    $net rename [plain_name [$net getName]]
}

# ------------------------------------------------------------------------------
# Netlist, partitions, drivers and stagger outputs
# ------------------------------------------------------------------------------

if {$::env(VIEW_NETLIST)} {
    # Bond pads, pad fillers, supply pads and core fillers have no logic
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(bondpad|sg13g2_(Corner|Filler|IOPad(Vdd|Vss|IOVdd|IOVss)$|fill_|decap_))} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $out_dir netlist_flat.v]

    # Partitions of neighbouring cells, taken row band by row band
    set die    [$block getDieArea]
    set bands  40
    set height [expr {double([$die yMax] - [$die yMin]) / $bands}]
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            continue
        }
        set box  [$inst getBBox]
        set band [expr {int(([$box yMin] - [$die yMin]) / $height)}]
        set x    [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
        lappend places [list $band $x [$inst getName]]
    }
    set channel [open [file join $out_dir partitions.txt] w]
    set index 0
    foreach place [lsort -integer -index 1 [lsort -integer -index 0 $places]] {
        puts $channel "[lindex $place 2] part_[expr {$index / $::env(VIEW_PARTITION_CELLS)}]"
        incr index
    }
    close $channel

    set channel [open [file join $out_dir drivers.txt] w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                puts $channel "[$bterm getName] [$net getName]"
            }
        }
    }
    close $channel

    # A stagger output is a mux whose select comes from the select latch
    set channel [open [file join $out_dir staggers.txt] w]
    foreach {inst name} $staggers {
        set select [[$inst findITerm S] getNet]
        set latch  ""
        foreach iterm [$select getITerms] {
            if {[$iterm isOutputSignal]} {
                set latch [[[$iterm getInst] getMaster] getName]
            }
        }
        if {![string match sg13g2_dlhq_* $latch]} {
            error "$name takes its select from $latch, not from a select latch"
        }
        puts $channel "[$inst getName] [string map {\\ {}} $name]"
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(VIEW_RC)

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Routed nets are extracted with the kit's nominal rules, and the
# capacitance is spread by 12% towards the corner, as sign-off does.
if {$routed} {
    set spef [file join $out_dir $corner.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $spef.raw
    set scale [expr {$corner eq "slow" ? 1.12 : 0.88}]
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef.raw > $spef
    file delete $spef.raw
    read_spef $spef
    set source "extracted from the detailed route, capacitance x$scale"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "estimated from the global route"
} else {
    error "the database holds neither a detailed nor a global route"
}

write_sdf -no_timestamp -no_version [file join $out_dir $corner.sdf]
set channel [open [file join $out_dir parasitics_$corner.txt] w]
puts $channel $source
close $channel
EOF

first=1
for corner in "${corners[@]}"; do
    libs_name=${corner}_libs
    env VIEW_CORNER="$corner" VIEW_OUT="$out" VIEW_LIBS="${!libs_name}" VIEW_DESIGN="$design" \
        VIEW_NETLIST="$first" VIEW_PARTITION_CELLS="$partition_cells" \
        VIEW_SDC="$root/flow/sdc/shift.sdc" VIEW_RC="$platform/setRC.tcl" \
        VIEW_RULES="$platform/IHP_rcx_patterns.rules" \
        openroad -exit -no_init -threads 2 "$out/write_views.tcl" > "$out/views_$corner.log" 2>&1 \
        || fail "openroad stopped at the $corner corner, see $out/views_$corner.log"
    [[ -s $out/$corner.sdf ]] || fail "no SDF for the $corner corner, see $out/views_$corner.log"
    first=0
done

# ------------------------------------------------------------------------------
# Partitioned netlist
# ------------------------------------------------------------------------------

# Icarus finds each SDF cell by a linear search of its scope, which takes
# minutes a corner in a flat netlist of 50,000 cells. Yosys moves every
# partition into a module of its own, and each partition is annotated from
# its own SDF file.
awk 'NR == FNR { part[$1] = $2; cells++; next }
     /^ [A-Za-z0-9_]+ [A-Za-z0-9_]+ \(/ {
         if (!($2 in part)) { print "no partition for " $2 > "/dev/stderr"; exit 1 }
         print " (* keep, submod = \"" part[$2] "\" *)"
         marked++
     }
     { print }
     END { if (marked != cells) { print marked " of " cells " cells marked" > "/dev/stderr"; exit 1 } }' \
    "$out/partitions.txt" "$out/netlist_flat.v" > "$out/netlist_marked.v" 2> "$out/mark.log" \
    || fail "netlist cells and partitions differ, see $out/mark.log"

{
    for library in $slow_libs; do
        echo "read_liberty -lib $library"
    done
    echo "read_verilog $out/netlist_marked.v"
    echo "hierarchy -top dfp_chip"
    echo "submod"
    echo "write_verilog -noattr $out/netlist.v"
} > "$out/partition.ys"
yosys -q -l "$out/partition.log" "$out/partition.ys" > /dev/null 2>&1 \
    || fail "yosys could not partition the netlist, see $out/partition.log"

partitions=$(awk '{ print $2 }' "$out/partitions.txt" | sort -u | wc -l)
[[ $(grep -c '^module dfp_chip_part_' "$out/netlist.v") -eq $partitions ]] \
    || fail "the partitioned netlist does not hold $partitions partitions"
[[ $(grep -cE '^  (sg13g2|RM_)[A-Za-z0-9_]+ ' "$out/netlist.v") -eq $(wc -l < "$out/partitions.txt") ]] \
    || fail "the partitioned netlist lost cells"

# ------------------------------------------------------------------------------
# SDF for Icarus
# ------------------------------------------------------------------------------

# Each partition file holds its cells and the wires into them, from a pin of
# the partition or from its input port. The SRAM views use bus pins, which
# Icarus does not annotate, so the macros and the wires to their bus pins are
# left out, as are the bond wires into the pad pins, which are inout. Timing
# checks and conditional paths are dropped, since Icarus runs neither.
split_sdf() {
    local corner=$1
    mkdir -p "$out/$corner/sdf"
    awk -v dir="$out/$corner/sdf" '
        FILENAME == ARGV[1] { part[$1] = "dfp_chip_" $2; next }
        FILENAME == ARGV[2] { net[$1] = $2; next }
        function cell(end) { return substr(end, 1, match(end, /\/[^\/]*$/) - 1) }
        function pin(end)  { return substr(end, match(end, /\/[^\/]*$/) + 1) }
        function target(p, file) {
            file = dir "/" p ".sdf"
            if (!(p in opened)) {
                opened[p] = 1
                printf "%s", header > file
            }
            return file
        }
        function wire(p, from, to, delays, file) {
            file = target(p)
            if (!(p in wired)) {
                wired[p] = 1
                printf " (CELL\n  (CELLTYPE \"%s\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n", p > file
            }
            print "    (INTERCONNECT " from " " to " " delays > file
            wires++
        }
        state == "" && /^ \(CELL$/ { started = 1 }
        state == "" && !started {
            header = header ($0 ~ /^ \(DIVIDER / ? " (DIVIDER .)" : $0) "\n"
            next
        }
        /^    \(INTERCONNECT / {
            delays = $0
            sub(/^ *\(INTERCONNECT [^ ]+ [^ ]+ /, "", delays)
            if ($3 !~ /\// || pin($3) ~ /\[/ || pin($3) == "pad" || !(cell($3) in part)) { dropped++; next }
            load  = part[cell($3)]
            same = $2 ~ /\// && (cell($2) in part) && part[cell($2)] == load
            if (same && pin($2) !~ /\[/)
                wire(load, cell($2) "." pin($2), cell($3) "." pin($3), delays)
            else if (!same && ($2 in net))
                wire(load, net[$2], cell($3) "." pin($3), delays)
            else
                dropped++
            next
        }
        state == "" && /^ \(CELL$/ { state = "cell"; block = $0 "\n"; keep = 1; owner = ""; next }
        state == "cell" && /^  \(CELLTYPE "RM_/ { keep = 0 }
        state == "cell" && /^  \(INSTANCE .+\)$/ {
            name = $2
            sub(/\)$/, "", name)
            if (name in part) owner = part[name]
        }
        state == "cell" && /^  \(TIMINGCHECK$/ { state = "check"; next }
        state == "check" { if ($0 ~ /^  \)$/) state = "cell"; next }
        state == "cell" && /^    \(COND / { getline; next }
        state == "cell" && /^ \)$/ {
            if (!closed) {
                closed = 1
                for (p in wired) printf "   )\n  )\n )\n" > (dir "/" p ".sdf")
            }
            if (keep && owner != "") {
                printf "%s )\n", block > target(owner)
                kept++
            } else if (owner != "") {
                macros++
            }
            state = ""
            next
        }
        state == "cell" { block = block $0 "\n"; next }
        END {
            for (p in opened) print ")" > (dir "/" p ".sdf")
            printf "%d cells, %d macros left out, %d wires, %d wires left out\n", kept, macros, wires, dropped
        }' "$out/partitions.txt" "$out/drivers.txt" "$out/$corner.sdf" > "$out/$corner/split.txt" \
        || fail "could not split the $corner SDF"
}

for corner in "${corners[@]}"; do
    split_sdf "$corner"
done

# ------------------------------------------------------------------------------
# Chain lengths and stagger outputs
# ------------------------------------------------------------------------------

# Flops count as stages, lockup latches as transparent
lengths=$(awk '
    /^#/ || /^[[:space:]]*$/ { next }
    $1 == "group" && NF == 5 { next }
    NF == 5 && $1 ~ /^[0-5]$/ && $3 == "flop"              { flops[$1]++; next }
    NF == 5 && $1 ~ /^[0-5]$/ && $3 ~ /^(head_)?lockup$/ { next }
    { bad = NR; exit }
    END {
        if (bad) { print "unparsed line " bad; exit 1 }
        for (chain = 0; chain < 6; chain++) {
            if (!flops[chain]) { print "chain " chain " has no flops"; exit 1 }
            printf "+flops%d=%d ", chain, flops[chain]
        }
    }' "$chains_file") || fail "$chains_file: $lengths"

listed=$(( $(tr ' ' '\n' <<< "$lengths" | sed -n 's/^+flops[0-9]=//p' | paste -sd+) ))
in_netlist=$(grep -cE '^ sg13g2_sdfrbp_[0-9]+ ' "$out/netlist_flat.v" || true)
echo "Scan flops   $in_netlist in the netlist, $listed in the chains"
[[ $in_netlist -eq $listed ]] || fail "the chain file does not list every scan flop of the netlist"

taps=$(wc -l < "$out/staggers.txt")
[[ $taps -gt 0 ]] || fail "no stagger cell found in the netlist"
echo "Stagger outputs watched"
awk 'NR == FNR { part[$1] = $2; next } { printf "  %-52s %s\n", $2 "/X", part[$1] }' \
    "$out/partitions.txt" "$out/staggers.txt"

awk 'NR == FNR { part[$1] = "dfp_chip_" $2; next }
     { printf "assign tap[%d] = dut.%s.%s.X;\ninitial tap_name[%d] = \"%s\";\n", FNR - 1, part[$1], $1, FNR - 1, $2 }' \
    "$out/partitions.txt" "$out/staggers.txt" > "$out/stagger_taps.svh"

# Both corners hold the same SDF files, one for each partition with timing
[[ $(ls "$out/slow/sdf") == "$(ls "$out/fast/sdf")" ]] || fail "the corners split into different SDF files"
ls "$out/slow/sdf" | sed -n 's/^\(dfp_chip_part_[0-9]*\)\.sdf$/$sdf_annotate("sdf\/\1.sdf", dut.\1);/p' \
    > "$out/sdf_annotate.svh"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's scan flop has clock-to-output paths only under SCE = 1 and under
# ifnone, which Icarus drops, so in capture its outputs would switch with no
# delay. This stand-in has the same function and unconditional paths, and
# takes its delays from the SDF like every other cell.
awk '/^module sg13g2_sdfrbp_[12] / { skip = 1 }
     !skip { print }
     skip && /^endmodule/ { skip = 0 }' "$cells/sg13g2_stdcell.v" > "$out/stdcell_models.v"

for drive in 1 2; do
    cat <<EOF
module sg13g2_sdfrbp_$drive (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input  CLK, D, RESET_B, SCD, SCE;
    reg    state;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= SCE ? SCD : D;
    buf (Q, state);
    not (Q_N, state);
    specify
        (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
        (negedge RESET_B => (Q_N : 1'b0)) = (0.0, 0.0);
        (posedge CLK => (Q : D)) = (0.0, 0.0);
        (posedge CLK => (Q_N : D)) = (0.0, 0.0);
    endspecify
endmodule

EOF
done > "$out/stand_ins.v"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# Icarus honours specify blocks, SDF and wire delays, which Verilator ignores.
# Every corner is read at its max value.
iverilog -g2012 -gspecify -ginterconnect -Tmax -s stagger_gate_sim_tb -I "$out" \
    -DSTAGGER_TAPS="$taps" -o "$out/sim.vvp" \
    "$root/scripts/stagger_gate_sim.sv" "$out/netlist.v" "$out/stand_ins.v" \
    "$out/stdcell_models.v" "$cells/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/build.log" 2>&1 || fail "Icarus build failed, see $out/build.log"

# Both corners run at once, one thread each
pids=()
for corner in "${corners[@]}"; do
    # shellcheck disable=SC2086
    (cd "$out/$corner" && exec vvp -n ../sim.vvp -sdf-warn $lengths > run.log 2>&1) &
    pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
    status=0
    wait "$pid" || status=$?
    statuses+=("$status")
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

failed=0
for index in "${!corners[@]}"; do
    corner=${corners[$index]}
    log=$out/$corner/run.log
    echo
    echo "Corner $corner, parasitics $(cat "$out/parasitics_$corner.txt")"
    echo "  SDF split    $(cat "$out/$corner/split.txt")"
    grep -E '^  ' "$log" || true
    sdf_messages=$(grep -cE 'SDF (ERROR|WARNING)|VPI error|^Error' "$log" || true)
    verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1 || true)
    if [[ ${statuses[$index]} -ne 0 ]]; then
        echo "FAIL  $corner corner: vvp stopped with status ${statuses[$index]}, see $log"
        failed=1
    elif [[ $sdf_messages -ne 0 ]]; then
        echo "FAIL  $corner corner: $sdf_messages SDF messages, see $log"
        failed=1
    elif [[ $verdict != PASS ]]; then
        echo "FAIL  $corner corner: ${verdict:-no verdict}, see $log"
        failed=1
    else
        echo "PASS  $corner corner"
    fi
done

echo
if [[ $failed -ne 0 ]]; then
    fail "see the corner results above"
fi
echo "PASS  stagger gate simulation: one edge a period at every stagger output, every chain intact, both corners"
