# ------------------------------------------------------------------------------
# dfp_rev2.limits.toml   Sign-off limits of Anabranch-DFP revision 2
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
# 2% at 1.25 times the dense-fringe power is 1.6% at that power
ir_drop_pct = 1.6

[timing]
# crossing and asynchronous input bound, under one clk_core period
max_delay_ns = 8.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["cam_clk", "map_clk"]
modes          = ["func", "bist", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func", "bist", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Camera interface
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["cam_data*", "cam_lval", "cam_fval"]
modes    = ["func", "bist"]
input_ns = [0.0, 4.5]

# ------------------------------------------------------------------------------
# Map output, against the forwarded map_clk
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["map_data*", "map_valid"]
modes     = ["func", "bist"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# SPI target
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func", "bist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "bist"]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------------------
# Test access, a quarter of the shift period
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
modes   = ["func", "bist", "shift", "capture"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_line_cycles"
max    = 1056

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# Standard cells and macros of the frozen netlist at 53% utilization of the
# core, with the pad frame around it: 2.487 x 2.651 mm
[[goal]]
figure = "die_area_um2"
max    = 6600000
