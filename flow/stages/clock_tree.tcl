# ------------------------------------------------------------------------------
# clock_tree.tcl   Clock trunks, leaf trees, balance and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_root scripts clock_build.tcl]

open_stage 3_4_place

set block [ord::get_db_block]
set ::balance_count 0
set split_count 0

# ------------------------------------------------------------------------------
# Test enables
# ------------------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode constant, so the
# placement repair left their nets unbuffered (5,029 and 47 loads). With
# the case analysis lifted they get their fanout trees here.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# scan_en tree
# Shift and capture time scan_en from the falling edge of clk_core. The
# fanout tree that repair_design builds for it from sg13g2_buf_1, about
# 1 ns a level over its long wires, put the stagger select latches 6.2 ns
# behind the pin at the global route's slow corner, where the tester's
# 6 ns of settling leave about 5.9 ns. Every buffer of the tree takes
# sg13g2_buf_4 (3.5 ns in a trial on the same database).
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set level_nets [list [pad_core_net scan_en]]
set upsized 0
while {[llength $level_nets]} {
    set next_nets {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} $master]} {
                continue
            }
            if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
                $inst swapMaster $strong_buffer
                incr upsized
            }
            lappend next_nets [[$inst findITerm X] getNet]
        }
    }
    set level_nets $next_nets
}
puts "scan_en tree: $upsized buffers now sg13g2_buf_4"

detailed_placement

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Twice the default width on Metal5, where the long trunk spans run.
# TopMetal1 is already eight times as wide, and any rule on it kept the
# global router from converging on this floorplan. The spacing stays the
# layer's own: with twice the spacing the detailed router, reading the
# routed trunk back in the ECO, took its one-track jogs for spacing faults
# of the net with itself and rerouted those spans (run 14).
create_ndr -name clock_trunk -width {Metal5 0.42} -spacing {Metal5 0.21}
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc trunk_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[regexp {^trunk_} [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The macros leave their nets before the trees are built and are tapped
# again once the registers are balanced, ahead of them by macro_advance.
set macro_advance 0.8
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend macro_pins [list $inst [[$iterm getNet] getName]] $iterm
        }
    }
}
dict for {key iterms} $macro_pins {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# clk_core trunk
# ------------------------------------------------------------------------------

# From the pad at the northeast corner the trunk splits three ways: west
# along the north band and down over ring 2, south through the channel at
# the middle row's east end, and a short tap in the north band. Every
# buffer point lies in a row band, never over a macro or its halo.
set core_pad_net [pad_core_net clk_core]
set core_loads   [net_loads $core_pad_net]

set root_net   [buffer_chain trunk_root $core_pad_net {{1990 2185}}]
set north_net  [buffer_chain trunk_north $root_net {{1700 1910}}]
set west_net   [buffer_chain trunk_west $root_net {{1340 1910} {720 1910} {720 1300} {720 1000}}]
set east_net   [buffer_chain trunk_east $root_net {{2040 1650} {2040 1360} {1700 850}}]
set middle_net [buffer_chain trunk_middle $east_net {{1150 900}}]

set taps [list $north_net {1700 1910} $east_net {1700 850} $middle_net {1150 900} $west_net {720 1000}]

proc nearest_tap {iterm} {
    lassign [pin_point $iterm] x y
    set best ""
    foreach {net point} $::taps {
        lassign $point tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Branch buffers
# Each stagger cell takes its three clock inputs from a buffer of its own,
# and so do the BIST switch's flops on the undelayed clock. Balance delay
# goes in front of these buffers. Lockup latches and the test inputs of
# the clock muxes hang on the taps directly.
array unset ::branch_buffer
set core_branches {}
set stagger_pins {}
set switch_flops {}
foreach iterm $core_loads {
    set name [[$iterm getInst] getName]
    if {[regexp {^(.*g_core\\?\[(\d)\\?\]\.u_stagger)/} $name -> cell group]} {
        dict lappend stagger_pins $group $iterm
    } elseif {[regexp {^sg13g2_sdfrbp} [[[$iterm getInst] getMaster] getName]]} {
        lappend switch_flops $iterm
    } else {
        move_pins [list $iterm] [nearest_tap $iterm]
    }
}
dict for {group iterms} $stagger_pins {
    lassign [centroid $iterms] x y
    set name branch_core_$group
    set net [clock_buffer $name sg13g2_buf_8 $x $y [nearest_tap [lindex $iterms 0]]]
    move_pins $iterms $net
    set ::branch_buffer($name) 1
    lappend core_branches $name
}
lassign [centroid $switch_flops] x y
set net [clock_buffer branch_core_switch sg13g2_buf_4 $x $y [nearest_tap [lindex $switch_flops 0]]]
move_pins $switch_flops $net
set ::branch_buffer(branch_core_switch) 1
lappend core_branches branch_core_switch

# ------------------------------------------------------------------------------
# cam_clk trunk and camera branches
# ------------------------------------------------------------------------------

# The pad feeds the camera pin mux below the pixel FIFO and, across the
# south band, the map clock replica at the east side.
set camera_pad_net [pad_core_net cam_clk]
set camera_net [buffer_chain trunk_camera $camera_pad_net {{380 1150}}]
set replica_pin [[$block findInst u_core/u_clock_reset/u_map_replica/u_pin_mux] findITerm A0]
set pin_mux_pin [[$block findInst u_core/u_clock_reset/u_camera_pin_mux/u_mux] findITerm A0]
move_pins [list $pin_mux_pin] $camera_net
set replica_net [buffer_chain trunk_replica $camera_net {{1000 1150} {1480 1290}}]
move_pins [list $replica_pin] $replica_net

# Camera pin clock: its flops get a branch buffer, the BIST switch stays
# on the mux output.
set pin_clock_net [[[$block findInst u_core/u_clock_reset/u_camera_pin_mux/u_mux] findITerm X] getNet]
set pin_flops {}
foreach iterm [net_loads $pin_clock_net] {
    if {[regexp {^sg13g2_sdfrbp} [[[$iterm getInst] getMaster] getName]]} {
        lappend pin_flops $iterm
    }
}
lassign [centroid $pin_flops] x y
set net [clock_buffer branch_camera_pin sg13g2_buf_4 $x $y $pin_clock_net]
move_pins $pin_flops $net
set ::branch_buffer(branch_camera_pin) 1

# Camera root: the west half stays beside the stagger cell, the east half
# (map FIFO read side and map output) is reached by a trunk across the
# south band and up the channel.
set camera_root_net [[[$block findInst u_core/u_clock_reset/u_camera_stagger/u_mux] findITerm X] getNet]
set camera_west {}
set camera_east {}
foreach iterm [net_loads $camera_root_net] {
    lassign [pin_point $iterm] x y
    if {$x < 1200} {
        lappend camera_west $iterm
    } else {
        lappend camera_east $iterm
    }
}
lassign [pin_point [[$block findInst u_core/u_clock_reset/u_camera_stagger/u_mux] findITerm X]] x y
set net [clock_buffer branch_camera_west sg13g2_buf_8 $x $y $camera_root_net]
move_pins $camera_west $net
set ::branch_buffer(branch_camera_west) 1
set link_net [buffer_chain trunk_camera_east $camera_root_net [list [list $x $y] {1300 1150} {2030 1350}]]
set net [clock_buffer branch_camera_east sg13g2_buf_8 2030 1500 $link_net]
move_pins $camera_east $net
set ::branch_buffer(branch_camera_east) 1
set camera_branches {branch_camera_west branch_camera_east branch_camera_pin}

# Root buffers
# A core or SPI stagger mux (mux2_1) drives one strong buffer beside it and
# nothing else, so that its delay does not follow the size of its tree.
set stagger_root {}
foreach inst [$block getInsts] {
    if {![regexp {(\.u|u_spi)_stagger/u_mux$} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set loads [net_loads [$output getNet]]
    lassign [pin_point $output] x y
    set name root_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set net [clock_buffer $name sg13g2_buf_16 $x $y [$output getNet]]
    move_pins $loads $net
    dict set stagger_root [[$output getNet] getName] $net
}

# SPI functional clock delay
# spi_mosi and spi_cs_n arrive 16 ns after the falling edge. In capture
# mode the same inputs are held against clk_core, which reaches the SPI
# registers 1.3 ns after the pad at the fast corner, and the hold delay
# that this puts on them costs 2.8 ns at the slow corner, more than the
# functional budget leaves. Twelve buffers (about 1.2 ns at the slow
# corner) ahead of the test mux's functional input delay spi_sclk alone,
# so the test modes, which take clk_core through the other input, keep
# their latency. MISO has 16 ns to spare on its own budget.
set spi_mux [$block findInst u_core/u_clock_reset/u_spi_mux/u_mux]
set spi_pin [$spi_mux findITerm A0]
lassign [pin_point $spi_pin] x y
set net [$spi_pin getNet]
foreach index {0 1 2 3 4 5 6 7 8 9 10 11} {
    set net [clock_buffer spi_sclk_delay_$index sg13g2_buf_2 $x $y $net]
}
move_pins [list $spi_pin] $net

foreach net [trunk_nets] {
    $net setNonDefaultRule $trunk_rule
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# A tree for every net below a branch buffer or a stagger cell that clocks
# registers or gates. Gated nets are listed too, or they get no tree.
set leaf_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *BTerm* $driver] || [regexp {^trunk_} [$net getName]]} {
        continue
    }
    set clocked 0
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
            incr clocked
        }
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$clocked >= 2 && [regexp {^sg13g2_(buf|mux2|s?lgcp)} $master]} {
        lappend leaf_nets [$net getName]
    }
}

# Band split
# The tree builder's leaves took sinks from both logic bands, 800 um apart
# across the middle macro row. A net with loads on both sides gets one
# buffer per side beside its driver, and each side a tree of its own.
set middle_box [[$block findInst {u_core/u_line_ring/u_ram\[2\]/u_macro}] getBBox]
set middle_y [dbu_to_um [expr {([$middle_box yMin] + [$middle_box yMax]) / 2}]]
set band_nets {}
foreach net_name $leaf_nets {
    set net [$block findNet $net_name]

    # A clock gate (sg13g2_slgcp_1) drives one strong buffer beside it,
    # which drives the tree or the band buffers: on its own it took 1.4 ns
    # of slew and 0.97 ns of delay at the slow corner driving the two band
    # buffers of one gate.
    set driver [net_driver $net]
    lassign [pin_point $driver] x y
    set loads [net_loads $net]
    if {[regexp {lgcp} [[[$driver getInst] getMaster] getName]]} {
        set net [clock_buffer gate_root_[incr split_count] sg13g2_buf_16 $x $y $net]
        move_pins $loads $net
    }

    set sides {}
    foreach iterm $loads {
        lassign [pin_point $iterm] load_x load_y
        dict lappend sides [expr {$load_y > $middle_y ? "north" : "south"}] $iterm
    }
    if {[dict size $sides] < 2} {
        lappend band_nets [$net getName]
        continue
    }
    dict for {side iterms} $sides {
        set name split_[incr split_count]_$side
        set side_net [clock_buffer $name sg13g2_buf_16 $x $y $net]
        move_pins $iterms $side_net
        lappend band_nets [$side_net getName]
    }
}
set leaf_nets $band_nets
puts "Leaf trees on [llength $leaf_nets] nets"

# The tree builder moves the driver of each tree to the tree's centre.
# The root, branch and band buffers go back beside their drivers. A band
# buffer left at its tree's centre made its clock gate drive the wire
# across the middle row (1.8 ns of slew at the slow corner).
set planned {}
foreach inst [$block getInsts] {
    if {[regexp {^(root|branch|split|gate_root)_} [$inst getName]]} {
        dict set planned $inst [$inst getLocation]
    }
}

clock_tree_synthesis -clk_nets [join $leaf_nets " "] -apply_ndr none \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 200 -repair_clock_nets

dict for {inst location} $planned {
    $inst setLocation {*}$location
}

# Fanout
# Liberty's limit of 8 loads binds clock nets too, and the tree builder's
# top buffers drove up to 32. The loads of such a net are split by their
# angle around its driver into groups of at most 8, each behind a buffer
# of its own. The balance below evens out the added level.
proc split_fanout {limit} {
    set added 0
    set again 1
    while {$again} {
        set again 0
        foreach net [$::block getNets] {
            set loads [net_loads $net]
            if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $limit} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [string match *BTerm* $driver]} {
                continue
            }
            lassign [pin_point $driver] center_x center_y
            set ordered {}
            foreach iterm $loads {
                lassign [pin_point $iterm] x y
                lappend ordered [list [expr {atan2($y - $center_y, $x - $center_x)}] $iterm]
            }
            set ordered [lmap entry [lsort -real -index 0 $ordered] {lindex $entry 1}]
            set groups [expr {int(ceil([llength $ordered] / double($limit)))}]
            set size [expr {int(ceil([llength $ordered] / double($groups)))}]
            for {set first 0} {$first < [llength $ordered]} {incr first $size} {
                set group [lrange $ordered $first [expr {$first + $size - 1}]]
                lassign [centroid $group] x y
                move_pins $group [clock_buffer fanout_[incr added] sg13g2_buf_8 $x $y $net]
            }
            set again 1
        }
    }
    return $added
}
puts "Fanout split: [split_fanout 8] buffers"

# Repeaters
# Band buffers stay beside their drivers, and trunk and tap buffers stand
# far apart, so some clock wires run up to 900 um. Unrepeated, such a wire
# took 0.71 ns at the fast corner against cell padding balanced at the
# slow one, and left 0.25 ns of hold between the two halves of a group.
# A strong buffer every 450 um on Metal4 and up makes these paths mostly
# cell delay, like their padding; every 250 um with weaker buffers cost
# 0.7 ns more insertion (run 07). Points over a macro move to its nearer
# edge.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[dbu_to_um [$box xMin]] - 15}] [expr {[dbu_to_um [$box yMin]] - 15}] \
            [expr {[dbu_to_um [$box xMax]] + 15}] [expr {[dbu_to_um [$box yMax]] + 15}]]
    }
}

proc clear_point {x y} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
        }
    }
    return [list $x $y]
}

proc repeat_clock_nets {spacing} {
    set added 0
    foreach net [$::block getNets] {
        set loads [net_loads $net]
        if {[$net getSigType] ne "CLOCK" || ![llength $loads]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *BTerm* $driver]} {
            continue
        }
        lassign [pin_point $driver] from_x from_y
        lassign [centroid $loads] to_x to_y
        set spread 0.0
        foreach iterm $loads {
            lassign [pin_point $iterm] x y
            set spread [expr {max($spread, abs($x - $to_x) + abs($y - $to_y))}]
        }
        set rise [expr {abs($to_y - $from_y)}]
        set length [expr {$rise + abs($to_x - $from_x)}]
        set count [expr {int(ceil($length / $spacing)) - 1}]
        if {$count < 1 || $spread > 100} {
            continue
        }
        set points {}
        for {set index 1} {$index <= $count} {incr index} {
            set along [expr {$index * $length / ($count + 1)}]
            if {$along <= $rise} {
                set x $from_x
                set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
            } else {
                set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
                set y $to_y
            }
            lappend points [clear_point $x $y]
        }
        set output [buffer_chain repeat_[incr ::repeat_count] $net $points sg13g2_buf_16]
        move_pins $loads $output
        incr added $count
    }
    return $added
}
set ::repeat_count 0
puts "Clock repeaters: [repeat_clock_nets 450] buffers"

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::sdc_file
set_propagated_clock [all_clocks]

# Clock wires are estimated as Metal5, where the long nets between clock
# buffers run. The leaf nets are short.
set_wire_rc -clock -layer Metal5

proc measure {} {
    detailed_placement
    estimate_parasitics -placement
}

proc branch_table {title} {
    set times [branch_arrivals slow]
    puts $title
    dict for {branch values} $times {
        puts [format "  %-22s %5d  %6.3f %6.3f %6.3f" $branch [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
    return $times
}

measure
branch_table "Branches after the leaf trees, slow corner, ns"

foreach round {1 2} {
    puts "Gate balance round $round: [balance_gates slow 0.1] cells"
    measure
}
branch_table "Branches after the gate balance"
foreach round {1 2} {
    puts "Leaf balance round $round: [balance_leaves slow 0.12] cells"
    measure
}
set times [branch_table "Branches after the leaf balance"]

foreach round {1 2} {
    puts "Branch balance round $round: [balance_branches $core_branches $times 0.08] cells on clk_core,\
        [balance_branches $camera_branches $times 0.08] cells on cam_clk"
    measure
    set times [branch_table "Branches after the branch balance"]
}

# ------------------------------------------------------------------------------
# SRAM taps
# ------------------------------------------------------------------------------

# Each macro is fed over a buffer beside its source and one beside the
# macro. The source is the stagger cell's output, or for the camera
# macros the camera branch of their side. That path is padded until the
# macro's clock comes macro_advance ahead of its branch's registers.
set macro_taps {}
set index 0
dict for {key iterms} $macro_pins {
    lassign $key inst net_name
    set source [$block findNet $net_name]
    if {[dict exists $stagger_root $net_name]} {
        set source [dict get $stagger_root $net_name]
    } elseif {$net_name eq [$camera_root_net getName]} {
        lassign [centroid $iterms] x y
        set branch [expr {$x < 1200 ? "branch_camera_west" : "branch_camera_east"}]
        set source [[[$block findInst $branch] findITerm X] getNet]
    }
    set driver [net_driver $source]
    lassign [pin_point $driver] x y
    set name macro_tap_$index
    set near [clock_buffer ${name}_source sg13g2_buf_16 $x $y $source]
    lassign [centroid $iterms] x y
    set far [clock_buffer ${name}_macro sg13g2_buf_8 $x $y $near]
    move_pins $iterms $far
    array unset ::branch_of_net
    set branch [clock_branch [lindex $iterms 0]]
    dict set macro_taps $name [list $inst $branch [lindex $iterms 0]]
    incr index
}
puts "Macro tap repeaters: [repeat_clock_nets 450] buffers"

proc macro_table {title times} {
    puts $title
    dict for {name entry} $::macro_taps {
        lassign $entry inst branch iterm
        set arrival [pin_clock_arrival $iterm slow]
        set registers [mean [dict get $times $branch]]
        puts [format "  %-44s %-20s %6.3f ns, %6.3f ns ahead" [$inst getName] $branch \
            $arrival [expr {$registers - $arrival}]]
    }
}

measure
set times [branch_arrivals slow]
macro_table "Macro taps before padding" $times
dict for {name entry} $macro_taps {
    lassign $entry inst branch iterm
    set gap [expr {[mean [dict get $times $branch]] - $macro_advance - [pin_clock_arrival $iterm slow]}]
    if {$gap >= 0.05} {
        set input [[$block findInst ${name}_macro] findITerm A]
        insert_delay balance [$input getNet] [list $input] $gap
    }
}

# ------------------------------------------------------------------------------
# Forwarded map clock
# ------------------------------------------------------------------------------

# map_clk leaves through the same kind of pad as the map bus, so its edge
# at the pad's input is set to the mean edge of the east camera registers
# that launch the bus. The bus's own delay line then holds it after map_clk.
set map_pad_pin [[pad_of_port map_clk] findITerm c2p]
set replica_point [pin_point [[$block findInst u_core/u_clock_reset/u_map_replica/u_stagger_mux] findITerm X]]
foreach round {1 2} {
    set gap [expr {[mean [dict get $times branch_camera_east]] - [pin_clock_arrival $map_pad_pin slow]}]
    puts [format "map_clk %.3f ns ahead of the east camera registers" $gap]
    if {$gap >= 0.05} {
        insert_delay balance [$map_pad_pin getNet] [list $map_pad_pin] $gap $replica_point
    }
    measure
    set times [branch_arrivals slow]
}

measure
set times [branch_table "Branches after the macro taps"]
macro_table "Macro taps after padding" $times
puts [format "map_clk at the pad %.3f ns, east camera registers %.3f ns" \
    [pin_clock_arrival $map_pad_pin slow] [mean [dict get $times branch_camera_east]]]

foreach inst [$block getInsts] {
    if {[regexp {^(trunk|branch|macro_tap|root)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
save_stage 4_0_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Repair runs on the last global route's parasitics. The map bus is left
# out: its clock was balanced by hand above, and with both corners loaded
# the forwarded clock's latency mixes them.
set_false_path -to [get_ports {map_data[*] map_valid}]

# Hold takes buffers rather than delay cells: a delay cell is 2.5 to 3
# times slower at the slow corner, where the camera and SPI inputs need
# their setup margin.
set_dont_use {sg13g2_dlygate*}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

report_worst_slack -max
report_worst_slack -min
save_stage 4_1_cts
