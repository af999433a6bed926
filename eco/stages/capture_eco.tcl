# ------------------------------------------------------------------------------
# capture_eco.tcl   Reference capture added to the released database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow stages common.tcl]
source [file join $flow_root stages scan_groups.tcl]
source [file join $flow_root scripts clock_build.tcl]
source [file join $repo_root eco scripts trunk_keepout.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
setup_design
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# The router keeps every wire that the ECO does not touch. Layers and
# derating are those of the release's global route, but for TopMetal1:
# the long scan hops to the chains' ends took it where the release's
# wires already fill a third of its tracks, and detailed routing stalled at
# 190 spacing faults and shorts there (trial on the release database).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.90
global_route -start_incremental

# ------------------------------------------------------------------------------
# Database access
# ------------------------------------------------------------------------------

# Names as the database stores them, with escaped brackets
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc q {flop} {
    return [pin_net [find_inst $flop] Q]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# A cell of a buffer tree: a buffer, or one of the delay cells with which
# the release balanced its clock trees
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Nets of a buffer tree, from the net that a pad or register drives
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# The net of a tree nearest a point with a load to spare
set max_fanout 8
proc tree_tap {root x y} {
    set best NULL
    set best_distance 0
    foreach net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [load_count $net] >= $::max_fanout} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no net of [$root getName]'s tree has a load to spare"
    }
    return $best
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# Every new instance and net carries the eco_ prefix, and each instance is
# listed for placement, clock and scan. A gate's output net takes the
# gate's name with _net after it: a net named as an instance makes its
# nodes in a SPEF file (NET:N) read as that instance's pins, and their
# parasitics are lost.
set new_cells {}
set new_flops {}
set left_nets {}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        error "cannot create eco_$name"
    }
    lappend ::new_cells $inst
    return $inst
}

# A gate whose inputs are given by pin, and whose output net is returned
proc gate {name master pins} {
    set inst [new_cell $master $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    set net [odb::dbNet_create $::block eco_${name}_net]
    [$inst findITerm $output] connect $net
    return $net
}

proc inv  {name a}         { gate $name sg13g2_inv_1  [dict create A $a] }
proc and2 {name a b}       { gate $name sg13g2_and2_1 [dict create A $a B $b] }
proc and3 {name a b c}     { gate $name sg13g2_and3_1 [dict create A $a B $b C $c] }
proc and4 {name a b c d}   { gate $name sg13g2_and4_1 [dict create A $a B $b C $c D $d] }
proc or2  {name a b}       { gate $name sg13g2_or2_1  [dict create A $a B $b] }
proc or3  {name a b c}     { gate $name sg13g2_or3_1  [dict create A $a B $b C $c] }
proc or4  {name a b c d}   { gate $name sg13g2_or4_1  [dict create A $a B $b C $c D $d] }
proc nor2 {name a b}       { gate $name sg13g2_nor2_1 [dict create A $a B $b] }
proc nor3 {name a b c}     { gate $name sg13g2_nor3_1 [dict create A $a B $b C $c] }
proc nor4 {name a b c d}   { gate $name sg13g2_nor4_1 [dict create A $a B $b C $c D $d] }
# a and not b
proc andn {name a b}       { gate $name sg13g2_nor2b_1 [dict create A $b B_N $a] }
# a when select is 0, b when 1
proc mux2 {name a b select} { gate $name sg13g2_mux2_1 [dict create A0 $a A1 $b S $select] }

# A scan flop with the synthesized register's name, reset and scan enable
# from the unit it joins; data follows, and clock and scan data follow
# placement
proc new_flop {name unit_flop} {
    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbp_1] [escaped $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    set neighbour [find_inst $unit_flop]
    [$inst findITerm RESET_B] connect [pin_net $neighbour RESET_B]
    [$inst findITerm SCE] connect [pin_net $neighbour SCE]
    set net [odb::dbNet_create $::block [escaped [string map {$_DFFE_PN0P_ "" $_DFF_PN0_ ""} $name]]]
    [$inst findITerm Q] connect $net
    lappend ::new_cells $inst
    lappend ::new_flops [list $inst $neighbour]
    return $net
}

# The D pin of a register takes a new function, often of its old input
proc repatch {flop new_net} {
    set d [[find_inst $flop] findITerm D]
    if {[$d getNet] ne "NULL"} {
        lappend ::left_nets [$d getNet]
        $d disconnect
    }
    $d connect $new_net
}

proc old_d {flop} {
    return [pin_net [find_inst $flop] D]
}

# A macro pin moves to a new net, and the antenna diode beside it, which
# the release gave every macro input, moves with it
proc move_macro_pin {iterm new_net} {
    set old_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode NULL
    set diode_distance 0
    foreach other [$old_net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        lassign [$inst getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$diode eq "NULL" || $distance < $diode_distance} {
            set diode $other
            set diode_distance $distance
        }
    }
    lappend ::left_nets $old_net
    $iterm disconnect
    $iterm connect $new_net
    if {$diode ne "NULL" && $diode_distance < [microns 20.0]} {
        $diode disconnect
        $diode connect $new_net
    }
}

proc macro_pin_patch {macro pin new_net} {
    move_macro_pin [$macro findITerm $pin] $new_net
}

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# The fill stage puts every filler that still fits back in its place,
# and the released cells are listed for the picture of the ECO's cells.
set fillers 0
set channel [open [file join $flow_out start_fillers.txt] w]
set names [open [file join $flow_out start_cells.txt] w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $channel "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
        incr fillers
    } else {
        puts $names [$inst getName]
    }
}
close $channel
close $names
remove_fillers
puts "ECO: $fillers fillers removed"

# ------------------------------------------------------------------------------
# Host registers
# ------------------------------------------------------------------------------

# Flops the ECO adds are created first, so that their outputs can be read
set regs u_core/u_regs
set ref  u_core/u_reference
set map  u_core/u_map_output

set ref_capture     [new_flop "$regs/ref_capture\$_DFF_PN0_" "$regs/capture_enable\$_DFFE_PN0P_"]
set capture_running [new_flop "$ref/capture_running\$_DFF_PN0_" "$ref/slot_odd\$_DFF_PN0_"]
set word_waiting    [new_flop "$ref/word_waiting\$_DFF_PN0_" "$ref/slot_odd\$_DFF_PN0_"]
set capture_done    [odb::dbNet_create $block eco_capture_done_net]

# Access decode
set access_req   [find_net u_core/access_req]
set access_write [find_net u_core/access_write]
for {set bit 0} {$bit < 7} {incr bit} {
    set address($bit) [find_net "u_core/access_address\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set wdata($bit) [find_net "u_core/access_wdata\[$bit\]"]
}
set bist_busy     [find_net u_core/bist_busy]
set capture_q     [q "$regs/capture_enable\$_DFFE_PN0P_"]
set core_reset_q  [q "$regs/core_soft_reset\$_DFFE_PN0P_"]
set camera_reset_q [q "$regs/camera_soft_reset\$_DFFE_PN0P_"]
set ref_valid_q   [q "$regs/ref_valid\$_DFFE_PN0P_"]

set address_high  [nor4 address_high_zero $address(6) $address(5) $address(4) $address(3)]
set address_mid   [nor2 address_mid_zero $address(2) $address(1)]
set is_control    [and3 address_control $address_high $address_mid $address(0)]
set is_id         [and3 address_id $address_high $address_mid [inv address_0_low $address(0)]]
set is_ref_data   [and4 address_ref_data [nor3 address_ref_data_high $address(6) $address(5) $address(4)] \
                       $address(3) $address_mid $address(0)]
set control_write [and3 control_write $access_req $access_write $is_control]
set ref_data      [and2 ref_data_access $access_req $is_ref_data]

# Arm and refusals
set sets_soft     [or2 sets_soft_reset $wdata(1) $wdata(2)]
set arm_request   [andn arm_request $wdata(3) $sets_soft]
set arm_blocked   [or4 arm_blocked $wdata(0) $capture_q $core_reset_q $camera_reset_q]
set arm_refused   [and3 arm_refused $control_write $arm_request $arm_blocked]
set enable_refused [andn enable_refused $wdata(0) $ref_valid_q]
set accepted      [and2 control_accepted [nor3 control_refused $bist_busy $enable_refused \
                       [and2 arm_blocked_request $arm_request $arm_blocked]] $control_write]
set arm_accepted  [and2 arm_accepted $accepted $arm_request]

# Capture state: armed until the last entry or a soft reset
set kept          [and2 ref_capture_kept [andn ref_capture_open $ref_capture $capture_done] \
                       [inv soft_reset_accepted_n [and2 soft_reset_accepted $accepted $sets_soft]]]
set ref_capture_d [or2 ref_capture_next $arm_accepted $kept]
repatch "$regs/ref_capture\$_DFF_PN0_" $ref_capture_d

# CONTROL register bits
set done_armed    [and2 capture_done_armed $capture_done $ref_capture]
repatch "$regs/capture_enable\$_DFFE_PN0P_" \
    [mux2 capture_enable_next [andn capture_enable_kept $capture_q $done_armed] \
        [or2 capture_enable_set $wdata(0) $ref_capture_d] $accepted]
foreach flop {core_soft_reset camera_soft_reset} {
    set name "$regs/$flop\$_DFFE_PN0P_"
    repatch $name [mux2 ${flop}_next [old_d $name] [q $name] $arm_refused]
}

# Refused accesses, REF_DATA during a capture, and REF_VALID
set ref_data_held [and2 ref_data_refused $ref_data $ref_capture]
set name "$regs/errors\[4\]\$_DFF_PN0_"
repatch $name [or3 refused_next [old_d $name] $arm_refused $ref_data_held]
set name "$regs/host_req\$_DFF_PN0_"
repatch $name [andn host_req_next [old_d $name] $ref_capture]
set name "$regs/access_done\$_DFF_PN0_"
repatch $name [or2 access_done_next [old_d $name] $ref_data_held]
set name "$regs/ref_valid\$_DFFE_PN0P_"
repatch $name [andn ref_valid_next [or2 ref_valid_set [old_d $name] $done_armed] $arm_accepted]

# Read data: CONTROL bits 0 and 3, and the ID revision (bits 9:8 from 1 to 2)
set read_control  [and3 read_control_armed $access_req $is_control $ref_capture]
set read_id       [and2 read_id $access_req $is_id]
set name "$regs/access_rdata\[0\]\$_DFFE_PN0P_"
repatch $name [andn read_data_0 [old_d $name] $read_control]
set name "$regs/access_rdata\[3\]\$_DFFE_PN0P_"
repatch $name [or2 read_data_3 [old_d $name] $read_control]
set name "$regs/access_rdata\[8\]\$_DFFE_PN0P_"
repatch $name [andn read_data_8 [old_d $name] $read_id]
set name "$regs/access_rdata\[9\]\$_DFFE_PN0P_"
repatch $name [or2 read_data_9 [old_d $name] $read_id]

# ------------------------------------------------------------------------------
# Reference capture
# ------------------------------------------------------------------------------

set in_valid       [find_net u_core/cordic_valid]
set in_line_start  [find_net u_core/cordic_line_start]
set in_frame_start [find_net u_core/cordic_frame_start]
set clear          [find_net u_core/datapath_clear]
set slot_odd       [q "$ref/slot_odd\$_DFF_PN0_"]
set column_odd     [andn sample_column_odd [q "$ref/column\[0\]\$_DFFE_PN0P_"] $in_line_start]
for {set bit 0} {$bit < 9} {incr bit} {
    set request($bit) [q "$ref/request_address\[$bit\]\$_DFFE_PN0P_"]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set sample($bit)            [find_net "u_core/cordic_phase\[$bit\]"]
    set sample([expr {$bit + 16}]) [find_net "u_core/cordic_amplitude\[$bit\]"]
}

# Start, even and odd samples, and the write slot
set clear_n        [inv clear_n $clear]
set start          [and4 capture_start [andn capture_idle_armed $ref_capture $capture_running] \
                        $in_valid $in_frame_start $clear_n]
set capture_even   [and3 capture_even [or2 capture_active $capture_running $start] $in_valid \
                        [inv sample_column_even $column_odd]]
set capture_odd    [and3 capture_odd $capture_running $in_valid $column_odd]
set capture_write  [and3 capture_write $capture_running $ref_capture \
                        [or2 capture_slot [andn capture_odd_even_slot $capture_odd $slot_odd] $word_waiting]]
set last_word      [and3 request_last [and4 request_last_low $request(0) $request(1) $request(2) $request(3)] \
                        [and4 request_last_high $request(4) $request(5) $request(6) $request(7)] $request(8)]
set done_driver    [new_cell sg13g2_and2_1 capture_done]
[$done_driver findITerm A] connect $capture_write
[$done_driver findITerm B] connect $last_word
[$done_driver findITerm X] connect $capture_done

repatch "$ref/capture_running\$_DFF_PN0_" \
    [and4 capture_running_next [or2 capture_running_set $capture_running $start] $ref_capture \
        [inv capture_done_n $capture_done] $clear_n]
repatch "$ref/word_waiting\$_DFF_PN0_" [and4 word_waiting_next $capture_odd $slot_odd $ref_capture $clear_n]

# Entries of a word: the even one held until its word is written, the odd
# one held only while its word waits for the write slot
for {set bit 0} {$bit < 32} {incr bit} {
    set even_name "$ref/even_entry\[$bit\]\$_DFFE_PN0P_"
    set odd_name  "$ref/odd_entry_held\[$bit\]\$_DFFE_PN0P_"
    set even($bit) [new_flop $even_name "$ref/slot_odd\$_DFF_PN0_"]
    set odd($bit)  [new_flop $odd_name "$ref/slot_odd\$_DFF_PN0_"]
    repatch $even_name [mux2 even_entry_next_$bit $even($bit) $sample($bit) $capture_even]
    repatch $odd_name  [mux2 odd_entry_next_$bit $odd($bit) $sample($bit) $capture_odd]
    set word($bit)                 $even($bit)
    set word([expr {$bit + 32}])   [mux2 odd_entry_word_$bit $sample($bit) $odd($bit) $word_waiting]
}

# Reference macro: the capture writes whole words in the host's slot
set macro        [find_inst "$ref/u_ram/u_macro"]
set host_write   [find_net "$ref/host_write_issue"]
lassign [[[driver_of [pin_net $macro A_MEN]] getInst] getLocation] x y
set test_mode_n  [inv test_mode_n [tree_tap [pad_core_net test_mode] $x $y]]
set address_take [or2 capture_address [and2 host_write_running $host_write $capture_running] $capture_write]
foreach {pin value} [list A_WEN $capture_write A_MEN [and2 capture_enable_macro $capture_write $test_mode_n]] {
    macro_pin_patch $macro $pin [or2 macro_[string tolower $pin] [pin_net $macro $pin] $value]
}
for {set bit 0} {$bit < 9} {incr bit} {
    set pin "A_ADDR\[$bit\]"
    macro_pin_patch $macro $pin [mux2 macro_address_$bit [pin_net $macro $pin] $request($bit) $address_take]
}
for {set bit 0} {$bit < 64} {incr bit} {
    set pin "A_DIN\[$bit\]"
    macro_pin_patch $macro $pin [mux2 macro_data_$bit [pin_net $macro $pin] $word($bit) $capture_running]
}

# The write mask has one value for each half of the word, fanned out by
# buffer trees that also carry the read-data select. Each half's pins leave
# that tree for a gate on its root and a small tree of their own, four
# pins to a sg13g2_buf_4 in order along the macro's edge. Eight pins to a
# sg13g2_buf_2 gave 0.83 ns of slew at the slow corner, against the
# macro's 0.595 ns (first full run).
set mask_groups {}
set mask_roots {}
for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$macro findITerm "A_BM\[$bit\]"]
    set root [$iterm getNet]
    while {[string match sg13g2_buf_* [[[[driver_of $root] getInst] getMaster] getName]]} {
        set root [pin_net [[driver_of $root] getInst] A]
    }
    lassign [pin_point $iterm] x y
    dict lappend mask_groups [$root getName] [list $x $bit $iterm]
    dict set mask_roots [$root getName] $root
}
set mask_buffers 0
set mask_fanout 4
set group 0
dict for {root_name pins} $mask_groups {
    set gated [gate macro_mask_$group sg13g2_or2_2 [dict create A [dict get $mask_roots $root_name] B $capture_running]]
    set pins [lsort -real -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $mask_fanout} {
        set net [gate macro_mask_${group}_$mask_buffers sg13g2_buf_4 [dict create A $gated]]
        incr mask_buffers
        foreach entry [lrange $pins $first [expr {$first + $mask_fanout - 1}]] {
            move_macro_pin [lindex $entry 2] $net
        }
    }
    incr group
}
puts "ECO: 64 mask pins on $group gates and $mask_buffers buffers"



# ------------------------------------------------------------------------------
# Map results of a captured frame
# ------------------------------------------------------------------------------

# The frame start is delayed by the filter's four result stages, so that the
# drop changes between one frame's last result and the next one's first.
set core_clear  [find_net u_core/core_clear]
set frame_start [and2 filter_frame_start [find_net u_core/unwrap_valid] [find_net u_core/unwrap_frame_start]]
set mark $frame_start
for {set stage 0} {$stage < 4} {incr stage} {
    set name "$map/frame_mark\[$stage\]\$_DFF_PN0_"
    set next_mark [new_flop $name "$map/result_valid\$_DFF_PN0_"]
    repatch $name [andn frame_mark_next_$stage $mark $core_clear]
    set mark $next_mark
}
set name "$map/result_drop\$_DFFE_PN0P_"
set result_drop [new_flop $name "$map/result_valid\$_DFF_PN0_"]
repatch $name [andn result_drop_next [mux2 result_drop_frame $result_drop $capture_running $mark] $core_clear]
set name "$map/result_valid\$_DFF_PN0_"
repatch $name [andn result_valid_next [old_d $name] $result_drop]

# ------------------------------------------------------------------------------
# Map bus beats through a clear with cam_clk stopped
# ------------------------------------------------------------------------------

# The second-beat flop leaves the camera clear for the camera reset. The
# launch flops take a reset of their own, which the clear reaches only
# while a first beat waits to be sampled, through one buffer for each half
# of them.
# The two resets come out of their synchronizers' output gates, whose nets
# the release's buffering renamed: the gate whose tree reaches reset pins
# outside the synchronizer
proc synchronizer_output {unit} {
    foreach inst [$::block getInsts] {
        if {![string match $unit/* [$inst getName]] || [[$inst getMaster] isSequential]} {
            continue
        }
        set output [driver_of_inst $inst]
        if {$output eq "NULL"} {
            continue
        }
        foreach net [tree_nets $output] {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match $unit/* [[$iterm getInst] getName]]} {
                    return $output
                }
            }
        }
    }
    error "no output gate in $unit"
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set second_flop [find_inst "$map/result_open\$_DFF_PN0_"]
lassign [$second_flop getLocation] x y
set camera_reset [tree_tap [synchronizer_output u_core/u_clock_reset/u_camera_reset] $x $y]
set camera_clear [tree_tap [synchronizer_output u_core/u_fifo_flush/u_camera_clear] $x $y]
set second_reset [$second_flop findITerm RESET_B]
lappend left_nets [$second_reset getNet]
$second_reset disconnect
$second_reset connect $camera_reset
set launch_clear [gate launch_clear sg13g2_nand2b_1 [dict create A_N $camera_clear B [pin_net $second_flop Q]]]
set launch_reset [and2 launch_reset $camera_reset $launch_clear]

set launch_flops [list [find_inst "$map/beat_valid\$_DFF_PN0_"]]
for {set bit 0} {$bit < 16} {incr bit} {
    lappend launch_flops [find_inst "$map/beat_data\[$bit\]\$_DFF_PN0_"]
}
set xs {}
set ys {}
foreach flop $launch_flops {
    lassign [$flop getLocation] fx fy
    lappend xs $fx
    lappend ys $fy
}
set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
set ordered {}
foreach flop $launch_flops {
    lappend ordered [list [lindex [$flop getLocation] $axis] $flop]
}
set ordered [lsort -integer -index 0 $ordered]
set half [expr {([llength $ordered] + 1) / 2}]
foreach {part first last} [list 0 0 [expr {$half - 1}] 1 $half end] {
    set buffer [gate launch_reset_buffer_$part sg13g2_buf_4 [dict create A $launch_reset]]
    foreach entry [lrange $ordered $first $last] {
        set iterm [[lindex $entry 1] findITerm RESET_B]
        lappend left_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $buffer
    }
}

# The FIFO reads empty only once the bus is idle, so no BIST starts while
# a beat waits there for cam_clk
set beat_valid [q "$map/beat_valid\$_DFF_PN0_"]
set name "$map/u_bus_sync/stage1\$_DFF_PN0_"
set bus_stage [new_flop $name "$map/map_fifo_empty\$_DFF_PN1_"]
repatch $name $beat_valid
set name "$map/u_bus_sync/q\$_DFF_PN0_"
set bus_busy [new_flop $name "$map/map_fifo_empty\$_DFF_PN1_"]
repatch $name $bus_stage
set name "$map/map_fifo_empty\$_DFF_PN1_"
repatch $name [or2 map_fifo_busy [old_d $name] $bus_busy]

puts "ECO: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the middle of the pins that it shares a net with
# on placed cells, and the legalizer then moves only the new cells into
# free sites. A new flop's reset and scan enable are left out, as they are
# tapped again once it is placed, and so are nets with more than
# spread_fanout other pins (the capture's selects, the core's clear), whose
# loads span the die. A cell that drives macro pins sits at those pins. A
# new flop stays within flop_reach of the flop of its unit that new_flop
# names, so that a leaf of the unit's clock tree is near it.
# Run 19 placed each cell at the middle of all its connected cells, a
# macro counted at its origin: the reference macro's 64 data multiplexers
# stood 110 to 620 um from their pins, and one pin's slew broke the
# macro's limit. A trial without the reach placed the map unit's frame
# flops up to 700 um from their unit's leaves; their new leaf buffer hung
# on a far net behind a sg13g2_buf_2 and was clocked 0.37 ns late (0.02 ns
# of hold at the fast corner, 0.72 ns of skew in the flops' shift group).
set spread_fanout 12
set flop_reach [microns 100.0]
proc place_near_connections {cells} {
    set anchor {}
    foreach entry $::new_flops {
        lassign $entry flop neighbour
        dict set anchor $flop [$neighbour getLocation]
    }
    foreach pass {1 2 3 4 5} {
        foreach inst $cells {
            set xs {}
            set ys {}
            set macro_xs {}
            set macro_ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                    || [[$iterm getMTerm] getName] in {RESET_B SCE}} {
                    continue
                }
                set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
                if {[llength $others] + [llength [$net getBTerms]] > $::spread_fanout} {
                    continue
                }
                foreach other $others {
                    set cell [$other getInst]
                    if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                        continue
                    }
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        lassign [$cell getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                    if {[$iterm isOutputSignal] && [[$cell getMaster] isBlock]} {
                        lappend macro_xs $x
                        lappend macro_ys $y
                    }
                }
            }
            if {[llength $macro_xs]} {
                set xs $macro_xs
                set ys $macro_ys
            }
            if {[dict exists $anchor $inst]} {
                lassign [dict get $anchor $inst] ax ay
                if {![llength $xs]} {
                    set xs [list $ax]
                    set ys [list $ay]
                }
            }
            if {[llength $xs]} {
                set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
                set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                if {[dict exists $anchor $inst]} {
                    set x [expr {min(max($x, $ax - $::flop_reach), $ax + $::flop_reach)}]
                    set y [expr {min(max($y, $ay - $::flop_reach), $ay + $::flop_reach)}]
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "[$inst getName] shares no net with a placed cell"
        }
    }
}

proc legalize_new {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_near_connections $new_cells
legalize_new $new_cells

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Each new flop hangs on the leaf of its unit's ungated clock tree, with a
# sink to spare, whose nearest sink is nearest to it. Where that sink is
# further than 150 um, the flop gets a new leaf buffer,
# driven from the same net as the nearest leaf's buffer whose input net has
# room for it, so that the new sinks keep the level count and the latency
# of their neighbours, and no tree net exceeds the fanout limit of 8. The
# new leaf buffer stands beside that buffer, so that the feeding net, which
# a small balance buffer can drive, grows by a stub only, and the new leaf's
# own net runs to the flop. Placed at the flop, a new leaf 700 um from its
# template loaded a sg13g2_buf_2 balance buffer with the long wire and was
# clocked 0.37 ns late (trial before run 20).
proc ungated_root {clock_net} {
    while 1 {
        set driver [driver_of $clock_net]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            return $clock_net
        }
        set clock_net [[[$driver getInst] findITerm A] getNet]
    }
}

# A leaf drives scan flops alone. A net that also feeds a delay cell lies
# ahead of the balance delay of the registers behind that cell, and an
# SRAM's clock net is tapped early on purpose: flops hung on either were
# clocked 0.6 to 0.7 ns early at the slow corner and missed hold (the first
# two runs of this stage on the release database).
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_sdfrbp_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return [expr {[driver_of $net] ne "NULL"}]
}

set leaf_limit [microns 150.0]
set new_leaves 0
foreach entry $new_flops {
    lassign $entry flop neighbour
    lassign [$flop getLocation] x y
    set root [ungated_root [pin_net $neighbour CLK]]
    set best NULL
    set best_distance 0
    set nearest NULL
    set nearest_distance 0
    foreach net [tree_nets $root] {
        if {![is_leaf $net]} {
            continue
        }
        lassign [[[driver_of $net] getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        # A template for a new leaf: its driver's input net must have room
        # for the new leaf buffer as well
        set feed [pin_net [[driver_of $net] getInst] A]
        if {[load_count $feed] < $max_fanout && ($nearest eq "NULL" || $distance < $nearest_distance)} {
            set nearest $net
            set nearest_distance $distance
        }
        # A leaf with room is as near as its nearest sink, since a new
        # leaf's buffer stands beside its template, away from its flops
        set sink_distance $distance
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] sx sy
                set sink_distance [expr {min($sink_distance, abs($sx - $x) + abs($sy - $y))}]
            }
        }
        if {[load_count $net] < $max_fanout && ($best eq "NULL" || $sink_distance < $best_distance)} {
            set best $net
            set best_distance $sink_distance
        }
    }
    puts [format "Clock of %s: nearest template leaf %.0f um, nearest with room %.0f um" [$flop getName] \
              [dbu_to_um $nearest_distance] [expr {$best eq "NULL" ? -1 : [dbu_to_um $best_distance]}]]
    if {$best eq "NULL" || $best_distance > $leaf_limit} {
        if {$nearest eq "NULL"} {
            error "no leaf of [$flop getName]'s tree has room at its driver's input for a new leaf"
        }
        set template [[driver_of $nearest] getInst]
        set leaf [new_cell [[$template getMaster] getName] clock_leaf_$new_leaves]
        [$leaf findITerm A] connect [pin_net $template A]
        set best [odb::dbNet_create $block eco_clock_leaf_${new_leaves}_net]
        $best setSigType CLOCK
        [$leaf findITerm X] connect $best
        $leaf setLocation {*}[$template getLocation]
        $leaf setPlacementStatus PLACED
        incr new_leaves
    }
    [$flop findITerm CLK] connect $best
}
puts "ECO: $new_leaves new clock leaves"

# ------------------------------------------------------------------------------
# Reset and scan enable
# ------------------------------------------------------------------------------

# A new flop took its reset and scan enable from one flop of its unit, and
# that buffer then drove 74 scan-enable pins (the sign-off fanout item in
# shift mode, first full run). Each new flop now takes both from the net of
# the same buffer tree nearest it with a load to spare.
set moved 0
foreach entry $new_flops {
    lassign $entry flop neighbour
    lassign [$flop getLocation] x y
    foreach pin {RESET_B SCE} {
        set iterm [$flop findITerm $pin]
        set root [ungated_root [$iterm getNet]]
        $iterm disconnect
        $iterm connect [tree_tap $root $x $y]
        incr moved
    }
}
puts "ECO: $moved reset and scan enable pins spread over their trees"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flop joins a chain beside the nearest flop of that chain in its
# own clock group, so that no chain changes group anew and no lockup latch
# is needed. Appended at the chains' ends, the hops from the tails to the
# new flops crossed the middle macro row, and detailed routing stalled at
# 190 faults on TopMetal1 there (trial on the release database). The 74
# flops are shared out twelve or thirteen to a chain, the nearest pairs first.
set chains 6
set elements {}
set rank_of {}
set header {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [string trimright [read $channel]] "\n"] {
    if {[regexp {^group\s+(\d+)\s+\d+\s+\d+\s+(\S+)$} $line -> rank root]} {
        dict set rank_of $root $rank
        lappend header $line
    } elseif {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position kind group name]} {
        dict lappend elements $chain [list $kind $group $name]
    } else {
        lappend header $line
    }
}
close $channel

# Each chain's flops by group
set anchors {}
dict for {chain list} $elements {
    foreach element $list {
        lassign $element kind group name
        if {$kind eq "flop"} {
            dict lappend anchors "$chain $group" [$block findInst $name]
        }
    }
}

proc nearest_anchor {chain group flop} {
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance 0
    if {[dict exists $::anchors "$chain $group"]} {
        foreach anchor [dict get $::anchors "$chain $group"] {
            lassign [$anchor getLocation] ax ay
            set distance [expr {abs($ax - $x) + abs($ay - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $anchor
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

set pairs {}
set flop_group {}
foreach entry $new_flops {
    set flop [lindex $entry 0]
    set group [dict get $rank_of [clock_root [$flop findITerm CLK]]]
    dict set flop_group $flop $group
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [nearest_anchor $chain $group $flop] anchor distance
        if {$anchor ne "NULL"} {
            lappend pairs [list $distance $flop $chain $anchor]
        }
    }
}
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
    dict set room $chain [expr {[llength $new_flops] / $chains + ($chain < [llength $new_flops] % $chains)}]
}
set joined {}
set behind {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance flop chain anchor
    if {[dict exists $joined $flop] || [dict get $room $chain] == 0} {
        continue
    }
    dict set joined $flop $chain
    dict incr room $chain -1
    dict lappend behind "$chain [$anchor getName]" $flop
}
if {[dict size $joined] != [llength $new_flops]} {
    error "[expr {[llength $new_flops] - [dict size $joined]}] new flops found no chain"
}

# Each anchor's new flops follow it by nearest neighbour, and the element
# that followed the anchor, a flop, a lockup latch or the scan output's
# gate, now follows the last of them.
set chain_lines $header
for {set chain 0} {$chain < $chains} {incr chain} {
    set list [dict get $elements $chain]
    set order {}
    for {set index 0} {$index < [llength $list]} {incr index} {
        lassign [lindex $list $index] kind group name
        lappend order [list $kind $group $name]
        set key "$chain $name"
        if {![dict exists $behind $key]} {
            continue
        }
        set anchor [$block findInst $name]
        if {$index + 1 < [llength $list]} {
            set next [$block findInst [lindex $list [expr {$index + 1}] 2]]
            set next_pin [$next findITerm [expr {[[$next getMaster] getName] eq "sg13g2_dllrq_1" ? "D" : "SCD"}]]
        } else {
            set next_pin [[find_inst scan_out_gate_$chain] findITerm A]
        }
        set data [pin_net $anchor Q]
        set previous $anchor
        set members [dict get $behind $key]
        while {[llength $members]} {
            lassign [$previous getLocation] px py
            set follow [lindex $members 0]
            set follow_distance -1
            foreach flop $members {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$follow_distance < 0 || $distance < $follow_distance} {
                    set follow $flop
                    set follow_distance $distance
                }
            }
            set members [lsearch -all -inline -not -exact $members $follow]
            [$follow findITerm SCD] connect $data
            lappend order [list flop [dict get $flop_group $follow] [$follow getName]]
            set data [pin_net $follow Q]
            set previous $follow
        }
        lappend left_nets [$next_pin getNet]
        $next_pin disconnect
        $next_pin connect $data
    }
    set position 0
    foreach element $order {
        lassign $element kind group name
        lappend chain_lines "$chain  $position  $kind  $group  $name"
        incr position
    }
    puts "ECO: chain $chain has $position entries"
}

# Each group line of the header gives the group's flop count, which now
# includes the new flops (shift_edges.tcl compares it with the database)
set group_flops {}
foreach line $chain_lines {
    if {[regexp {^\d+\s+\d+\s+flop\s+(\d+)\s+\S+$} $line -> group]} {
        dict incr group_flops $group
    }
}
set written {}
foreach line $chain_lines {
    if {[regexp {^group\s+(\d+)\s+(\d+)\s+\d+\s+(\S+)$} $line -> rank cells root]} {
        set flops [expr {[dict exists $group_flops $rank] ? [dict get $group_flops $rank] : 0}]
        set line [format "group  %d  %d  %d  %s" $rank $cells $flops $root]
    }
    lappend written $line
}
set channel [open [file join $flow_out scan_chains.txt] w]
puts $channel [join $written "\n"]
close $channel

legalize_new $new_cells
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# A register input that the ECO replaced can leave its old driver reading
# nothing. Such cells are removed, back through their inputs.
set removed {}
set queue $left_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[load_count $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isSequential] || $inst in $new_cells} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue $input
            lappend left_nets $input
        }
    }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells removed: [join $removed {, }]"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net on a new cell, and every net that lost a pin, is routed again
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $left_nets {
    if {![catch {$net getName} name] && [$block findNet [escaped $name]] ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
connect_supplies

set drc_report [file join $flow_out drc_capture_eco.rpt]
set route_args [list -output_drc $drc_report -droute_end_iter 12 -verbose 1]
set keepout [trunk_keepout::add]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
    incr rounds
}
trunk_keepout::remove $keepout
connect_supplies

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

write_db [file join $flow_out 5_5_route.odb]
