# ------------------------------------------------------------------------------
# chip.toml   Sign-off settings shared by both revisions
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners: pad cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/capture.sdc"]

# ------------------------------------------------------------------------------
# Memories: bench models with fault injection
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/sram_model.v"]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and lockup latches are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_core.u_clock_reset.*stagger.u_select"]
reason = "each stagger cell passes its select through a latch open only while both mux inputs are low"

[[allow]]
what   = "latch"
names  = ["u_core.u_clock_reset.u_bist_switch.u_camera_latch", "u_core.u_clock_reset.u_bist_switch.u_core_latch"]
reason = "the BIST clock switch gates each clock with an enable latched while that clock is low"

[[allow]]
what   = "latch"
names  = ["scan*lockup_*"]
reason = "lockup latches where a scan chain passes between stagger groups, and at chain heads on the undelayed clock"

# ------------------------------------------------------------------------------
# Output pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_map_clk*u_cell/pad", "u_pad_map_valid*u_cell/pad", "g_map_data*u_pad*u_cell/pad",
          "u_pad_spi_miso*u_cell/pad", "g_scan*u_pad_out*u_cell/pad"]
reason = "the 16 mA pads drive the 10 pF board load, above their Liberty limit but inside their delay tables"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_fifo.write_gray", "u_core.u_pixel_fifo.read_gray",
          "u_core.u_map_output.write_gray", "u_core.u_map_output.released_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.capture_enable", "u_core.u_cam_capture.camera_busy",
          "u_core.u_cam_capture.overflow_toggle", "u_core.u_cam_capture.long_toggle"]
reason = "capture enable to the camera side, camera busy level and error toggles back to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo_flush.flush_request", "u_core.u_fifo_flush.camera_ack"]
reason = "soft reset flush request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_reset.camera_toggle"]
reason = "cam_clk toggle watched by the core to find a stopped camera clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_reset.u_bist_switch.camera_permit", "u_core.u_clock_reset.u_bist_switch.u_permit_sync.q"]
reason = "BIST clock switch enables, each side seeing the other before it gates its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request", "u_core.u_spi.acknowledge"]
reason = "SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.held_write", "u_core.u_spi.held_address", "u_core.u_spi.held_wdata"]
reason = "SPI fields held from the request toggle until the acknowledge, sampled when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.access_rdata"]
reason = "read data held by the core from its acknowledge, loaded only while the synchronized acknowledge matches the request"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "bist"]
reason = "SCLK runs only in transfers, so the SPI domain leaves reset directly on rst_n, at least 100 ns before the first chip select"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, asserted at once and released through a two-flop synchronizer in each clocked domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.u_bist_switch.stopped_clear", "u_core.u_fifo_flush.camera_hold"]
reason = "the core clears the camera side of the clock switch and of the FIFO flush when cam_clk has stopped, released by cam_clk edges"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
reason = "chip select clears the transfer state at once while SCLK is idle, and its release is timed as recovery against spi_sclk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["scan*lockup_*"]
reason = "scan inputs move only while shifting, when every register runs on clk_core, and reach the head lockup latches"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held by case analysis in every mode, and changed by the tester only between modes"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["func", "bist"]
reason = "held low by case analysis in function and BIST; shift and capture time it from the falling edge of clk_core"

[[crossing]]
scheme = "static"
from   = ["u_core.u_bist.*_bist_*", "u_core.u_map_output.u_ram.bist_mismatch"]
modes  = ["func"]
reason = "BIST controls stay at rest outside BIST, and while BIST runs the camera-side macro ports are on clk_core"

[[crossing]]
scheme = "static"
from   = ["cam_data", "cam_lval", "cam_fval", "u_core.u_map_output.beat_valid", "u_core.u_map_output.beat_data"]
modes  = ["bist"]
reason = "BIST starts only with capture off, the camera idle and both FIFOs empty, so no pixel is taken and no map beat is sent"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

[[timing.offset]]
name   = [
    # Whole units: core groups 0, 1, 2, 4 and 5, and SPI
    "u_core/u_bist/*", "u_core/u_mixer/*", "u_core/u_regs/*", "u_core/u_fir/*", "u_core/u_reference/*",
    "u_core/u_line_ring/*", "u_core/u_unwrap/*", "u_core/u_filter/*", "u_core/u_spi/*",

    # Clock roots: stagger select latches, clock switch, pin clock and core-side watch
    "u_core/u_clock_reset/g_core*", "u_core/u_clock_reset/u_spi_stagger/*", "u_core/u_clock_reset/u_camera_stagger/*",
    "u_core/u_clock_reset/u_bist_switch/*", "u_core/u_clock_reset/u_camera_pin_reset/*", "u_core/u_clock_reset/camera_toggle*",
    "u_core/u_clock_reset/u_toggle_sync/*", "u_core/u_clock_reset/idle_count*", "u_core/u_clock_reset/u_core_reset/*",

    # Core sides of the camera units, in core group 0 (map FIFO write side in group 5)
    "u_core/u_cam_capture/long_last*", "u_core/u_cam_capture/overflow_last*", "u_core/u_cam_capture/u_busy_sync/*",
    "u_core/u_cam_capture/u_long_sync/*", "u_core/u_cam_capture/u_overflow_sync/*",
    "u_core/u_fifo_flush/bist_pending*", "u_core/u_fifo_flush/camera_hold*", "u_core/u_fifo_flush/core_clear*",
    "u_core/u_fifo_flush/flush_*", "u_core/u_fifo_flush/pipeline_clear*", "u_core/u_fifo_flush/settle_count*",
    "u_core/u_fifo_flush/state*", "u_core/u_fifo_flush/u_ack_sync/*",
    "u_core/u_pixel_fifo/fifo_*", "u_core/u_pixel_fifo/g_write_sync*", "u_core/u_pixel_fifo/pixel_fifo_empty*",
    "u_core/u_pixel_fifo/ram_word_valid*", "u_core/u_pixel_fifo/read_*", "u_core/u_pixel_fifo/spare_*",
    "u_core/u_pixel_fifo/u_ram/bist_mismatch*", "u_core/u_pixel_fifo/u_ram/rd_data*",
    "u_core/u_map_output/g_released_sync*", "u_core/u_map_output/map_*", "u_core/u_map_output/result_data*",
    "u_core/u_map_output/result_valid*", "u_core/u_map_output/write_*",

    # Lockup latches
    "scan_*lockup_*",
]
reason = "scan_en reaches every scan flop and stagger select latch, so each is a port register in shift and capture. Every stagger group shifts on its own edge, and the select latches follow the delayed clock in capture too. The camera group and core group 3 (CORDIC) share the shift edge nearest the mean arrival and are left out, so that their registers, the camera port registers among them, are held to the mean in every mode. The names take no mode, so the 48 SPI registers on function-mode port paths, whose group shifts first, are held to their mean arrival by scripts/clock_tree_check.sh instead"

# ------------------------------------------------------------------------------
# Own DRC decks
# ------------------------------------------------------------------------------

# The kit's recommended rule TM2.bR (SG13G2 layout rules, section 5.25),
# checked transparently: the kit's deck checks it with shielding, and the
# wide line's own edge then hides the gap
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]
