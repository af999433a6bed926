# ------------------------------------------------------------------------------
# eco_picture.tcl   Picture of the die with the ECO's cells alone
# ------------------------------------------------------------------------------

# Every standard cell of the released database, and every filler, is taken
# out of a scratch copy of the final database, so that pads, macros and the
# cells that the ECO and its repair added remain.
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set released {}
set channel [open $::env(ECO_START_CELLS)]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set released $name 1
}
close $channel

set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match PAD* [$master getType]]} {
        continue
    }
    if {![dict exists $released [$inst getName]] && [$master getType] ne "CORE_SPACER"} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
puts "ECO picture: $kept new cells"
if {!$kept} {
    error "$::env(ECO_DB) holds no cell beyond those of $::env(ECO_START_CELLS)"
}

save_image -resolution 5 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $::env(ECO_PICTURE)
exec convert $::env(ECO_PICTURE) -colors 32 PNG8:$::env(ECO_PICTURE)
