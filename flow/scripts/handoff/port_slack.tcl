# ------------------------------------------------------------------------------
# port_slack.tcl   Worst slack at each port, for the timing model's check
# ------------------------------------------------------------------------------

# Sourced by timing_model.tcl (flat design) and model_check.tcl (the model
# alone). For each port that is not a clock source: the worst setup and hold
# slack of the constrained paths from it (an input) or to it (an output),
# or "none" where no constrained path has it. Supply ports are left out.

proc port_worst_slack {port delay} {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {file} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set stream [open $file w]
    puts $stream "port\tdirection\tsetup_ns\thold_ns"
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    set count 0
    foreach name [lsort -dictionary [dict keys $ports]] {
        set port [dict get $ports $name]
        if {$name in $clock_sources
            || [get_property $port direction] ni {input output bidirect tristate}} {
            continue
        }
        set setup [port_worst_slack $port max]
        set hold  [port_worst_slack $port min]
        foreach value {setup hold} {
            if {[set $value] ne "none"} {
                set $value [format %.4f [set $value]]
            }
        }
        puts $stream "$name\t[get_property $port direction]\t$setup\t$hold"
        incr count
    }
    close $stream
    return $count
}
