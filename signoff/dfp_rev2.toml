# ------------------------------------------------------------------------------
# dfp_rev2.toml   Sign-off configuration of revision 2
# ------------------------------------------------------------------------------

include = ["signoff/dfp_rev2.limits.toml", "signoff/chip.toml", "signoff/scan_ports_rev2.toml"]
design  = "eco/design.json"

[vars]
results = "build/rev2/flow/results"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# The ECO against the released database
# ------------------------------------------------------------------------------

# Kept: the chip's ports, pins, pad order and outline, and every start cell
# in its place. The logic, netlist and base layers change with the new
# function. The fillers are no start cells of the check; those that made
# room are put back where they still fit. Excepted: the two gates of
# CONTROL's old capture enable, which the new logic replaces; the cells of
# release 1.0 left driving nothing once the patch is in, which the ECO
# sweeps (a slew buffer on a write-mask pin of the reference macro, which
# the new mask buffers take over, two buffers of the camera clear tree that
# fed only the map launch flops, which now take a reset of their own, and
# six hold buffers on scan hops that the new flops split); and, for the
# clock tree, the 74 new flops and the leaf buffers added where no leaf near
# them had room. No lockup latch is added: each new flop joins its chain
# beside a flop of its own clock group.
[frozen]
start  = "build/flow/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core/u_regs/_1871_", "u_core/u_regs/_1872_",
          "slew_eco_17", "place7398", "place7399", "hold12323", "hold12508", "hold12575", "hold12634",
          "hold12858", "hold12927",
          "u_core/u_regs/ref_capture*", "u_core/u_reference/capture_running*", "u_core/u_reference/word_waiting*",
          "u_core/u_reference/even_entry*", "u_core/u_reference/odd_entry_held*",
          "u_core/u_map_output/frame_mark*", "u_core/u_map_output/result_drop*",
          "u_core/u_map_output/u_bus_sync*", "eco_clock_leaf_*"]
reason = "the two gates of the old capture enable are replaced by the new logic; a slew buffer on a write-mask pin, two buffers of the camera clear tree that fed only the map launch flops, and six hold buffers on split scan hops drive nothing once the patch is in and are swept; the 74 new flops are new clock sinks, on leaves with room or on new leaf buffers, and no lockup latch is added"

# ECO size, set from the plan: about 70 flops with their logic, repair and
# fill around them
[[goal]]
figure = "cells_added"
max    = 2000

[[goal]]
figure = "cells_removed"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The listing of the shared settings names whole units; the map FIFO's core
# side is named register by register, and revision 2 adds registers there
[[timing.offset]]
name   = ["u_core/u_map_output/frame_mark*", "u_core/u_map_output/result_drop*", "u_core/u_map_output/u_bus_sync*"]
reason = "core group 5 registers of the map FIFO's write side that revision 2 adds; like the rest of that group they shift on their own staggered edge"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_map_output.beat_valid"]
reason = "map launch valid level, seen by the core through a two-flop synchronizer so that the map FIFO reads empty only with the bus idle"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The pixel FIFO stops prefetching while its head is held, so that it takes
# fewer than its 259 words while the core pads a short line. The bench's run
# edges fills it to exactly its depth behind a held head.
[[fault]]
patch = "tests/cases/fault_pixel_fifo_room.patch"
build = "make rev2-sources"
fails = "bench"
