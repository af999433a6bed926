# ------------------------------------------------------------------------------
# shift.sdc   Scan shift mode, staggered group clocks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period      40.0
set core_uncertainty 1.2
source [file join [file dirname [info script]] clocks.tcl]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds test_mode for the whole shift. scan_en is timed from
# its rise, so it is not held (test_ports.tcl).
set_case_analysis 1 [get_ports test_mode]

# Every group takes its delayed clock while shifting. The select reaches the
# stagger mux through a latch, which the timer does not pass a constant
# through, so the muxes are held here.
set_case_analysis 1 [get_pins u_core*u_clock_reset*stagger*u_mux/S]

source [file join [file dirname [info script]] board.tcl]
source [file join [file dirname [info script]] test_ports.tcl]

# ------------------------------------------------------------------------------
# Functional inputs of scan cells
# ------------------------------------------------------------------------------

# The kit's scan flop checks D whatever SCE is, so functional paths between
# staggered groups would show as hold failures. Every scan flop's SCE is on
# scan_en (scripts/check_scan_enable.tcl), as is the test pin of every clock
# gate. scan_en is timed to settle before every shift edge, so at a shift
# edge D and GATE select nothing and these paths are false.
set scan_flops  [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *]
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
set_false_path -to [get_pins -of_objects $clock_gates -filter "name == GATE"]

# ------------------------------------------------------------------------------
# Functional outputs
# ------------------------------------------------------------------------------

# While shifting, the functional outputs follow whatever the chains hold, and
# the tester masks them. Only scan_out is strobed.
set_false_path -to [get_ports {map_data[*] map_valid spi_miso}]
