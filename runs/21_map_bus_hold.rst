.. ----------------------------------------------------------------------------
.. 21_map_bus_hold.rst   Revision 2 with the map bus mend, one-piece run
.. ----------------------------------------------------------------------------

===================================================================
Run 21: revision 2 with the map bus mend, one-piece fresh-clone run
===================================================================

Revision 2 now keeps a map result's second beat through a clear that comes
while ``cam_clk`` is stopped, and refuses a BIST start while a beat waits on
the bus (*Anabranch-DFP interface*, section 6.2). The change is part of the
revision 2 RTL patch and of the ECO stage. This run built and signed off
both levels in one piece from a fresh clone.
**The sign-off command passes both levels**: ``SIGNOFF PASS dfp`` and ``SIGNOFF PASS dfp_rev2``. ``make signoff`` itself
ended with status 2, because the project's own scripts fail on two listed
misses: the clock tree check on both levels, which now measures skew over
every clock sink, and revision 2's stagger gate simulation at the slow
corner. Both levels' hand-off views were built (25 views each). Release 1.1
is not made.

How it ran
==========

A fresh clone of commit ``4ab249d`` beside the project's checkout, with an
empty build folder, ran in one piece::

   make signoff SIGNOFF_FLAGS_REV2=--record THREADS=8        (232 min)

The machine had been replaced since run 20, so the checkout's own build was
empty as well. The same commit's flow had run in the checkout first, where
the ECO stage and a part of revision 2's sign-off were judged (below).
Release 1.0's netlist and final reports came out the same in the clone as in
the checkout, and so did revision 2's. A local ``make ci THREADS=4`` on a
clean clone of the same commit passed in 30 min, beside this run.

The fault and the mend
======================

With ``cam_clk`` stopped, the soft reset flush raises ``camera_hold``,
which clears the camera side through its reset synchronizer without a
clock edge. In release 1.0 that clear also reset ``second_beat`` and the
launch flops of the map bus, so a second beat launched at the edge that
sampled its first was gone before the next ``map_clk`` edge. BIST ended in
the same flush, and it also clocked the launch flops from ``clk_core``
while ``map_clk`` stayed on the stopped ``cam_clk``. BIST could start
because the released pointer had moved when the second beat left, so the
map FIFO read empty.

In revision 2:

* ``second_beat`` (the register that synthesis names ``result_open``) is
  reset by the camera reset alone;
* the 17 launch flops take ``camera_reset_n & (camera_clear_n |
  ~second_beat)``, so the clear reaches them only while a first beat waits
  to be sampled, and such a beat is withdrawn with its result;
* ``beat_valid`` passes a two-flop synchronizer into ``clk_core``, and the
  map FIFO reads empty only with the bus idle, so no BIST starts over a
  waiting beat.

The ECO stage makes the same change on the released database: it moves the
reset pin of ``result_open``, adds a NAND2B and an AND2 with two
``sg13g2_buf_4`` for the launch flops' reset, two scan flops for the
synchronizer and an OR2 at the empty flag's input. The camera reset and
clear roots are found at the output gates of their synchronizers, since
the release's buffering renamed their nets. Two buffers of the camera clear
tree (``place7398``, ``place7399``) fed only the launch flops and are swept,
and ``signoff/dfp_rev2.toml`` excepts them.

The bench run ``bus_hold`` stops ``cam_clk`` after a first beat is sampled
and then applies ``CORE_RESET``, ``CAMERA_RESET`` or a BIST start, with
the receiver's beat count kept over the run. On the patch before the mend
it stopped at its first check::

   ERROR bus_hold CORE_RESET over a D beat: first map_clk edge after the restart took map_valid 0 map_data 0000, not the D beat 7fff
   bus_hold: 0 map words checked, 810 discarded, 1621 beats, 26 SPI transfers, 7 errors
   BENCH FAIL

and with the mend::

   bus_hold BIST start over a D beat: BIST refused twice over D beat 8000, then run whole
   bus_hold: 1020 map words checked, 1922 discarded, 5884 beats, 85 SPI transfers, 0 errors
   BENCH PASS

Judged in the checkout
======================

On the checkout's database the ECO stage added 340 cells (74 flops, 6 new
clock leaves), removed 11 and routed 683 nets again, and the trunk check
passed 16 of 16 after both ECO stages. After the ECO stage clk_core setup
read -2.059 ns on the reference capture's new gates (``capture_enable``,
``ref_valid``, the reference macro's enables), as the repair stage had
still to size them, and +0.615 ns after it; hold was +0.066 ns at the fast
corner. ``signoff run --only frozen,equiv`` passed, and ``--only
crossings,gatesim,electrical,slack`` passed all but ``crossings``, which
found the new synchronizer unlisted (24 of 25). It is now listed as a
``[[crossing]]`` of ``dfp_rev2``, and this run started from that commit.

Verdicts
========

Release 1.0 (``dfp``)::

   PASS  lock, design, size, structure, bench (16 of 16), placement, equiv,
         coverage, crossings (25 of 25), antenna, parasitics, electrical
         (37 of 37), slack (84 of 84), corners, grid, clocks (20 of 20),
         exceptions, constrained, sdc, power, routing, ir, gatesim (22 of
         22), macros, rtl, mutants, lvs (25 of 25), drc (3 of 3), goals
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision 2 (``dfp_rev2``)::

   PASS  lock, design, size, structure, equiv, placement, antenna, frozen
         (7 of 7), bench (17 of 17), power, routing (6 of 6), grid,
         crossings, ir, parasitics, electrical (37 of 37), slack (84 of
         84), corners, coverage, clocks (20 of 20), constrained,
         exceptions, sdc, macros, gatesim (24 of 24), lvs (25 of 25), rtl,
         mutants, drc (3 of 3), goals (6 of 6)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfp_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0's ``record`` compared its 20 figures with the committed row and
found each within its bar, so its row stays. Revision 2's figures are the
new ``dfp_rev2`` rows of ``runs/signoff.csv``.

The ECO
=======

Figures of the ``frozen`` check against release 1.0's final database::

   cells_added 405   cells_removed 11   cells_resized 0   cells_moved 0   nets_rerouted 1258

against the goals of 2,000, 1,500, 0 and 1,500 (run 20: 397, 9, 0, 0 and
1,163). The ECO stage adds 340 cells, 74 of them scan flops, and 6 new
clock leaf buffers, removes 11 cells and routes 683 nets again (run 20:
333, 72, 5, 9 and 660). Chains hold 841 to 843 flops, 5,052 in all, with
no new lockup latch, and the scan shift simulation passes every chain.

Timing against run 20
=====================

Worst slack from ``scripts/worst_paths.py`` on this run's revision 2, in
ns, with run 20 beside it:

.. list-table:: Worst slack, run 21 and run 20 (revision 2)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func
     - +0.615 (+0.605)
     - +2.022 (+2.025)
     - +0.251 (+0.254)
     - +0.066 (+0.067)
   * - bist
     - +0.615 (+0.605)
     - +2.022 (+2.025)
     - +0.153 (+0.153)
     - +0.060 (+0.061)
   * - shift, capture
     - 0 at the borrowing stagger latches, 2.754 to spare
     - 0, 4.005 to spare
     - +0.251
     - +0.066 (shift), +0.064 (capture)

The worst func setup path runs from BIST's expected data into line ring
macro 4, and the worst func hold path from ``capture[28]`` into
``odd_entry_held[3]``, the same hold path as in run 20. The map bus outputs keep their margin: map_clk setup
+1.190 ns at the slow corner in the flow's final report (release 1.0
+1.194 ns).

Power and IR
============

Function workload 53.18 mW, IR drop 0.29%; shift workload 44.50 mW,
IR drop 0.16% (release 1.0 in this run: 52.52 mW and 0.29%, 44.15 mW and
0.16%).

Own scripts
===========

On release 1.0 every own script passes but the clock tree check, which now
also measures skew over every clock pin that the timer lists. On revision 2
the clock tree check and the stagger gate simulation fail; every bad input
fails as it must on both levels.

* Clock tree check, both levels the same: over registers the clk_core
  domain spreads 0.377 ns (slow) and 0.164 ns (fast), within 0.6 ns. Over
  every clock sink it spreads 2.270 ns and 0.977 ns, cam_clk 2.333 ns and
  0.998 ns, and five clk_core shift groups 0.669 to 1.193 ns at the slow
  corner. At the slow corner the SRAM clock pins arrive at 2.02 to
  2.44 ns against 2.85 to 3.23 ns for the registers, the lockup latches
  from 0.96 ns and the clock switch latches at 1.15 and 1.23 ns. The
  worst SRAM input hold slack on release 1.0 is 0.11 ns at the fast corner
  (``A_DIN[0]`` of the pixel FIFO) and 0.28 ns at the slow corner, from a
  timing probe on the final database outside the flow, so the early taps
  cannot move towards the registers without hold repair at the macro
  inputs.
* Stagger gate simulation, revision 2, slow corner, ``scan_en`` raised 1 ns
  before a shift edge::

     73362.161 ns  u_core/u_clock_reset/g_core[3].u_stagger/u_mux high for only 0.303 ns
     73400.000 ns  u_core/u_clock_reset/g_core[3].u_stagger/u_mux rose 2 times in the period

  as in run 20 (0.29 ns). The fast corner passes.
* Revision 2 otherwise: scan shift simulation (5,052 flops), four-state
  reset simulation, shift edges (23.3%), hold buffers (1.99%), BIST gate
  simulation at five phases and the pad input antenna check pass.

Not judged
==========

The command does not judge the skew over every clock sink, the stagger
outputs or the map bus with ``cam_clk`` stopped at the gate level beyond
``gatesim``'s bench runs. ``bus_hold`` tries one point of each case (one
stop phase, one result a part). No ``--release`` run was made, so release
1.1 is not made.

