# ------------------------------------------------------------------------------
# timing_model.tcl   Liberty model of the chip at one corner
# ------------------------------------------------------------------------------

set flow_out  [file normalize $::env(FLOW_OUT)]
set repo_root [file normalize [file join [file dirname [info script]] .. .. ..]]
set design    $::env(HANDOFF_DB)
set corner    $::env(HANDOFF_CORNER)
set handoff   $::env(HANDOFF_OUT)
source [file join $flow_out orfs_files.tcl]

set corners {
    slow {slow_1p08V_125C max SLOW_LIB_FILES}
    typ  {typ_1p20V_25C   nom TYP_LIB_FILES}
    fast {fast_1p32V_m40C min FAST_LIB_FILES}
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corners $corner] corner_name rc libraries
set spef [file join $handoff spef dfp_chip.$rc.spef]
set sdc  [file join $repo_root flow sdc func.sdc]
foreach file [list $design $spef $sdc {*}$::orfs($libraries)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Design, one corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes
# the slow corner's clock latency, which hides hold misses at the board.
foreach library $::orfs($libraries) {
    read_liberty $library
}
read_db $design
read_spef $spef

# Function mode without the board's driving cell, which the model would
# otherwise count into every arc from an input
set work [file join $handoff work]
file mkdir $work
set model_sdc [file join $work func_no_driving_cell.$corner.sdc]
set source  [open $sdc]
set target  [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
if {$dropped == 0} {
    error "$sdc has no set_driving_cell line to leave out"
}

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Flat figures for model_check.tcl
# ------------------------------------------------------------------------------

# Worst setup and hold slack of the paths from each input and to each
# output on the flat design, first with the function mode's 5% derate and
# then without it. write_timing_model carries no derate into the model (the
# same model came out with and without it), so the model is written
# nominal, model_check.tcl compares it with the nominal figures, and the
# derated ones show what the derate takes at each port.
source [file join $repo_root flow scripts handoff port_slack.tcl]
write_port_slacks [file join $work flat_ports_derated.$corner.tsv]
unset_timing_derate
set flat [file join $work flat_ports.$corner.tsv]
write_port_slacks $flat

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set out [file join $handoff lib]
file mkdir $out
set model [file join $out dfp_chip_$corner_name.lib]
write_timing_model -library_name dfp_chip_$corner_name -cell_name dfp_chip $model

# Clocks generated on an output port (forwarded clocks), with the port of
# their master, from the constraints' text
set forwarded {}
set stream [open $model_sdc]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*create_generated_clock\s.*-source\s+\[get_ports\s+(\S+)\].*\[get_ports\s+(\S+)\]\s*$} \
             $line -> master port]} {
        if {[get_property [get_ports $port] direction] eq "output"} {
            lappend forwarded --forwarded $port=$master
        }
    }
}
close $stream
# The model as written is kept as model_check.tcl's bad input
file copy -force $model [file join $work dfp_chip_$corner_name.raw.lib]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
puts [exec python3 [file join $repo_root flow scripts handoff liberty_fix.py] $model \
          --area $die_area {*}$forwarded]

# Read back, and every port must be a pin of the model
# The session already holds the model's library under its name, so the
# file is read back under another one.
set library dfp_chip_${corner_name}_read
set copy [file join $work $library.lib]
exec sed "s/^library (dfp_chip_$corner_name)/library ($library)/" $model > $copy
read_liberty $copy
if {![llength [get_libs -quiet $library]]} {
    error "$model does not read back"
}
set missing {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![llength [get_lib_pins -quiet $library/dfp_chip/$name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "$model lacks pins: $missing"
}
set arcs [regexp -all {timing\(\)} [exec cat $model]]
if {$arcs == 0} {
    error "$model has no timing arcs"
}

# ------------------------------------------------------------------------------
# Wrapper for model_check.tcl
# ------------------------------------------------------------------------------

# The model alone, with the chip's ports
set wrapper [file join $work model_top.v]
set stream [open $wrapper w]
set buses [dict create]
set singles {}
foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    switch -- $direction {
        input - output {}
        bidirect { set direction inout }
        tristate { set direction output }
        power - ground { continue }
        default  { error "port $name has direction $direction" }
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $direction]
    } else {
        lappend singles [list $name $direction]
    }
}
set names {}
set declarations {}
foreach single [lsort -index 0 $singles] {
    lassign $single name direction
    lappend names $name
    lappend declarations "  $direction $name;"
}
foreach base [lsort [dict keys $buses]] {
    set bits [lsort -integer -index 0 [dict get $buses $base]]
    set low  [lindex $bits 0 0]
    set high [lindex $bits end 0]
    if {$high - $low + 1 != [llength $bits]} {
        error "port bus $base has gaps"
    }
    lappend names $base
    lappend declarations "  [lindex $bits 0 1] \[$high:$low\] $base;"
}
puts $stream "// Generated by flow/scripts/handoff/timing_model.tcl: the chip model alone"
puts $stream "module dfp_chip_model_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
set connections {}
foreach name $names {
    lappend connections "    .$name\($name\)"
}
puts $stream "  dfp_chip u_chip (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

puts "LIBERTY  $corner_name, [llength [get_ports *]] pins, $arcs timing groups, parasitics $spef"
