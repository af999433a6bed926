# ------------------------------------------------------------------------------
# clock_arrivals.tcl   Register clock arrivals at one corner and mode
# ------------------------------------------------------------------------------

# Run by scripts/clock_tree_check.sh with CLOCK_DB, CLOCK_CORNER (slow or
# fast), CLOCK_MODE and FLOW_OUT in the environment. One corner is loaded,
# so that no latency mixes two corners. Prints one ARRIVAL line a register.

set repo_root [file normalize [file join [file dirname [info script]] ..]]
set corner    $::env(CLOCK_CORNER)
set mode      $::env(CLOCK_MODE)
source [file join $::env(FLOW_OUT) orfs_files.tcl]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

define_corners $corner
set libraries [expr {$corner eq "slow" ? $::orfs(SLOW_LIB_FILES) : $::orfs(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join $repo_root flow sdc $mode.sdc]
source [file join $::orfs(PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::orfs(PLATFORM_DIR) IHP_rcx_patterns.rules]
    set source "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global route"
} else {
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
    set source "placement"
}
puts "PARASITICS $source"

# ------------------------------------------------------------------------------
# Group of a clock pin
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock is followed back through buffers, delay cells and clock gates.
# The first other cell (a stagger or test mux) names the group; a path
# that reaches a port belongs to that port alone.
proc clock_group {iterm} {
    set net [$iterm getNet]
    set visited {}
    set group ""
    while {$group eq ""} {
        if {[info exists ::group_of_net($net)]} {
            set group $::group_of_net($net)
            break
        }
        lappend visited $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set group "port"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[[$inst getMaster] isPad]} {
            set group "port"
        } else {
            set group [string map {\\ ""} [$inst getName]]
        }
    }
    foreach net $visited {
        set ::group_of_net($net) $group
    }
    return $group
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Latest arrival of the rising clock at a register's clock pin, as the
# timer's clock paths give it, in ns from the clock's edge at its port
proc clock_arrival {pin} {
    set latest ""
    set clock ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
            set clock $name
        }
    }
    $paths finish
    return [list $clock $latest]
}

sta::worst_slack_cmd max

# Clock pads: the tree starts at each pad cell's core-side pin
foreach port {clk_core cam_clk spi_sclk} {
    set pad_pin ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set output [[$iterm getInst] findITerm p2c]
            set pad_pin [sta::find_pin [$output getName]]
        }
    }
    if {$pad_pin eq ""} {
        error "no pad cell on $port"
    }
    lassign [clock_arrival $pad_pin] clock time
    puts [format "PAD %s %s %.4f" $port [get_full_name $pad_pin] $time]
}

set count 0
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set kind register
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {[regexp {^scan_(head_)?lockup_} $name]} {
        set kind lockup
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set kind macro
    } elseif {[[$iterm getMTerm] getName] in {GATE GATE_N}} {
        set kind latch
    }
    lassign [clock_arrival $pin] clock time
    if {$time eq ""} {
        continue
    }
    puts [format "ARRIVAL %s %s %s %s %.4f %s" $kind $clock [clock_group $iterm] \
        [string map {" " "_"} $name] $time [[[$iterm getInst] getMaster] getName]]
    incr count
}
puts "REGISTERS $count"

# Registers on the function mode's port paths
if {$mode eq "func"} {
    set inputs  [get_ports {cam_data[*] cam_lval cam_fval spi_cs_n spi_mosi}]
    set outputs [get_ports {map_data[*] map_valid spi_miso}]
    set port_registers {}
    foreach path_end [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay min_max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    }
    foreach cell [lsort -unique $port_registers] {
        puts "PORT_REGISTER [string map {" " "_"} $cell]"
    }
}
