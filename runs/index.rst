.. ----------------------------------------------------------------------------
.. index.rst   Table of flow runs
.. ----------------------------------------------------------------------------

===================
Anabranch-DFP runs
===================

Each run that decided something has a record in this folder. The table
gives the stage it reached and its main figures. Setup figures are at the
slow corner with OCV and uncertainty, hold at the fast corner. A dash means
the figure does not exist at that stage. The RTL was frozen with run 10.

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
     - Record
   * - 01
     - synthesis, 10 taps
     - -
     - -
     - -
     - -
     - -
     - 45,000
     - 01_trial_synthesis.rst
   * - 01
     - synthesis, 8 taps
     - -
     - -
     - -
     - -
     - -
     - 40,227
     - 01_trial_synthesis.rst
   * - 02
     - detailed placement
     - +1.309 (clk_core)
     - 0 (clk_core)
     - -
     - 0 (trial global route)
     - -
     - 42,588
     - 02_placement.rst
   * - 03
     - testbench on the RTL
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
     - 04_mutants.rst
   * - 05
     - clock trees, global route
     - +0.858 (clk_core)
     - 0
     - +0.036 at the tree; -0.36 after global-route repair
     - 0
     - -
     - 46,493
     - 05_clock_tree.rst
   * - 06
     - detailed route, run 05 database
     - -
     - -
     - -
     - 0
     - 241 (stalled)
     - 46,493
     - 06_detailed_route.rst
   * - 07
     - clock trees at global route, four trials
     - +0.08 (clk_core, last trial)
     - 0
     - +0.01 before repair (last trial)
     - 0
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
     - 08_trial_signoff.rst
   * - 09
     - sign-off of the first make-built GDS
     - +0.46 (clk_core), -0.42 (spi_sclk)
     - -0.93 (spi_sclk)
     - -0.46 (slow, line ring)
     - 0
     - 0 router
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
     - 10_final_signoff.rst
   * - 11
     - cut rows, post-route ECO, full sign-off
     - +0.56 (clk_core); spi_sclk met
     - 0
     - -0.045 (bist, slow, one macro pin); func, shift and capture met
     - 0
     - 0 router; 2 Metal5 minimum-area markers on the clock trunk
     - 52,728
     - 11_cut_rows_eco.rst
   * - 12
     - run 11's misses repaired in the flow; sign-off stopped in its DRC
     - +0.79 (clk_core)
     - 0
     - met in every mode and corner
     - 0
     - 0 router; kit-deck DRC unfinished
     - 52,704
     - 12_clean_signoff_checks.rst
   * - 13
     - ``make signoff`` from a fresh clone, recorded: SIGNOFF PASS
     - +0.79 (clk_core)
     - 0
     - +0.055 (worst over modes and corners)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,704
     - 13_clean_checkout_signoff.rst
   * - 14
     - ``make gds`` with ``scan_en`` timed in shift and capture; slack run only
     - +0.79 (clk_core); -0.599 in shift and capture (``scan_en`` to a stagger latch)
     - -0.647 (shift, capture)
     - +0.055 (worst over modes and corners)
     - 0
     - 0 router; kit-deck DRC not run
     - 52,704
     - 14_scan_enable_and_trunk.rst
   * - 15
     - ``make signoff`` from a fresh clone, trunk rule at the layer's spacing; stopped in the sign-off
     - +0.79 (clk_core, flow report)
     - 0
     - -
     - 0
     - 0 router; kit-deck DRC not run
     - 52,707
     - 15_trunk_rule.rst
   * - 16
     - ``make signoff`` from a fresh clone, ``scan_en`` tree upsized: SIGNOFF FAIL on port skew in shift and capture
     - +0.661 (clk_core); 0.000 at the borrowing stagger latches
     - 0
     - +0.030 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,712
     - 16_scan_enable_timed.rst
   * - 17
     - ``make signoff`` from a fresh clone after the closure fixes, recorded: SIGNOFF PASS
     - +0.661 (clk_core); 0.000 at the borrowing stagger latches, 2.83 to spare
     - 0
     - +0.030 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,712
     - 17_closure_signoff.rst
   * - 18
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone, hand-off views built: SIGNOFF PASS, ``record`` 20 of 20
     - +0.661 (clk_core); 0.000 at the borrowing stagger latches, 2.83 to spare
     - 0
     - +0.030 (bist, fast)
     - 0
     - 0 router; kit-deck DRC passes
     - 52,712
     - 18_release_1_0.rst
