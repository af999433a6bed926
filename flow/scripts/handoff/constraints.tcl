# ------------------------------------------------------------------------------
# constraints.tcl   SDC of one mode as applied to the final layout
# ------------------------------------------------------------------------------

set flow_out  [file normalize $::env(FLOW_OUT)]
set repo_root [file normalize [file join [file dirname [info script]] .. .. ..]]
set design    $::env(HANDOFF_DB)
set mode      $::env(HANDOFF_MODE)
set out       [file join $::env(HANDOFF_OUT) sdc]
source [file join $flow_out orfs_files.tcl]

set sdc [file join $repo_root flow sdc $mode.sdc]
foreach file [list $design $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Typical libraries resolve the cells that the SDC names
foreach library $::orfs(TYP_LIB_FILES) {
    read_liberty $library
}
read_db $design
file mkdir $out

# The final reports time the built tree, so clocks are propagated here too
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "$sdc defines no clock"
}
write_sdc -no_timestamp [file join $out dfp_chip.$mode.sdc]
puts "SDC  $mode: $clocks clocks from $sdc"
