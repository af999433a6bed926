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
connect_supplies

report_design_area
save_stage 3_3_repair
