# ------------------------------------------------------------------------------
# trunk_keepout.tcl   Keep an ECO's new wires off the tracks beside the trunks
# ------------------------------------------------------------------------------

# The clock trunks run on Metal5 at twice the default width (the clock_trunk
# rule of the tree stage). A detailed route on the routed database reads
# those wires back at less than their width: in run 19 the repair stage laid
# a new net on the next Metal5 track beside trunk_north_0_net for 72 um,
# 0.11 um from the trunk's edge against the layer's 0.21 um, and reported no
# violation, while the sign-off route check and the kit's M5.b and M5.e rules
# found it. For the length of an ECO's route, each straight trunk span on
# Metal5 gets an obstruction one default wire wide on each neighbouring
# track. It lies one track pitch from the span's centre line, so that it
# stands the layer's spacing clear of a trunk read at the default width.
#
# An obstruction must not come near any other shape on Metal5, or the
# router takes that shape for a fault and routes its net again: in the first
# trial one lay over a trunk's own one-track jog, and the router moved that
# trunk onto Metal3. Each obstruction is therefore cut back wherever a
# Metal5 shape of any net (a trunk's jogs and vias, other nets' wires and
# vias, the supply straps) comes within the layer's spacing of it, by
# clearance on each side, and only the pieces of at least min_piece remain.

namespace eval trunk_keepout {
    variable min_span  2.0
    variable clearance 0.6
    variable min_piece 1.0
}

# Metal5 shapes of every net as {net kind x1 y1 x2 y2}, kind being span
# (a horizontal wire of a net with a non-default rule), wire, via or strap
proc trunk_keepout::metal5_shapes {} {
    set block [ord::get_db_block]
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "Metal5"} {
                        lappend shapes [list [$net getName] strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    } elseif {[$box isVia]} {
                        lappend shapes [list [$net getName] strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            continue
        }
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                    if {"Metal5" in $layers} {
                        lappend shapes [list [$net getName] via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                    continue
                }
                if {[[$shape getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                set kind [expr {$ruled && [$shape getDX] > [$shape getDY] ? "span" : "wire"}]
                lappend shapes [list [$net getName] $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# x intervals of [lo, hi] left once the intervals in cuts are taken out
proc trunk_keepout::subtract {lo hi cuts} {
    set pieces [list [list $lo $hi]]
    foreach cut $cuts {
        lassign $cut c1 c2
        set next {}
        foreach piece $pieces {
            lassign $piece p1 p2
            if {$c2 <= $p1 || $c1 >= $p2} {
                lappend next $piece
                continue
            }
            if {$c1 > $p1} {
                lappend next [list $p1 $c1]
            }
            if {$c2 < $p2} {
                lappend next [list $c2 $p2]
            }
        }
        set pieces $next
    }
    return $pieces
}

# Obstructions on the two tracks beside each span; returns them
proc trunk_keepout::add {} {
    variable min_span
    variable clearance
    variable min_piece
    set block   [ord::get_db_block]
    set layer   [[ord::get_db_tech] findLayer Metal5]
    set pitch   [$layer getPitchY]
    set half    [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set clear   [ord::microns_to_dbu $clearance]
    set shortest [ord::microns_to_dbu $min_span]
    set smallest [ord::microns_to_dbu $min_piece]
    set shapes [metal5_shapes]

    set obstructions {}
    set nets {}
    set cut_count 0
    foreach span $shapes {
        lassign $span net kind x1 y1 x2 y2
        if {$kind ne "span" || $x2 - $x1 < $shortest} {
            continue
        }
        set centre [expr {($y1 + $y2) / 2}]
        foreach side {-1 1} {
            set low  [expr {$centre + $side * $pitch - $half}]
            set high [expr {$centre + $side * $pitch + $half}]
            # Shapes within the spacing of the strip, but for the spans on
            # this span's own centre line (the trunk that the strip guards)
            set cuts {}
            foreach shape $shapes {
                lassign $shape other other_kind s1 t1 s2 t2
                if {$other_kind eq "span" && $t1 == $y1 && $t2 == $y2} {
                    continue
                }
                if {$t2 + $spacing <= $low || $t1 - $spacing >= $high} {
                    continue
                }
                if {$s2 + $clear <= $x1 || $s1 - $clear >= $x2} {
                    continue
                }
                lappend cuts [list [expr {$s1 - $clear}] [expr {$s2 + $clear}]]
            }
            incr cut_count [llength $cuts]
            foreach piece [subtract [expr {$x1 + $clear}] [expr {$x2 - $clear}] $cuts] {
                lassign $piece p1 p2
                if {$p2 - $p1 < $smallest} {
                    continue
                }
                lappend obstructions [odb::dbObstruction_create $block $layer $p1 $low $p2 $high]
            }
        }
        dict set nets $net 1
    }
    if {![llength $obstructions]} {
        error "trunk_keepout: no Metal5 trunk span was found"
    }
    puts "Trunk keepout: [llength $obstructions] obstructions beside [dict size $nets] trunk nets,\
          cut back at $cut_count shapes"
    return $obstructions
}

proc trunk_keepout::remove {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "Trunk keepout: [llength $obstructions] obstructions removed"
}
