# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

set repo_root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_OUT) [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : [file join $repo_root build flow]}]
source [file join $repo_root flow stages common.tcl]
source [file join $repo_root flow stages scan_groups.tcl]

set placed_file    [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : [file join $flow_out 3_4_place.odb]}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : [file join $flow_out 2_1_floorplan.odb]}]
set chains_file    [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : [file join $flow_out scan_chains.txt]}]

set failures 0

# Each item prints PASS or FAIL with its figure. An item that cannot be
# evaluated fails with the error.
proc item {name body} {
    if {[catch {uplevel 1 $body} result]} {
        puts [format "FAIL  %-34s %s" $name [lindex [split $result "\n"] 0]]
        incr ::failures
    } elseif {[lindex $result 0] eq "ok"} {
        puts [format "PASS  %-34s %s" $name [lrange $result 1 end]]
    } else {
        puts [format "FAIL  %-34s %s" $name [lrange $result 1 end]]
        incr ::failures
    }
}

proc area_of {master} {
    return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 53.0
set utilization_margin 2.0
set chain_count        6
set chain_spread       0.02

set halo_pin(RM_IHPSG13_1P_512x64_c2_bm_bist) 45.0
set halo_pin(RM_IHPSG13_2P_256x16_c2_bm_bist) 50.0
set halo_pin(RM_IHPSG13_2P_256x32_c2_bm_bist) 50.0
set halo_side 10.0

set pinout(south) {IOVSS spi_sclk spi_cs_n spi_mosi spi_miso VDD rst_n test_mode scan_en
                   IOVDD scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                   VSS scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set pinout(east)  {IOVSS map_data[0] map_data[1] map_data[2] IOVDD map_data[3] map_data[4]
                   map_data[5] VDD map_data[6] map_data[7] map_clk map_valid map_data[8]
                   map_data[9] VSS map_data[10] map_data[11] map_data[12] IOVSS map_data[13]
                   map_data[14] map_data[15] IOVDD IOVSS}
set pinout(north) {VDD VSS VDD VSS clk_core}
set pinout(west)  {IOVSS cam_data[0] cam_data[1] cam_data[2] cam_data[3] cam_data[4]
                   cam_data[5] VDD cam_fval cam_clk cam_lval VSS cam_data[6] cam_data[7]
                   cam_data[8] cam_data[9] cam_data[10] cam_data[11] IOVDD}
set supply_kind(sg13g2_IOPadVdd)   VDD
set supply_kind(sg13g2_IOPadVss)   VSS
set supply_kind(sg13g2_IOPadIOVdd) IOVDD
set supply_kind(sg13g2_IOPadIOVss) IOVSS

# ------------------------------------------------------------------------------
# Floorplan utilization
# ------------------------------------------------------------------------------

item "utilization at the floorplan" {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set block [[$floorplan_db getChip] getBlock]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isCore]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    odb::dbDatabase_destroy $floorplan_db
    set figure [format "%.1f%% (target %.0f +- %.0f)" $utilization $target_utilization $utilization_margin]
    list [expr {abs($utilization - $target_utilization) <= $utilization_margin ? "ok" : "miss"}] $figure
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_libraries
if {[file extension $placed_file] eq ".def"} {
    read_lef $::orfs(TECH_LEF)
    read_lef $::orfs(SC_LEF)
    foreach lef $::orfs(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $placed_file
} else {
    read_db $placed_file
}
read_sdc $sdc_file
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

item "signal routing layers" {
    set tech [ord::get_db_tech]
    set low  [[$tech findLayer Metal1] getRoutingLevel]
    set high [[$tech findLayer TopMetal1] getRoutingLevel]
    set min_level [$block getMinRoutingLayer]
    set max_level [$block getMaxRoutingLayer]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] in [list $min_level $max_level]} {
            lappend names [$layer getName]
        }
    }
    list [expr {$min_level == $low && $max_level == $high ? "ok" : "miss"}] "[join $names ..] (Metal1..TopMetal1)"
}

item "every cell placed" {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    list [expr {$unplaced == 0 ? "ok" : "miss"}] "$unplaced unplaced"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            if {[regexp {u_line_ring/.*?(\d+)} $name -> ring]} {
                set role($inst) "ring $ring"
            } elseif {[string match *u_reference/* $name]} {
                set role($inst) reference
            }
        } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
            set role($inst) "pixel fifo"
        } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
            set role($inst) "map fifo"
        }
        if {[info exists role($inst)]} {
            set macro_of($role($inst)) $inst
        }
    }
}

item "macro set" {
    set wanted {"ring 0" "ring 1" "ring 2" "ring 3" "ring 4" reference "pixel fifo" "map fifo"}
    set missing [lmap name $wanted {expr {[info exists macro_of($name)] ? [continue] : $name}}]
    list [expr {[llength $macros] == 8 && ![llength $missing] ? "ok" : "miss"}] \
        "[llength $macros] macros[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
}

item "macro orientations" {
    set wrong {}
    foreach {name orient} {"ring 0" R0 "ring 1" R0 "ring 2" MX "ring 3" MX reference MX "ring 4" MX} {
        set actual [$macro_of($name) getOrient]
        if {$actual ne $orient} {
            lappend wrong "$name $actual (wants $orient)"
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] [expr {[llength $wrong] ? [join $wrong ", "] : "rows R0, MX, MX"}]
}

# Edges count as flush within a micron, which covers the site snapping
proc flush {a b} {
    return [expr {abs($a - $b) <= [microns 1.0]}]
}

item "macro rows" {
    set wrong {}
    foreach name {"ring 0" "ring 1"} {
        if {![flush [[$macro_of($name) getBBox] yMax] [$core yMax]]} {
            lappend wrong "$name off the north edge"
        }
    }
    foreach name {reference "ring 4"} {
        if {![flush [[$macro_of($name) getBBox] yMin] [$core yMin]]} {
            lappend wrong "$name off the south edge"
        }
    }
    foreach {west east} {"ring 0" "ring 1" "ring 2" "ring 3" reference "ring 4"} {
        if {[[$macro_of($west) getBBox] xMax] >= [[$macro_of($east) getBBox] xMin]} {
            lappend wrong "$west not west of $east"
        }
    }
    set middle [[$macro_of(ring\ 2) getBBox] yMin]
    if {!($middle > [[$macro_of(reference) getBBox] yMax] && $middle < [[$macro_of(ring\ 0) getBBox] yMin])} {
        lappend wrong "middle row not between the others"
    }
    if {[[$macro_of(ring\ 3) getBBox] xMax] >= [$core xMax] - [microns 160.0]} {
        lappend wrong "no 160 um channel east of ring 3"
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] [expr {[llength $wrong] ? [join $wrong ", "] : "three rows, channel east of ring 3"}]
}

item "fifo macros" {
    set wrong {}
    set pixel [$macro_of(pixel\ fifo) getBBox]
    set map   [$macro_of(map\ fifo) getBBox]
    if {![flush [$pixel xMin] [$core xMin]] || [$pixel yMin] <= [[$macro_of(reference) getBBox] yMax]
            || [$pixel yMax] >= [[$macro_of(ring\ 2) getBBox] yMin]} {
        lappend wrong "pixel fifo not at the west end of the south band"
    }
    if {![flush [$map xMax] [$core xMax]] || [$map yMin] <= [[$macro_of(ring\ 2) getBBox] yMax]
            || [$map yMax] >= [[$macro_of(ring\ 0) getBBox] yMin]} {
        lappend wrong "map fifo not at the east end of the north band"
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] [expr {[llength $wrong] ? [join $wrong ", "] : "pixel fifo west, map fifo east"}]
}

# Keep-out of a macro: its outline grown by the pin-side halo on the pin
# edge (bottom in R0, top in MX) and by the side halo elsewhere
proc keep_out {inst} {
    set box [$inst getBBox]
    set pin [microns $::halo_pin([[$inst getMaster] getName])]
    set side [microns $::halo_side]
    if {[$inst getOrient] eq "MX"} {
        return [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $side}] \
                     [expr {[$box xMax] + $side}] [expr {[$box yMax] + $pin}]]
    }
    return [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $pin}] \
                 [expr {[$box xMax] + $side}] [expr {[$box yMax] + $side}]]
}

item "macro keep-outs" {
    set intruders 0
    set example ""
    foreach macro $macros {
        lassign [keep_out $macro] x0 y0 x1 y1
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr intruders
                set example "[$inst getName] near [$macro getName]"
            }
        }
        foreach other $macros {
            if {$other ne $macro} {
                set box [$other getBBox]
                if {[$box xMin] < [[$macro getBBox] xMax] && [$box xMax] > [[$macro getBBox] xMin]
                        && [$box yMin] < [[$macro getBBox] yMax] && [$box yMax] > [[$macro getBBox] yMin]} {
                    incr intruders
                    set example "[$other getName] overlaps [$macro getName]"
                }
            }
        }
    }
    list [expr {$intruders ? "miss" : "ok"}] [expr {$intruders ? "$intruders cells inside, e.g. $example" : "no cell inside a halo"}]
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

proc pad_token {inst} {
    set master [[$inst getMaster] getName]
    if {[info exists ::supply_kind($master)]} {
        return $::supply_kind($master)
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                return [$bterm getName]
            }
        }
    }
    return "?[$inst getName]"
}

# Side of a pad from its place in the frame
proc pad_side {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set margin [microns 330.0]
    if {[$box yMin] < [$die yMin] + $margin && [$box yMax] <= [$die yMin] + $margin} { return south }
    if {[$box yMax] > [$die yMax] - $margin && [$box yMin] >= [$die yMax] - $margin} { return north }
    if {[$box xMin] < [$die xMin] + $margin && [$box xMax] <= [$die xMin] + $margin} { return west }
    if {[$box xMax] > [$die xMax] - $margin && [$box xMin] >= [$die xMax] - $margin} { return east }
    return none
}

set side_pads(north) {}
set side_pads(south) {}
set side_pads(east)  {}
set side_pads(west)  {}
set side_pads(none)  {}
set io_fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        set box [$inst getBBox]
        set side [pad_side $inst]
        set along [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
        lappend side_pads($side) [list $along $inst]
    } elseif {[string match sg13g2_Filler* $master]} {
        lappend io_fillers $inst
    }
}

foreach side {north west east south} {
    item "pads $side" {
        set found {}
        set order [lsort -integer -index 0 $side_pads($side)]
        foreach entry $order {
            lappend found [pad_token [lindex $entry 1]]
        }
        set wrong {}
        foreach inst [lmap entry $order {lindex $entry 1}] {
            set kind [pad_token $inst]
            if {$kind in {VDD VSS IOVDD IOVSS} && ![string match "*_${side}*" [$inst getName]]} {
                lappend wrong "[$inst getName] on the $side side"
            }
        }
        if {$found ne $pinout($side)} {
            for {set index 0} {$index < max([llength $found], [llength $pinout($side)])} {incr index} {
                if {[lindex $found $index] ne [lindex $pinout($side) $index]} {
                    lappend wrong "place $index holds [lindex $found $index], wants [lindex $pinout($side) $index]"
                    break
                }
            }
        }
        list [expr {[llength $wrong] ? "miss" : "ok"}] \
            [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $found] pads in pinout order"}]
    }
}

item "pads off the ring" {
    set count [llength $side_pads(none)]
    list [expr {$count ? "miss" : "ok"}] "$count pads on no side"
}

item "fillers beside supply pads" {
    set abutting {}
    foreach side {north west east south} {
        set order [lmap entry [lsort -integer -index 0 $side_pads($side)] {lindex $entry 1}]
        foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
            set supply [expr {[pad_token $first] in {VDD VSS IOVDD IOVSS} || [pad_token $second] in {VDD VSS IOVDD IOVSS}}]
            set a [$first getBBox]
            set b [$second getBBox]
            set touching [expr {$side in {north south} ? [$a xMax] == [$b xMin] : [$a yMax] == [$b yMin]}]
            if {$supply && $touching} {
                lappend abutting "[$first getName]|[$second getName]"
            }
        }
    }
    list [expr {[llength $abutting] ? "miss" : "ok"}] \
        [expr {[llength $abutting] ? "abutting: [join $abutting {, }]" : "no supply pad abuts another pad, [llength $io_fillers] I/O fillers"}]
}

item "corner cells" {
    set corners 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
            incr corners
        }
    }
    list [expr {$corners == 4 ? "ok" : "miss"}] "$corners corners"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Loads of a net, looking through the buffers that repair added
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[net_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Next chain element on a net: the SCD of a scan flop, or the D of a latch
# whose output goes on into the chain
proc chain_successor {net} {
    set found {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
            lappend found $inst
        } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
            set out [[$inst findITerm Q] getNet]
            if {$out ne "NULL" && [llength [chain_successor $out]] + [drives_scan_out $out] > 0} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Loads of a net seen through buffers and the test_mode gate in front of
# each scan output pad (an AND whose other input is test_mode)
proc end_loads {net} {
    set found {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            lappend found {*}[end_loads [[$inst findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_and2_} $master] && [[$iterm getMTerm] getName] eq "A"
                  && [net_source [[$inst findITerm B] getNet]] eq $::test_mode_net} {
            lappend found {*}[end_loads [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc drives_scan_out {net} {
    foreach iterm [end_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [[$iterm getMTerm] getName] eq "c2p"} {
            foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Source of a net, looking back through buffers
proc net_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

set sync_paths  [sync_instances [file join $::orfs(RESULTS_DIR) 1_2_yosys.v]]
set scan_enable [pad_core_net scan_en]
set test_mode_net [pad_core_net test_mode]
set undelayed   [pad_core_net clk_core]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        set root($inst) [clock_root [$inst findITerm CLK]]
    }
}

item "scan enable" {
    set wrong 0
    foreach flop $scan_flops {
        set net [[$flop findITerm SCE] getNet]
        if {$net eq "NULL" || [net_source $net] ne $scan_enable} {
            incr wrong
        }
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
            incr plain
        }
    }
    list [expr {$wrong || $plain ? "miss" : "ok"}] \
        "[llength $scan_flops] scan flops, $wrong without scan_en on SCE, $plain plain flops"
}

set ranks {}
foreach entry [rank_roots [lsort -unique [lmap flop $scan_flops {set root($flop)}]]] {
    dict set ranks [lindex $entry 1] [dict size $ranks]
}
set earliest [lindex [dict keys $ranks] 0]

set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    item "chain $chain trace" {
        set net [pad_core_net "scan_in\[$chain\]"]
        set out_pin [[pad_of_port "scan_out\[$chain\]"] findITerm c2p]
        set elements {}
        while {1} {
            set next [chain_successor $net]
            if {[llength $next] > 1} {
                error "chain forks after [llength $elements] elements"
            }
            if {![llength $next]} {
                break
            }
            set inst [lindex $next 0]
            if {[info exists seen($inst)]} {
                error "chain loops at [$inst getName]"
            }
            set seen($inst) $chain
            lappend elements $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                error "[$inst getName] drives nothing"
            }
        }
        set chain_elements($chain) $elements
        set ends [expr {$out_pin in [end_loads $net]}]
        set flops [llength [lmap inst $elements {expr {[is_scan_flop $inst] ? 1 : [continue]}}]]
        set chain_flops($chain) $flops
        list [expr {$ends && $flops ? "ok" : "miss"}] \
            "$flops flops, [expr {[llength $elements] - $flops}] latches[expr {$ends ? ", ends at scan_out\[$chain\]" : ", does not reach scan_out\[$chain\]"}]"
    }
}

item "every scan flop chained" {
    set loose 0
    foreach flop $scan_flops {
        if {![info exists seen($flop)]} {
            incr loose
        }
    }
    list [expr {$loose ? "miss" : "ok"}] "$loose of [llength $scan_flops] outside the chains"
}

item "chain lengths" {
    set lengths [lmap chain [lsort -integer [array names chain_flops]] {set chain_flops($chain)}]
    if {[llength $lengths] != $chain_count} {
        error "only [llength $lengths] chains traced"
    }
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {double($longest - $shortest) / $shortest}]
    list [expr {$spread <= $chain_spread ? "ok" : "miss"}] \
        [format "%s, spread %.2f%% (at most %.0f%%)" [join $lengths /] [expr {100 * $spread}] [expr {100 * $chain_spread}]]
}

# A latch sits between flops of different groups, on the launching
# group's clock, with its reset tied high
proc latch_ok {latch clock_root_wanted} {
    set reset [[$latch findITerm RESET_B] getNet]
    if {$reset eq "NULL"} {
        return 0
    }
    set driver [net_driver $reset]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]
            || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        return 0
    }
    return [expr {[clock_root [$latch findITerm GATE_N]] eq $clock_root_wanted}]
}

item "lockup latches" {
    set changes 0
    set misses {}
    foreach chain [lsort -integer [array names chain_elements]] {
        set last_flop ""
        set between {}
        foreach inst $chain_elements($chain) {
            if {![is_scan_flop $inst]} {
                lappend between $inst
                continue
            }
            if {$last_flop ne "" && $root($last_flop) ne $root($inst)} {
                incr changes
                if {[llength $between] != 1 || ![latch_ok [lindex $between 0] $root($last_flop)]} {
                    lappend misses "chain $chain at [$inst getName]"
                }
            }
            set last_flop $inst
            set between {}
        }
    }
    list [expr {[llength $misses] ? "miss" : "ok"}] \
        [expr {[llength $misses] ? "[llength $misses] of $changes group changes: [lindex $misses 0]" : "$changes group changes, each behind a latch"}]
}

item "chain heads" {
    set misses {}
    foreach chain [lsort -integer [array names chain_elements]] {
        set head [lindex $chain_elements($chain) 0]
        if {[is_scan_flop $head]} {
            if {$root($head) ne $earliest} {
                lappend misses "chain $chain starts in group [dict get $ranks $root($head)]"
            }
        } elseif {[net_source [[$head findITerm GATE_N] getNet]] ne $undelayed
                  || ![latch_ok $head [clock_root [$head findITerm GATE_N]]]} {
            lappend misses "chain $chain head latch not on the undelayed clock"
        }
    }
    list [expr {[llength $misses] ? "miss" : "ok"}] \
        [expr {[llength $misses] ? [join $misses ", "] : "earliest group or head latch, [dict size $ranks] groups"}]
}

item "chain tails" {
    set misses {}
    foreach chain [lsort -integer [array names chain_elements]] {
        set tail [lindex $chain_elements($chain) end]
        if {[is_sync_first_stage [$tail getName] $sync_paths]} {
            lappend misses "chain $chain ends on [$tail getName]"
        }
    }
    list [expr {[llength $misses] ? "miss" : "ok"}] \
        [expr {[llength $misses] ? [join $misses ", "] : "no chain ends on a synchronizer's first stage"}]
}

# A synchronizer's first stage may lead only into another scan flop: a
# lockup latch after it puts a second load on the node that may be
# metastable, which the sign-off crossings check rejects.
item "synchronizers ahead of latches" {
    set misses {}
    set stages 0
    foreach chain [lsort -integer [array names chain_elements]] {
        set elements $chain_elements($chain)
        for {set i 0} {$i < [llength $elements]} {incr i} {
            set inst [lindex $elements $i]
            if {![is_scan_flop $inst] || ![is_sync_first_stage [$inst getName] $sync_paths]} {
                continue
            }
            incr stages
            set next [lindex $elements [expr {$i + 1}]]
            if {$next ne "" && ![is_scan_flop $next]} {
                lappend misses "chain $chain: [$inst getName] ahead of latch [$next getName]"
            }
        }
    }
    if {!$stages} {
        error "no synchronizer first stage found in the chains"
    }
    list [expr {[llength $misses] ? "miss" : "ok"}] \
        [expr {[llength $misses] ? "[llength $misses] of $stages first stages: [lindex $misses 0]" : "$stages first stages, none ahead of a lockup latch"}]
}

item "hand-off chain file" {
    set handle [open $chains_file]
    set listed {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\d+)\s+(\d+)\s+\S+\s+\S+\s+(\S+)$} $line -> chain order name]} {
            dict lappend listed $chain $name
        }
    }
    close $handle
    set wrong {}
    foreach chain [lsort -integer [array names chain_elements]] {
        set names [lmap inst $chain_elements($chain) {$inst getName}]
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
            lappend wrong $chain
        }
    }
    list [expr {[llength $wrong] ? "miss" : "ok"}] \
        [expr {[llength $wrong] ? "chains [join $wrong ,] differ from [file tail $chains_file]" : "matches [file tail $chains_file]"}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
exit 0
