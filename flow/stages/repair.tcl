# ------------------------------------------------------------------------------
# repair.tcl   Slew, capacitance, fanout and wire length repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_2_scan

estimate_parasitics -placement
report_design_area

# The scan enable, the stitched chains and the tie nets are new since
# global placement, so repair_design buffers them here too.
repair_design -match_cell_footprint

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
connect_supplies

report_design_area
save_stage 3_3_repair
