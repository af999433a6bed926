# ------------------------------------------------------------------------------
# parasitics.tcl   SPEF of the final layout at each RC corner
# ------------------------------------------------------------------------------

set flow_out    [file normalize $::env(FLOW_OUT)]
set design      $::env(HANDOFF_DB)
set out         [file join $::env(HANDOFF_OUT) spef]
source [file join $flow_out orfs_files.tcl]

if {![file readable $design]} {
    error "no design $design"
}
read_db $design
file mkdir $out

# Extraction
# The kit's nominal rules, as the flow's stage reports use them. The max and
# min corners scale the capacitance unit by 1.12 and 0.88, which is how the
# reports and sign-off spread it towards the slow and fast corners.
set rules [file join $::orfs(PLATFORM_DIR) IHP_rcx_patterns.rules]
if {![file readable $rules]} {
    error "no extraction rules $rules"
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    error "$design has no routed nets to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal [file join $out dfp_chip.nom.spef]
write_spef $nominal

# Corner copies
if {[catch {exec grep -c {^\*C_UNIT 1 PF$} $nominal} found] || $found != 1} {
    error "$nominal has no single '*C_UNIT 1 PF' line to scale"
}
foreach {rc scale} {max 1.12 min 0.88} {
    set spef [file join $out dfp_chip.$rc.spef]
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > $spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF$" $spef}]} {
        error "$spef did not get its capacitance unit"
    }
}

# Against the flow's own
# The stage reports of the same database wrote its slow and fast SPEF, and
# the max and min copies must equal them but for the date.
set stage [file rootname [file tail $design]]
foreach {rc report_corner} {max slow min fast} {
    set flow_spef [file join $flow_out ${stage}_$report_corner.spef]
    if {![file readable $flow_spef]} {
        error "no $flow_spef from the flow's $report_corner report to compare with"
    }
    set differs [catch {exec bash -c "diff -q <(grep -v '^\\*DATE' $flow_spef) <(grep -v '^\\*DATE' [file join $out dfp_chip.$rc.spef])"}]
    if {$differs} {
        error "[file join $out dfp_chip.$rc.spef] differs from $flow_spef"
    }
}

puts "SPEF  $routed routed nets from $design, nominal rules, capacitance x1.12 max, x1.0 nom, x0.88 min, max and min equal to the ${stage} reports' SPEF"
