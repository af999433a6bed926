# ------------------------------------------------------------------------------
# late_port_register.tcl   Bad input for the port register skew item
# ------------------------------------------------------------------------------

# Writes a copy of the final database in which the first register behind
# spi_mosi takes its clock through four more delay cells, about 2 ns late
# at the slow corner. `make clock-tree-fault` expects
# scripts/clock_tree_check.sh to fail its listed port register item on the
# copy. The SPI registers are listed under [[timing.offset]], so sign-off's
# port skew item leaves them to that script.
#
# Environment: FAULT_DB (final database), FAULT_OUT (database to write).

foreach name {FAULT_DB FAULT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "late_port_register: $name is not set"
        exit 1
    }
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_DB)
set block [[$db getChip] getBlock]

# First flop behind the pad, through buffers and gates
set port spi_mosi
set net  ""
foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pin [$iterm getInst]
    if {[[$pin getMaster] isPad]} {
        set net [[$pin findITerm p2c] getNet]
    }
}
set flop ""
set nets [list $net]
while {$flop eq "" && [llength $nets]} {
    set next {}
    foreach net $nets {
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$flop ne "" || ![$iterm isInputSignal]} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set flop $inst
                }
                continue
            }
            if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
if {$flop eq ""} {
    puts "late_port_register: no register behind $port"
    exit 1
}

# Four delay cells ahead of its clock pin
set master [$db findMaster sg13g2_dlygate4sd3_1]
set clock_pin [$flop findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
foreach index {0 1 2 3} {
    set cell [odb::dbInst_create $block $master late_clock_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $net
    set previous $net
}
$clock_pin connect $previous

odb::write_db $db $::env(FAULT_OUT)
puts "late_port_register: [$flop getName] clocked through four delay cells, written to $::env(FAULT_OUT)"
