# ------------------------------------------------------------------------------
# test_ports.tcl   Tester budgets of the ports in scan modes
# ------------------------------------------------------------------------------

# In test mode every register runs on clk_core, so the tester times every
# port against it.
set core_clock   [list -clock clk_core]
set test_inputs  [get_ports {cam_data[*] cam_lval cam_fval spi_cs_n spi_mosi rst_n scan_in[*]}]
set test_outputs [get_ports {map_data[*] map_valid spi_miso scan_out[*]}]

set_input_delay  {*}$core_clock -max 10.0 $test_inputs
set_input_delay  {*}$core_clock -min 0.0  $test_inputs
set_output_delay {*}$core_clock -max 10.0 $test_outputs
set_output_delay {*}$core_clock -min 0.0  $test_outputs

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The tester launches scan_en from the falling edge of clk_core and has it
# settled at the pin 6 ns before the next rising edge (20 - 6 = 14 ns in the
# 40 ns test period). Shift times its rise and capture its fall, at every SCE,
# clock gate test pin and stagger latch input.
set_input_delay -clock clk_core -clock_fall -max 14.0 [get_ports scan_en]
set_input_delay -clock clk_core -clock_fall -min 0.0  [get_ports scan_en]
