# ------------------------------------------------------------------------------
# topmetal2_wide_space.drc   TopMetal2 spacing beside wide lines
# ------------------------------------------------------------------------------
#
# The kit's recommended rule TM2.bR (SG13G2 layout rules, section 5.25): where
# a TopMetal2 line wider than 5.0 um runs parallel to other TopMetal2 for more
# than 50.0 um, the two stand at least 5.0 um apart. Inductor regions (IND)
# are exempt. The kit's deck, which the sign-off command runs, checks the
# rule with shielding, and a wide line's own edge then hides its gap to the
# next line: it marked neither release 1.0's core ring nor a plain bad pair.
# This deck runs as one of the command's own decks ([decks] own in
# signoff/chip.toml): source($input, $top_cell) and report(..., $report)
# follow its convention.
#
# The bad input is tests/cases/topmetal2_wide_space.py, whose layout must give
# exactly the markers that it lists (make drc-rules-fault).

source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep

wide_limit_um  = 5.0
space_limit_um = 5.0
run_limit_um   = 50.0

# TopMetal2 drawing and IND drawing, from the kit's layer table
metal   = input(134, 0) - input(27, 0)

# An opening by half the width limit keeps only the parts of the metal that
# are wider than the limit: a line of exactly 5.0 um vanishes in the shrink.
half = wide_limit_um / 2.0
wide = metal.sized(-half.um).sized(half.um)

# Facing edges of other metal closer than the space, over a projected run
# longer than the run limit. The check is transparent: every wide shape is
# also metal, and with shielding its own coincident edge hides the gap to
# its neighbour. Between two wide lines the gap is found from both sides, so
# each gap is reported once, as the area between the two edges.
faults = metal.separation(wide, space_limit_um.um, projection, transparent,
                          projection_limits((run_limit_um + 0.001).um, nil))
faults.polygons.merged.output("TM2.bR",
    "TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
