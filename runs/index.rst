.. ----------------------------------------------------------------------------
.. index.rst   Table of flow runs
.. ----------------------------------------------------------------------------

===================
Anabranch-DFP runs
===================

Each run that decided something has a record in this folder. The table
gives the stage it reached and its main figures. Setup figures are at the
slow corner with OCV and uncertainty, hold at the fast corner. A dash means
the figure does not exist at that stage or the run's record does not give
it. The RTL was frozen with run 10 and changed once after it, for run 11,
where every clock gate was made to open during reset.

Cells are the placed standard cells from run 02 on. Run 01 gives the
synthesized netlist as Yosys counted it, with the 72 pad cells and 8 SRAMs.
Runs 13 and 18 also give the sign-off figure ``synth_cells`` of the
synthesized netlist, which in run 18 equals the core's 40,406 logic cells
(``flow/scripts/cell_count.py``) plus the 53 signal pad cells. The logic
count rose by 259 from run 01's 40,147. Each of the 42 clock gates gained an
inverter and a NAND2 with the reset change, which accounts for 84 cells. The
other 175 came in with the revised camera capture and clock switch and the
first committed synthesis settings. They were not split further, because
the settings of run 01 are not on record.

Area is that of the standard cells, pads and SRAMs aside, with the die where
the record gives it. Runs 17 and 18 take the sign-off figures
``cell_area_um2`` and ``die_area_um2`` from ``runs/signoff.csv``, the row
that run 17 wrote and run 18's ``record`` check matched. Runs 20 and 21 take
revision 2's figures from the ``dfp_rev2`` row that each wrote, and run 22
both levels' figures from the rows that its ``record`` checks matched. Run 13 takes the
same figures from its own row. Runs 02 and 10 to 12 take the cell area from
the flow's area report, and runs 02 and 10 give the die outline of the
floorplan. Run 01's figure is its netlist's 2.68 mm2 less the pads
(1.04 mm2) and SRAMs (1.05 mm2).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - 01
     - synthesis, 10 taps
     - -
     - -
     - -
     - -
     - -
     - 45,000 with pads and SRAMs
     - -
     - 01_trial_synthesis.rst
   * - 01
     - synthesis, 8 taps
     - -
     - -
     - -
     - -
     - -
     - 40,227 with pads and SRAMs (40,147 logic)
     - 0.59 mm2 (2.68 mm2 with pads and SRAMs)
     - 01_trial_synthesis.rst
   * - 02
     - detailed placement
     - +1.309 (clk_core)
     - 0 (clk_core)
     - -
     - 0 (trial global route)
     - -
     - 42,588
     - 0.694 mm2, die 2,487 x 2,651 um
     - 02_placement.rst
   * - 03
     - testbench on the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 03_bench.rst
   * - 04
     - mutants on the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 04_mutants.rst
   * - 05
     - clock trees, global route
     - +0.858 (clk_core)
     - 0
     - +0.036 at the tree; -0.36 after global-route repair
     - 0
     - -
     - 46,493
     - -
     - 05_clock_tree.rst
   * - 06
     - detailed route, run 05 database
     - -
     - -
     - -
     - 0
     - 241 (stalled)
     - 46,493
     - -
     - 06_detailed_route.rst
   * - 07
     - clock trees at global route, four trials
     - +0.08 (clk_core, last trial)
     - 0
     - +0.01 before repair (last trial)
     - 0
     - -
     - -
     - -
     - 07_clock_rework.rst
   * - 08
     - first full sign-off, trial GDS
     - +0.46 (clk_core), -0.42 (spi_sclk)
     - -0.93 (spi_sclk)
     - -0.073 (func, fast)
     - 0
     - 0 router; 240,292 kit-deck markers
     - -
     - -
     - 08_trial_signoff.rst
   * - 09
     - sign-off of the first make-built GDS
     - +0.46 (clk_core), -0.42 (spi_sclk)
     - -0.93 (spi_sclk)
     - -0.46 (slow, line ring)
     - 0
     - 0 router
     - -
     - -
     - 09_routed_signoff.rst
   * - 10
     - routed, filled GDS, full sign-off
     - +0.62 (clk_core), -0.31 (spi_sclk)
     - -0.52 (spi_sclk)
     - -0.17 (bist, fast); func met
     - 0
     - 0 router; 226,028 Metal1 markers inside the SRAMs
     - 53,103
     - 837,233 um2, die 2.487 x 2.651 mm
     - 10_final_signoff.rst
   * - 11
     - cut rows, post-route ECO, full sign-off
     - +0.56 (clk_core); spi_sclk met
     - 0
     - -0.045 (bist, slow, one macro pin); func, shift and capture met
     - 0
     - 0 router; 2 Metal5 minimum-area markers on the clock trunk
     - 52,728
     - 840,029 um2
     - 11_cut_rows_eco.rst
   * - 12
     - run 11's misses repaired in the flow; sign-off stopped in its DRC
     - +0.79 (clk_core)
     - 0
     - met in every mode and corner
     - 0
     - 0 router; kit-deck DRC unfinished
     - 52,704
     - 839,507 um2
     - 12_clean_signoff_checks.rst
   * - 13
     - ``make signoff`` from a fresh clone, recorded: SIGNOFF PASS
     - +0.79 (clk_core)
     - 0
     - +0.055 (worst over modes and corners)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,704 placed, 40,459 synthesized
     - 839,507 um2, die 6.593 mm2
     - 13_clean_checkout_signoff.rst
   * - 14
     - ``make gds`` with ``scan_en`` timed in shift and capture; slack run only
     - +0.79 (clk_core); -0.599 in shift and capture (``scan_en`` to a stagger latch)
     - -0.647 (shift, capture)
     - +0.055 (worst over modes and corners)
     - 0
     - 0 router; kit-deck DRC not run
     - 52,704
     - -
     - 14_scan_enable_and_trunk.rst
   * - 15
     - ``make signoff`` from a fresh clone, trunk rule at the layer's spacing; stopped in the sign-off
     - +0.79 (clk_core, flow report)
     - 0
     - -
     - 0
     - 0 router; kit-deck DRC not run
     - 52,707
     - -
     - 15_trunk_rule.rst
   * - 16
     - ``make signoff`` from a fresh clone, ``scan_en`` tree upsized: SIGNOFF FAIL on port skew in shift and capture
     - +0.661 (clk_core); 0.000 at the borrowing stagger latches
     - 0
     - +0.030 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,712
     - -
     - 16_scan_enable_timed.rst
   * - 17
     - ``make signoff`` from a fresh clone after the closure fixes, recorded: SIGNOFF PASS
     - +0.661 (clk_core); 0.000 at the borrowing stagger latches, 2.83 to spare
     - 0
     - +0.030 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,712
     - 845,991 um2, die 6,593,037 um2
     - 17_closure_signoff.rst
   * - 18
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone, hand-off views built: SIGNOFF PASS, ``record`` 20 of 20
     - +0.661 (clk_core); 0.000 at the borrowing stagger latches, 2.83 to spare
     - 0
     - +0.030 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,712 placed, 40,459 synthesized (40,406 logic)
     - 845,991 um2, die 6,593,037 um2
     - 18_release_1_0.rst
   * - 19
     - revision 2 (ECO on release 1.0) in a fresh clone, brought forward once: SIGNOFF FAIL ``dfp_rev2`` (routing, drc, electrical); release 1.0 SIGNOFF PASS, ``record`` 20 of 20
     - +0.623 (clk_core); 0.000 at the borrowing stagger latches, 2.82 to spare
     - 0
     - +0.057 (bist, fast)
     - 0
     - 2 router (Metal5 spacing beside a trunk); the kit's deck finds the same place
     - 53,248 placed, 40,884 synthesized; ECO 467 added, 11 removed
     - 856,742 um2, die 6,593,037 um2
     - 19_revision_2_signoff.rst
   * - 20
     - revision 2 (ECO on release 1.0) and release 1.0, ``make signoff`` in one piece from a fresh clone, revision 2 recorded: SIGNOFF PASS ``dfp`` (``record`` 20 of 20) and SIGNOFF PASS ``dfp_rev2``; revision 2's stagger gate simulation fails at the slow corner, and its hand-off views stopped on a hand-off target fault
     - +0.605 (clk_core); 0.000 at the borrowing stagger latches, 2.77 to spare
     - 0
     - +0.061 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 53,149 placed, 40,884 synthesized; ECO 397 added, 9 removed
     - 855,845 um2, die 6,593,037 um2
     - 20_revision_2_one_piece.rst
   * - 21
     - revision 2 with the map bus mend and release 1.0, ``make signoff`` in one piece from a fresh clone, revision 2 recorded: SIGNOFF PASS ``dfp`` (``record`` 20 of 20) and SIGNOFF PASS ``dfp_rev2``; the clock tree check misses skew over every clock sink on both levels and revision 2's stagger gate simulation misses at the slow corner (both listed)
     - +0.615 (clk_core); 0.000 at the borrowing stagger latches, 2.75 to spare
     - 0
     - +0.060 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 53,166 placed, 40,954 synthesized; ECO 405 added, 11 removed
     - 856,108 um2, die 6,593,037 um2
     - 21_map_bus_hold.rst
   * - 22
     - core ring TopMetal2 sides 5 um apart for the kit's rule TM2.bR (own deck in the command's ``drc``), and the pixel FIFO's depth in the bench; both levels rebuilt in the checkout, not in one piece: SIGNOFF PASS ``dfp`` and ``dfp_rev2``, ``record`` 20 of 20 on each, ``faults`` 1 of 1 on each; the listed clock tree and stagger misses stand
     - +0.661 (clk_core, release 1.0), +0.615 (revision 2); 0.000 at the borrowing stagger latches
     - 0
     - +0.030 (release 1.0), +0.060 (revision 2), bist, fast
     - 0
     - 0 router; kit-deck DRC and the own TM2.bR deck pass on both levels
     - 52,712 (release 1.0) and 53,166 (revision 2) placed; ECO 405 added, 11 removed
     - 845,991 and 856,108 um2, die 6,593,037 um2
     - 22_ring_spacing_fifo_depth.rst
