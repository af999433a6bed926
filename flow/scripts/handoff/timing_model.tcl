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
# Model
# ------------------------------------------------------------------------------

set out [file join $handoff lib]
file mkdir $out
set model [file join $out dfp_chip_$corner_name.lib]
write_timing_model -library_name dfp_chip_$corner_name -cell_name dfp_chip $model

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
puts "LIBERTY  $corner_name, [llength [get_ports *]] pins, $arcs timing groups, parasitics $spef"
