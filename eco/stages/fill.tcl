# ------------------------------------------------------------------------------
# fill.tcl   Released fillers restored around the ECO's cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow stages common.tcl]

set ::clock_tree_built 1
open_stage 5_6_eco
set block [ord::get_db_block]
set db    [ord::get_db]

# Occupied spans of each row
set spans {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getPlacementStatus] eq "NONE" || ![string match CORE* $type] || $type eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}
dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
}

proc overlaps {y x_min x_max} {
    if {![dict exists $::spans $y]} {
        return 0
    }
    set list [dict get $::spans $y]
    set low 0
    set high [llength $list]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $list $middle 1] <= $x_min} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    return [expr {$low < [llength $list] && [lindex $list $low 0] < $x_max}]
}

# Released fillers back in place, where no new or moved cell stands
set kept 0
set dropped 0
set channel [open [file join $flow_out start_fillers.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name master x y orient
    set cell [$db findMaster $master]
    if {[overlaps $y $x [expr {$x + [$cell getWidth]}]]} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
}
close $channel
puts "Fill: $kept released fillers kept, $dropped displaced"

# Plain fill only, as in the release: the kit's decap cells break M1.b
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

save_stage 5_7_fill
