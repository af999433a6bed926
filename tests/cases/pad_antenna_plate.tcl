# ------------------------------------------------------------------------------
# pad_antenna_plate.tcl   Bad input for the pad input antenna check
# ------------------------------------------------------------------------------

# Writes a copy of a routed database in which the three output pad nets with
# the shortest pin spans break the pad input antenna limits. The shortest
# gets a 26 um square Metal2 plate (a patch rectangle, which the wire path
# iterator does not return); with the pad's own c2p metal its ratio is
# about 205, without it about 188. The next gets a folded Metal2 wire of
# about 800 um2, and the third a chain of 1995 single-cut Via2 (72 um2 of
# cut, a via ratio of about 20.2 with the pad's own cuts). A fourth net gets
# the same 20 by 25 um Metal2 plate twice, which must count once (ratio
# about 157, twice the plate would be about 294). `make pad-antenna-fault`
# expects scripts/pad_input_antenna.py to fail on exactly the first three.
#
# Environment: FAULT_ROUTED (routed database), FAULT_OUT (database to write).

foreach name {FAULT_ROUTED FAULT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "pad_antenna_plate: $name is not set"
        exit 1
    }
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_ROUTED)
set block [[$db getChip] getBlock]
set metal2 [[$db getTech] findLayer Metal2]
set dbu [$block getDbUnitsPerMicron]

# Routed c2p nets, shortest pin span first
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut16mA"} {
        continue
    }
    set iterm [$inst findITerm c2p]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set span [$net getTermBBox]
    lappend candidates [list [expr {[$span dx] + [$span dy]}] $net $iterm]
}
if {[llength $candidates] < 4} {
    puts "pad_antenna_plate: fewer than four routed c2p nets"
    exit 1
}
set candidates [lsort -integer -index 0 $candidates]

# Wire starts at the c2p pin, heading for the die centre
proc pin_start {iterm} {
    set box [$iterm getBBox]
    set die [[$iterm getBlock] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step_x [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? 1 : -1}]
    set step_y [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? 1 : -1}]
    return [list $x $y $step_x $step_y]
}

# Plate
lassign [lindex $candidates 0] span plate_net plate_iterm
lassign [pin_start $plate_iterm] x y
set half [expr {13 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$plate_net getWire]
$encoder newPath $metal2 ROUTED
$encoder addPoint $x $y
$encoder addRect [expr {-$half}] [expr {-$half}] $half $half
$encoder end
puts "pad_antenna_plate: [$plate_net getName] given a 26 um Metal2 plate at ($x, $y)"

# Folded wire: 16 legs of 250 um at 2 um pitch, default width
lassign [lindex $candidates 1] span fold_net fold_iterm
lassign [pin_start $fold_iterm] x y step_x step_y
set leg [expr {250 * $dbu * $step_x}]
set pitch [expr {2 * $dbu * $step_y}]
set encoder [odb::dbWireEncoder]
$encoder append [$fold_net getWire]
$encoder newPath $metal2 ROUTED
$encoder addPoint $x $y
for {set index 0} {$index < 16} {incr index} {
    if {$index % 2 == 0} {
        $encoder addPoint [expr {$x + $leg}] $y
    } else {
        $encoder addPoint $x $y
    }
    if {$index < 15} {
        set y [expr {$y + $pitch}]
        $encoder addPoint [expr {$index % 2 == 0 ? $x + $leg : $x}] $y
    }
}
$encoder end
puts "pad_antenna_plate: [$fold_net getName] given a folded Metal2 wire of 16 legs of 250 um"

# Via chain: rows of 100 vias at 0.5 um, 2 um apart
set via [[$db getTech] findVia Via2_XX]
if {$via eq "NULL"} {
    puts "pad_antenna_plate: no tech via Via2_XX"
    exit 1
}
lassign [lindex $candidates 2] span chain_net chain_iterm
lassign [pin_start $chain_iterm] x y step_x step_y
set encoder [odb::dbWireEncoder]
$encoder append [$chain_net getWire]
$encoder newPath $metal2 ROUTED
$encoder addPoint $x $y
for {set index 0} {$index < 1995} {incr index} {
    $encoder addTechVia $via
    if {$index % 100 == 99} {
        set y [expr {$y + 2 * $dbu * $step_y}]
        set step_x [expr {-$step_x}]
    } else {
        set x [expr {$x + $dbu / 2 * $step_x}]
    }
    $encoder addPoint $x $y
}
$encoder end
puts "pad_antenna_plate: [$chain_net getName] given a chain of 1995 Via2"

# Overlapping plates
lassign [lindex $candidates 3] span overlap_net overlap_iterm
lassign [pin_start $overlap_iterm] x y
set encoder [odb::dbWireEncoder]
$encoder append [$overlap_net getWire]
foreach copy {1 2} {
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {-10 * $dbu}] [expr {-12 * $dbu}] [expr {10 * $dbu}] [expr {13 * $dbu}]
}
$encoder end
puts "pad_antenna_plate: [$overlap_net getName] kept within limits, one 20 by 25 um Metal2 plate drawn twice"

odb::write_db $db $::env(FAULT_OUT)
puts "pad_antenna_plate: written to $::env(FAULT_OUT)"
