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

