# ------------------------------------------------------------------------------
# dfp.toml   Sign-off configuration of the Anabranch-DFP chip
# ------------------------------------------------------------------------------

include = ["signoff/dfp.limits.toml", "signoff/chip.toml", "signoff/scan_ports.toml"]
design  = "design.json"

# The flow's results folder; another build's with -D results=FOLDER
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The pixel FIFO stops prefetching while its head is held, so that it takes
# fewer than its 259 words while the core pads a short line. The bench's run
# edges fills it to exactly its depth behind a held head.
[[fault]]
patch = "tests/cases/fault_pixel_fifo_room.patch"
fails = "bench"
