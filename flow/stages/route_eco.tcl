# ------------------------------------------------------------------------------
# route_eco.tcl   Slew and hold repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_root scripts clock_build.tcl]

set ::clock_tree_built 1
open_stage 5_5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction rewrites every wire in place, in connected order, and the
# detailed router misreads that form. A turn into a point with a wire
# extension becomes one diagonal segment (DRT-1010 at the truncated wire
# ends on SRAM and pad pins), and a run after two vias is read on the wrong
# layer. The parasitics therefore come from a session of their own, and
# this one reads them from file.
proc read_parasitics {stage} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::flow_out ${stage}_$corner.spef]
    }
}

proc report_slacks {title} {
    puts $title
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "  %-5s setup %7.3f ns   hold %7.3f ns   hold TNS %8.3f ns" $corner \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# The functional mode is timed here. The map bus stays out, and hold takes
# buffers, as in the other stages.
set_false_path -to [get_ports {map_data[*] map_valid}]
set_dont_use {sg13g2_dlygate*}
read_parasitics 5_5_route
report_slacks "5_5_route, extracted"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Cells are compared by name, master and place: the repair's trial moves
# can replace an instance object with a new one of the same name.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Names of this stage's cells follow those of an earlier run of it on the
# same database, as revision 2's repair on release 1.0's cells: the index
# after the highest of a prefix already there, or 0 where there is none
proc next_index {pattern} {
    set next 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> index]} {
            set next [expr {max($next, $index + 1)}]
        }
    }
    return $next
}

proc changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name] || [dict get $::before $name] ne [cell_state $inst]} {
            dict set changed $inst 1
        }
    }
    return $changed
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------

# The global route's 25% margins did not cover detailed routing everywhere
# (SRAM data pins at 0.68 ns against their 0.595 ns limit, three nets at
# 341 fF against 300), so the repair runs again on the extracted wires.
repair_design -slew_margin 10 -cap_margin 10

# Clock pins
# Sign-off holds every clock pin to 150 ps at the typical corner. A pin
# whose slew comes from its wire keeps most of it at that corner (a trial
# build after run 11: 258 ps slow, 212 ps typical behind a sg13g2_buf_16
# over 215 um), so pins over 180 ps at the slow corner are repaired. A
# leaf driven by a smaller buffer gets a sg13g2_buf_16 for its driver.
# Otherwise, as behind a sg13g2_buf_16 or a delay cell (run 11: a delay
# cell 324 um from its one clock pin gave 225 ps), a sg13g2_buf_8 beside
# the slow pins drives them.
set clock_slew_limit 0.18
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $clock_slew_limit} {
        continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [string match *BTerm* $driver]} {
        puts "Clock pin [get_full_name $pin] at [format %.3f $slew] ns has no cell driver"
        continue
    }
    puts [format "Clock pin %s at %.3f ns" [get_full_name $pin] $slew]
    dict lappend slow_pins [$driver getInst] $iterm
}
set upsized 0
set clock_buffered 0
set clock_first [next_index {^slew_clock_(\d+)$}]
dict for {inst pins} $slow_pins {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
        $inst swapMaster $strong_buffer
        incr upsized
    } else {
        lassign [centroid $pins] x y
        set net [[lindex $pins 0] getNet]
        set name slew_clock_[expr {$clock_first + $clock_buffered}]
        move_pins $pins [clock_buffer $name sg13g2_buf_8 $x $y $net]
        incr clock_buffered
        puts "Clock pins behind [$inst getName] ($master): [llength $pins] moved to $name"
    }
}
puts "Clock drivers upsized: $upsized, buffers added: $clock_buffered"

# ------------------------------------------------------------------------------
# Hold in the functional mode
# ------------------------------------------------------------------------------

# repair_timing stops after its second pass: the trial buffers that it backs
# out are taken off its count of inserted buffers, which then shows no gain
# (8 reported for 709 new cells). It is run again while it adds cells.
set hold_margin 0.05
foreach round {1 2 3 4 5} {
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin
    if {[llength [$block getInsts]] == $count} {
        break
    }
}

# ------------------------------------------------------------------------------
# Hold in the other modes
# ------------------------------------------------------------------------------

# BIST, shift and capture were repaired on the global route and lost up to
# 0.27 ns of hold to the extracted wires at the fast corner. Their slacks
# come from sessions of one mode and corner on the same parasitics. A short
# endpoint gets delay cells in front of it once, since this session cannot
# time those modes again. The cells are sized at the slow corner, where
# they are about 2.5 times slower than at the fast one.
set mode_target 0.1
set fast_to_slow 2.5
set other_hold {}
set other_setup {}
foreach mode {bist shift capture} {
    foreach corner {slow fast} {
        set table [file join $flow_out eco_slack_${mode}_$corner.tsv]
        set channel [open $table]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        if {![llength $lines]} {
            error "$table is empty"
        }
        foreach line $lines {
            lassign [split $line "\t"] name hold setup
            if {$hold ne "NA"} {
                set need [expr {$mode_target - $hold}]
                if {$corner eq "fast"} {
                    set need [expr {$fast_to_slow * $need}]
                }
                if {![dict exists $other_hold $name] || $need > [dict get $other_hold $name]} {
                    dict set other_hold $name $need
                }
            }
            if {$setup ne "NA" && (![dict exists $other_setup $name] || $setup < [dict get $other_setup $name])} {
                dict set other_setup $name $setup
            }
        }
    }
}

# Pins by name: names hold brackets, which get_pins reads as patterns
set pin_by_name {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    dict set pin_by_name [get_full_name $pin] $pin
}

# Macro inputs
# Sign-off holds the SRAM inputs to 0.595 ns of slew at the slow corner.
# repair_design times the nets it makes without wires, and run 11 kept nine
# SRAM pins over the limit after it (A_DIN[10] at 0.94 ns, its driver far
# from the macro). A pin above 0.5 ns gets a sg13g2_buf_4 beside it, where
# its setup slack in every mode pays for the cell.
set macro_buffered 0
set macro_skipped 0
set macro_first [next_index {^slew_eco_(\d+)$}]
dict for {name pin} $pin_by_name {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {![[[$iterm getInst] getMaster] isBlock] || [get_property $pin is_clock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.5} {
        continue
    }
    set room [get_property $pin slack_max]
    if {$room eq ""} {
        set room 1e9
    }
    if {[dict exists $other_setup $name]} {
        set room [expr {min($room, [dict get $other_setup $name])}]
    }
    if {$room < 0.3} {
        puts [format "Macro pin %s at %.3f ns of slew, setup leaves %.3f ns" $name $slew $room]
        incr macro_skipped
        continue
    }
    lassign [pin_point $iterm] x y
    move_pins [list $iterm] [clock_buffer slew_eco_[expr {$macro_first + $macro_buffered}] sg13g2_buf_4 $x $y [$iterm getNet]]
    incr macro_buffered
    puts [format "Macro pin %s at %.3f ns of slew buffered" $name $slew]
}
puts "Macro inputs: $macro_buffered buffered, $macro_skipped left"

set ::balance_count [expr {max(0, [next_index {^hold_(?:mode|eco)_(\d+)$}] - 1)}]
set ::pad_share 1.0
set mode_inserted 0
set mode_skipped 0
dict for {name need} $other_hold {
    if {$need <= 0.0} {
        continue
    }
    if {![dict exists $pin_by_name $name]} {
        error "mode slack table names $name, which this database lacks"
    }
    set pin [dict get $pin_by_name $name]
    set room [get_property $pin slack_max]
    if {$room eq ""} {
        set room 1e9
    }
    if {[dict exists $other_setup $name]} {
        set room [expr {min($room, [dict get $other_setup $name])}]
    }
    if {$room < $need + $hold_margin} {
        puts [format "Mode hold at %s needs %.3f ns, setup leaves %.3f ns" $name $need $room]
        incr mode_skipped
        continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    incr mode_inserted [insert_delay hold_mode [$iterm getNet] [list $iterm] $need]
    if {[dict exists $other_setup $name]} {
        dict set other_setup $name [expr {[dict get $other_setup $name] - $need}]
    }
}
puts "Other modes: $mode_inserted delay cells, $mode_skipped endpoints left short"

# ------------------------------------------------------------------------------
# Endpoints left short
# ------------------------------------------------------------------------------

# The repair gives up on some endpoints in every round, such as a D pin
# 0.35 ns short with 7.8 ns of setup slack. As in the mode stages, each
# gets delay cells in front of it for twice the margin, sized at the slow
# corner and measured again after each round, where its setup slack in
# every mode can pay for them.
set endpoints [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"]
foreach round {1 2 3 4} {
    set inserted 0
    foreach pin $endpoints {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $hold_margin || [get_property $pin is_clock]} {
            continue
        }
        set delay [expr {2 * $hold_margin - $slack}]
        set setup [get_property $pin slack_max]
        if {$setup eq ""} {
            continue
        }
        set name [get_full_name $pin]
        if {[dict exists $other_setup $name]} {
            set setup [expr {min($setup, [dict get $other_setup $name])}]
        }
        if {$setup < $delay + $hold_margin} {
            continue
        }
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {[[$iterm getMTerm] getName] ni {D SCD}} {
            continue
        }
        incr inserted [insert_delay hold_eco [$iterm getNet] [list $iterm] $delay]
        if {[dict exists $other_setup $name]} {
            dict set other_setup $name [expr {[dict get $other_setup $name] - $delay}]
        }
    }
    puts "Endpoint round $round: $inserted delay cells"
    if {!$inserted} {
        break
    }
}
foreach net [$block getNets] {
    if {[regexp {^(hold_(eco|mode)|slew_eco)_} [$net getName]]} {
        $net setSigType SIGNAL
    }
}

report_slacks "Repaired, new nets unextracted"

set changed [changed_cells]
puts "ECO: [dict size $changed] new or resized cells"
if {![dict size $changed]} {
    puts "ECO: nothing to repair, 5_5_route is copied unchanged"
    file copy -force [file join $flow_out 5_5_route.odb] [file join $flow_out 5_6_eco.odb]
    exit
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only the changed cells move: the others are locked while the legalizer runs
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_cells]
puts "ECO: [dict size $changed] cells new, resized or moved"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net on a changed cell loses its wires and is routed again
set touched {}
dict for {inst flag} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
dict for {net flag} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
connect_supplies

set drc_report [file join $flow_out drc_eco.rpt]
set route_args [list -output_drc $drc_report -droute_end_iter 12 -verbose 1]

# Revision 2 keeps the new wires off the tracks beside the clock trunks
# (ECO_TRUNK_KEEPOUT names eco/scripts/trunk_keepout.tcl, which says why).
# Release 1.0 was routed and signed off without it, and is built as released.
set keepout {}
if {[info exists ::env(ECO_TRUNK_KEEPOUT)]} {
    source $::env(ECO_TRUNK_KEEPOUT)
    set keepout [trunk_keepout::add]
}
detailed_route {*}$route_args

# Long rerouted nets can break the antenna rule again. The repair takes
# the wires off each net that it gives diodes, so the router lays it again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
    incr rounds
}
if {[llength $keepout]} {
    trunk_keepout::remove $keepout
}
connect_supplies

# The clock trunk nets keep their wires: the Makefile's trunk check
# (scripts/check_trunk_wires.py) fails the stage otherwise.

# Checks
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations} {
    error "detailed route left $violations violations, see $drc_report"
}
set antennas [check_antennas]
if {$antennas} {
    error "$antennas nets break the antenna rule after $rounds repairs"
}

save_stage 5_6_eco
