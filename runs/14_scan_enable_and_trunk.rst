.. ----------------------------------------------------------------------------
.. 14_scan_enable_and_trunk.rst   scan_en timed, trunk reroute traced
.. ----------------------------------------------------------------------------

==========================================================
Run 14: ``scan_en`` timed, the ECO's trunk reroute traced
==========================================================

Run 14 is ``make gds THREADS=8`` from an empty build folder on the flow of
run 13, with one change: shift and capture no longer hold ``scan_en`` by
case analysis, and ``test_ports.tcl`` launches it from the falling edge of
clk_core with 14 ns of input delay (settled 6 ns before the next rising
edge, as the specification asks). Only the mode hold stages and the ECO
read those files, so the chip repeats run 13: 52,704 cells, the ECO
changing 149 cells and routing 273 nets again, clk_core setup +0.789 ns in
the flow's final report. The flow took 57 min on this machine.

The run answered three findings of the review of the signed-off chip: the
``scan_en`` network (I2), the ECO's trunk reroute (I1) and the insertion from
the pad (I3). Its database also served for the pad studies (I7, I8) and the
first hand-off views.

``scan_en`` misses at the stagger latches
=========================================

``signoff run signoff/dfp.toml --only slack`` on the final database::

   fail setup/shift/slow_1p08V_125C: -0.59863 ns (at least 0), scan_en to u_core/u_clock_reset/g_core[4].u_stagger/u_select/D; 2 of 10039 endpoints miss, by 0.6468 ns in all
   fail setup/capture/slow_1p08V_125C: -0.59863 ns (at least 0), scan_en to u_core/u_clock_reset/g_core[4].u_stagger/u_select/D; 2 of 15049 endpoints miss, by 0.6468 ns in all

Every other item of every mode and corner passed, hold at +0.055 ns. The
path (``scripts/worst_paths.py`` on that run) runs from the pad through
seven ``sg13g2_buf_1`` fanout buffers that ``repair_design`` gave the net
at placement, three of them over 0.9 ns::

   shift    slow_1p08V_125C  setup   -0.599 ns  group clk_core: scan_en -> u_core/u_clock_reset/g_core[4].u_stagger/u_select
                                  largest stages: fanout10953/X (sg13g2_buf_1) 1.508, fanout10921/X (sg13g2_buf_1) 1.254, fanout11823/X (sg13g2_buf_1) 0.938
                                  latch borrows 19.140 of 19.140 ns, 0.000 ns to spare
   shift    fast_1p32V_m40C  setup    0.000 ns  group clk_core: scan_en -> u_core/u_clock_reset/g_core[4].u_stagger/u_select
                                  latch borrows 16.642 of 19.685 ns, 3.043 ns to spare

The select latch is open while both of its clock inputs are low, so the
timer lets ``scan_en`` borrow into the low phase and reports zero slack
until the borrow runs out at the closing (rising) edge. The specification's
own figure, 5.3 ns from the pin to the stagger latches, came from no
sign-off run; here it was 6.2 ns at the global route. ``repair_timing
-setup`` in the shift hold stage, tried on the same database, resized three
cells and gave up on the borrowing latches (RSZ-0062). The fix puts every
buffer of the ``scan_en`` tree on ``sg13g2_buf_4`` in the repair stage: a
trial on run 14's global route brought the latest latch input from 6.2 ns
to 3.5 ns after the pin (2.4 ns of borrow to spare at the slow corner).

The ECO's trunk reroute
=======================

The ECO changed ``trunk_root_0_net`` again and put it back::

   ECO: trunk net trunk_root_0_net changed by the router (155 wire elements, 151 before), put back

The ECO was repeated on copies of run 14's inputs at 8 threads, with every
trunk net's wire and guides compared before and after, and with the
router's DRC report written after each pass (``-drc_report_iter_step 1``).
The guides of every trunk net were unchanged, and none of the 149 changed
cells lies near the rerouted span. The router's first passes report three
faults of the net with itself on Metal5::

   violation type: Metal Spacing
        srcs: net:trunk_root_0_net
        bbox = (1725.1100, 1910.6800) - (1725.5300, 1910.9000) on Layer Metal5

with the other two at (1449.23, 1906.06) and (1475.79, 1906.48). Each lies
at a one-track jog (0.42 um) of the 0.42 um wide trunk, which the router
had drawn itself in the main route. Read back from the database, the jog
breaks the trunk rule's doubled Metal5 spacing (0.42 um), and the repair
passes rip up and reroute the span around it. The same ECO with the rule's
Metal5 spacing set to the layer's own 0.21 um reported no trunk fault in
any pass, and every trunk net covered the same metal and cuts afterwards.

The fix keeps the doubled width and drops the doubled spacing of the rule
(``clock_tree.tcl``), and the ECO no longer keeps and restores trunk wires.
The router re-encodes wires that it does not change, so the new check
``scripts/check_trunk_wires.py`` compares the region each untouched trunk
net covers on every layer between ``5_5_route`` and ``5_6_eco``, and fails
the eco stage otherwise. On the trial it passes; on the trial without the
fix it fails on ``trunk_root_0_net`` (Metal5); ``make check-trunk-fault``
fails it on a copy with a 2 um stub on one trunk net.

Insertion from the port
=======================

``scripts/clock_tree_check.sh`` now holds clk_core insertion from the
chip's port, input pad cell included::

   clk_core insertion from the port 3.243 ns (input pad cell 0.424 ns, tree 2.820 ns)    slow
   clk_core insertion from the port 1.383 ns (input pad cell 0.173 ns, tree 1.210 ns)    fast

against the specification's 3.5 ns.

Pads
====

Bond-pad DRC markers (finding I7). Six pad cell types were laid out along
one edge of a small test die with the kit's seal ring and run through the
kit's deck (pad table, then the full main and extra decks without density).
The bond pad alone and the pad cells alone give no Pad.fR marker. At the
flow's placement (offset 5 um along the side, 70 um outwards) each pad cell
type gives a fixed count, and the chip's 72 pads add up to exactly run 13's
877:

.. list-table:: Pad.fR markers at the flow's bond-pad placement
   :header-rows: 1

   * - Pad cell
     - Markers each
     - On the chip
     - Total
   * - sg13g2_IOPadOut16mA
     - 11
     - 25
     - 275
   * - sg13g2_IOPadIn
     - 8
     - 28
     - 224
   * - sg13g2_IOPadVdd
     - 32
     - 5
     - 160
   * - sg13g2_IOPadVss
     - 9
     - 5
     - 45
   * - sg13g2_IOPadIOVdd
     - 32
     - 4
     - 128
   * - sg13g2_IOPadIOVss
     - 9
     - 5
     - 45

The rule asks that metal touching a pad opening run on for at least 7 um
past the opening's edge. Each pad cell's ``pad`` pin is a 70 x 3 um strip on
Metal2 to TopMetal2 along its outer edge, and its IOVSS bus starts 7 um
(TopMetal2 8.5 um) in from that edge, so the metal that leaves the bond
pad runs on for 3 um. The Metal2 markers come from notches in the cell's
own Metal2 beside the strip. Moving the bond pad 3 um into the cell clears
Metal3 to TopMetal2 but puts the strip's TopVia2 row inside the opening with
1.05 um of enclosure against Pad.gR's 1.4 um (37 new markers in every pad
cell type) and halves the opening's distance to the cell's Activ; any more
overlap brings the bond pad's TopMetal2 within 5 um of the IOVSS bus. The
markers therefore come from the kit's pad cells against its bond pad, and
the placement stays as the platform sets it.

Output pad inputs (finding I8). The kit's pad netlists give ``c2p`` of
``sg13g2_IOPadOut16mA`` two ``sg13g2_LevelUpInv`` inputs, 3.66 um2 of gate
(1.95 thin and 1.71 thick oxide) and no diode; the kit's pad layout ties
4.5 um2 of diffusion to it, which the kit's antenna deck counts as a diode
(a 2,000 um2 plate on ``c2p`` gave no marker in a test layout, an
80,000 um2 plate gave Ant.e markers). The new own check
``scripts/pad_input_antenna.py`` holds every such net to the stricter
no-diode limits, metal ratio under 200 and cut ratio under 20, with the
pad's own ``c2p`` metal (60.04 um2) and cuts (1.99 um2) added. On run 14's
final database::

   PASS  pad input antenna: 25 nets, worst ratio 101.9 (g_scan\[1\].u_pad_out/net10039), worst via ratio 0.62 (g_scan\[2\].u_pad_out/net10043), limits metal 200, via 20

``make pad-antenna-fault`` fails it on a copy with three overloaded nets. No
diode was added.

Not run
=======

Run 14 had no full sign-off run: only ``slack``, and ``power,ir`` for the
first hand-off views. The scan_en and trunk fixes were judged on trials of
run 14's database; run 15 is the full run with them.
