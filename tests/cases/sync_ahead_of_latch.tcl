# ------------------------------------------------------------------------------
# sync_ahead_of_latch.tcl   Bad input for check_floorplan's synchronizer item
# ------------------------------------------------------------------------------

# Writes a copy of the placed database in which one synchronizer's first
# stage leads into a lockup latch, the stitch that the sign-off crossings
# check rejected in run 11. The chain file names a synchronizer first stage
# S followed by a flop N in one chain, and a lockup latch L behind a flop in
# another; the scan inputs of N and L trade nets, so the two chains trade
# tails and S now drives L. `make check-floorplan-fault` runs the check on
# the copy and expects the item "synchronizers ahead of latches" to fail.
#
# Environment: FAULT_PLACED (placed database), FAULT_CHAINS (chain file),
# FAULT_NETLIST (synthesis netlist, for the synchronizer instances),
# FAULT_OUT (database to write).

set repo_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $repo_root flow stages scan_groups.tcl]

foreach name {FAULT_PLACED FAULT_CHAINS FAULT_NETLIST FAULT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sync_ahead_of_latch: $name is not set"
        exit 1
    }
}

set sync_paths [sync_instances $::env(FAULT_NETLIST)]
if {![llength $sync_paths]} {
    puts "sync_ahead_of_latch: no synchronizer in $::env(FAULT_NETLIST)"
    exit 1
}

# Chains as lists of {kind name}
set handle [open $::env(FAULT_CHAINS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+\d+\s+(\S+)\s+\S+\s+(\S+)$} $line -> chain kind name]} {
        dict lappend chains $chain [list $kind $name]
    }
}
close $handle

set sync_chain ""
set latch_chain ""
dict for {chain elements} $chains {
    for {set i 0} {$i + 1 < [llength $elements]} {incr i} {
        lassign [lindex $elements $i] kind name
        lassign [lindex $elements [expr {$i + 1}]] next_kind next_name
        if {$sync_chain eq "" && $kind eq "flop" && $next_kind eq "flop"
                && [is_sync_first_stage $name $sync_paths]} {
            set sync_chain $chain
            set sync_name $name
            set after_sync $next_name
        }
    }
}
dict for {chain elements} $chains {
    if {$chain eq $sync_chain} {
        continue
    }
    for {set i 1} {$i < [llength $elements]} {incr i} {
        lassign [lindex $elements $i] kind name
        if {$latch_chain eq "" && $kind eq "lockup"} {
            set latch_chain $chain
            set latch_name $name
        }
    }
}
if {$sync_chain eq "" || $latch_chain eq ""} {
    puts "sync_ahead_of_latch: no synchronizer stage followed by a flop, or no latch in another chain"
    exit 1
}

read_db $::env(FAULT_PLACED)
set block [ord::get_db_block]
proc inst_of {name} {
    set inst [$::block findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL"} {
        puts "sync_ahead_of_latch: $name is not in the database"
        exit 1
    }
    return $inst
}
set flop_pin  [[inst_of $after_sync] findITerm SCD]
set latch_pin [[inst_of $latch_name] findITerm D]
set flop_net  [$flop_pin getNet]
set latch_net [$latch_pin getNet]
$flop_pin disconnect
$latch_pin disconnect
$flop_pin connect $latch_net
$latch_pin connect $flop_net

puts "sync_ahead_of_latch: chain $sync_chain's $sync_name now drives latch $latch_name of chain $latch_chain"
write_db $::env(FAULT_OUT)
exit 0
