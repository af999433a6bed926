# ------------------------------------------------------------------------------
# perturb_trunk.tcl   Bad input for the trunk wire check
# ------------------------------------------------------------------------------

# Writes a copy of a routed database in which the first clock trunk net has
# a 2 um Metal5 stub more at its driving cell, as a router touching an
# untouched trunk would leave. `make check-trunk-fault` expects
# scripts/check_trunk_wires.py to fail on the copy.
#
# Environment: FAULT_ROUTED (routed database), FAULT_OUT (database to write).

foreach name {FAULT_ROUTED FAULT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "perturb_trunk: $name is not set"
        exit 1
    }
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_ROUTED)
set block [[$db getChip] getBlock]

set target ""
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
        set target $net
        break
    }
}
if {$target eq ""} {
    puts "perturb_trunk: no routed clock_trunk net"
    exit 1
}

# Stub at the driving cell's origin
set driver ""
foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    puts "perturb_trunk: [$target getName] has no driving cell"
    exit 1
}
lassign [$driver getLocation] x y
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath [[$db getTech] findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end

odb::write_db $db $::env(FAULT_OUT)
puts "perturb_trunk: [$target getName] given a Metal5 stub at ($x, $y), written to $::env(FAULT_OUT)"
