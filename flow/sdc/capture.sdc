# ------------------------------------------------------------------------------
# capture.sdc   Scan capture mode, all groups aligned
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

# The tester holds test_mode for the whole capture cycle. scan_en is timed
# from its fall, so it is not held (test_ports.tcl).
set_case_analysis 1 [get_ports test_mode]

# With scan_en low at the capture edge every group takes the undelayed clock.
# The select reaches the stagger mux through a latch, which the timer does not
# pass a constant through, so the muxes are held here.
set_case_analysis 0 [get_pins u_core*u_clock_reset*stagger*u_mux/S]

source [file join [file dirname [info script]] board.tcl]
source [file join [file dirname [info script]] test_ports.tcl]
