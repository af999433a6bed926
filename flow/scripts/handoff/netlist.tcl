# ------------------------------------------------------------------------------
# netlist.tcl   Scan-inserted Verilog of the final layout
# ------------------------------------------------------------------------------

set design $::env(HANDOFF_DB)
set out    [file join $::env(HANDOFF_OUT) netlist]

if {![file readable $design]} {
    error "no design $design"
}
read_db $design
file mkdir $out

write_verilog [file join $out dfp_chip.v]
write_verilog -include_pwr_gnd [file join $out dfp_chip.pg.v]

# A netlist without the stitched chains would be the pre-scan one
set block [ord::get_db_block]
set latches 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]] &&
        [regexp {^scan_(head_)?lockup_} [$inst getName]]} {
        incr latches
    }
}
if {$latches == 0} {
    error "$design holds no scan lockup latches"
}
puts "NETLIST  [llength [$block getInsts]] instances, $latches lockup latches, with and without supply pins"
