# ------------------------------------------------------------------------------
# check_trunk_wires.tcl   Clock trunk wires unchanged across a stage
# ------------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_trunk_wires.tcl, with TRUNK_BEFORE and
# TRUNK_AFTER set to two databases. Every clock trunk net (non-default rule
# clock_trunk) whose pins kept their cells, masters and places must keep its
# wire element for element.

foreach name {TRUNK_BEFORE TRUNK_AFTER} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL  trunk wires: $name names no database"
        exit 1
    }
}

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Raw wire elements, opcode and operand
proc wire_elements {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set elements {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend elements [$wire getOpcode $index]:[$wire getData $index]
    }
    return $elements
}

proc pin_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                           [[$iterm getMTerm] getName]]
    }
    return [lsort $cells]
}

set before [load_block $::env(TRUNK_BEFORE)]
set after  [load_block $::env(TRUNK_AFTER)]

# Compare
set trunks 0
set touched 0
set changed {}
foreach net [$before getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    incr trunks
    set name [$net getName]
    set other [$after findNet $name]
    if {$other eq "NULL"} {
        lappend changed "$name: missing after the stage"
        continue
    }
    if {[pin_cells $net] ne [pin_cells $other]} {
        incr touched
        continue
    }
    set old [wire_elements $net]
    set new [wire_elements $other]
    if {$old eq $new} {
        continue
    }
    set first 0
    while {$first < [llength $old] && [lindex $old $first] eq [lindex $new $first]} {
        incr first
    }
    lappend changed [format "%s: %d wire elements, %d before, first difference at element %d (%s against %s)" \
        $name [llength $new] [llength $old] $first \
        [lrange $new $first [expr {$first + 3}]] [lrange $old $first [expr {$first + 3}]]]
}

if {!$trunks} {
    puts "FAIL  trunk wires: no net with the clock_trunk rule in $::env(TRUNK_BEFORE)"
    exit 1
}
foreach line $changed {
    puts "  changed $line"
}
if {[llength $changed]} {
    puts "FAIL  trunk wires: [llength $changed] of $trunks trunk nets changed with no cell change on them"
    exit 1
}
puts "PASS  trunk wires: [expr {$trunks - $touched}] of $trunks trunk nets unchanged, $touched with changed cells not compared"
