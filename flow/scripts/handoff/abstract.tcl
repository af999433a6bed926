# ------------------------------------------------------------------------------
# abstract.tcl   LEF abstract of the chip, checked against the bond pads
# ------------------------------------------------------------------------------

set design $::env(HANDOFF_DB)
set out    [file join $::env(HANDOFF_OUT) lef]
set pads   72

if {![file readable $design]} {
    error "no design $design"
}
read_db $design
file mkdir $out
set lef [file join $out dfp_chip.lef]
set raw [file join $out dfp_chip.raw.lef]
write_abstract_lef $raw

# ------------------------------------------------------------------------------
# Pin openings
# ------------------------------------------------------------------------------

# The abstract's obstructions take in the bond pads' own metal, so every pin
# lies under an obstruction of its layer. The pin shapes are cut out of the
# obstructions, which leaves the rest of the die obstructed as before.
proc subtract {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole a0 b0 a1 b1
    if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$b0 > $y0} { lappend pieces [list $x0 $y0 $x1 $b0] }
    if {$b1 < $y1} { lappend pieces [list $x0 $b1 $x1 $y1] }
    set low  [expr {max($y0, $b0)}]
    set high [expr {min($y1, $b1)}]
    if {$a0 > $x0} { lappend pieces [list $x0 $low $a0 $high] }
    if {$a1 < $x1} { lappend pieces [list $a1 $low $x1 $high] }
    return $pieces
}

proc lef_rect {rect} {
    return "     RECT  [join $rect { }] ;"
}

set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
set holes {}
set section ""
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^PIN\s} $line]} {
        set section pin
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        dict lappend holes $layer [list $x0 $y0 $x1 $y1]
    }
}

set channel [open $lef w]
set section ""
set cut 0
foreach line $lines {
    set trimmed [string trim $line]
    if {$trimmed eq "OBS"} {
        set section obs
    } elseif {[regexp {^LAYER\s+(\S+)} $trimmed -> layer]} {
    } elseif {$section eq "obs" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $trimmed -> x0 y0 x1 y1]} {
        set pieces [list [list $x0 $y0 $x1 $y1]]
        if {[dict exists $holes $layer]} {
            foreach hole [dict get $holes $layer] {
                set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
            }
        }
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
            incr cut
        }
        foreach piece $pieces {
            puts $channel [lef_rect $piece]
        }
        continue
    }
    puts $channel $line
}
close $channel
file delete $raw

# ------------------------------------------------------------------------------
# Bond pads in the database
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set bonds {}
foreach inst [$block getInsts] {
    if {[string match bondpad* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend bonds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $bonds] != $pads} {
    error "$design holds [llength $bonds] bond pads, expected $pads"
}

# ------------------------------------------------------------------------------
# Pins and obstructions in the LEF
# ------------------------------------------------------------------------------

set pin     ""
set section ""
set layer   ""
set size    ""
set ports   {}
set obstructions {}
set number 0
set channel [open $lef]
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        set section pin
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        if {$section eq "pin"} {
            lappend ports [list $pin $layer {*}$rect]
        } elseif {$section eq "obs"} {
            lappend obstructions [list $layer {*}$rect]
        } else {
            close $channel
            error "$lef line $number: a rectangle outside any pin or OBS"
        }
    }
}
close $channel

set failures {}
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {$size eq "" || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 ||
    abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
    lappend failures "SIZE '$size' is not the die's $die_size"
}

# Each bond pad carries exactly one port, on the pad's whole opening
set names {}
foreach bond $bonds {
    set covering [lsearch -all -exact [lmap port $ports {lrange $port 2 end}] $bond]
    if {[llength $covering] != 1} {
        lappend failures "bond pad at [lmap value $bond {expr {$value / double($dbu)}}] has [llength $covering] ports"
        continue
    }
    set port [lindex $ports [lindex $covering 0]]
    lappend names [lindex $port 0]
}
if {[llength $ports] != $pads} {
    lappend failures "[llength $ports] port shapes in the LEF, expected $pads"
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $names [$bterm getName]] < 0} {
        lappend failures "port [$bterm getName] has no pin on a bond pad"
    }
}

# No obstruction overlaps a pin on its own layer
foreach port $ports {
    lassign $port name layer x0 y0 x1 y1
    foreach obstruction $obstructions {
        lassign $obstruction obs_layer a0 b0 a1 b1
        if {$obs_layer eq $layer && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
            lappend failures "an obstruction on $layer covers pin $name"
            break
        }
    }
}
if {![llength $obstructions]} {
    lappend failures "the LEF has no obstructions"
}

# A LEF reader must take it
read_lef -library $lef
set master [[ord::get_db] findMaster dfp_chip]
if {$master eq "NULL"} {
    lappend failures "read_lef finds no macro dfp_chip"
} elseif {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend failures "read_lef finds [llength [$master getMTerms]] pins"
}

foreach failure $failures {
    puts "MISS  $failure"
}
if {[llength $failures]} {
    error "$lef failed [llength $failures] items"
}
set layers [lsort -unique [lmap obstruction $obstructions {lindex $obstruction 0}]]
puts "LEF  [llength $ports] ports of [llength [$block getBTerms]] pins on $pads bond pads,\
    [llength $obstructions] obstructions on [join $layers {, }], $cut of them cut around pins"
