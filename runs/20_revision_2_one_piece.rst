.. ----------------------------------------------------------------------------
.. 20_revision_2_one_piece.rst   One-piece fresh-clone sign-off of both levels
.. ----------------------------------------------------------------------------

=============================================================
Run 20: revision 2 and release 1.0, one-piece fresh-clone run
=============================================================

This run is the first one-piece ``make signoff`` of both levels from a
fresh clone, with revision 2's row recorded. **The sign-off command passes
both levels**: ``SIGNOFF PASS dfp`` and ``SIGNOFF PASS dfp_rev2``. Release
1.1 is **not** made by it, because one of the project's own scripts fails
on revision 2 (the stagger gate simulation at the slow corner, below) and
revision 2's hand-off views stopped on a fault of the hand-off target.

How it ran
==========

A fresh clone of commit ``0b7d872`` beside the project's checkout, with an
empty build folder, ran in one piece::

   make signoff SIGNOFF_FLAGS_REV2=--record THREADS=8        (173 min)

It built release 1.0 from the RTL to its GDS, the ECO of revision 2 on
that database to its own GDS, signed off release 1.0 and then revision 2
(each with its shift-workload power and IR run and the own scripts), and
built the hand-off views. The machine also ran the in-checkout trials of
the same commit during the first hour. Release 1.0's netlist, DEF and
reports came out the same as in the checkout, and so did revision 2's
chain file and ECO stage log.

Verdicts
========

Release 1.0 (``dfp``)::

   PASS  lock, design, size, structure, equiv, placement, crossings, grid,
         antenna, routing, bench, power, parasitics, electrical, corners,
         slack, lvs, coverage, ir, constrained, clocks, sdc, exceptions,
         rtl, gatesim, macros, mutants, drc (3 of 3), goals
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision 2 (``dfp_rev2``)::

   PASS  lock, design, size, structure, equiv, crossings, frozen (7 of 7),
         bench (17 of 17), parasitics, electrical (37 of 37), corners,
         slack (84 of 84), placement, antenna, power, routing (6 of 6),
         coverage, constrained, clocks (20 of 20), sdc, exceptions, grid,
         ir, lvs (25 of 25), rtl, gatesim (24 of 24), macros, mutants,
         drc (3 of 3), goals (6 of 6)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfp_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0's ``record`` compared its 20 figures with the committed row and
found each within its bar, so its row stays. Revision 2's 18 figures are
the new ``dfp_rev2`` rows of ``runs/signoff.csv``.

The two faults of run 19 are gone. The ECO stage now places a cell that
drives macro pins at those pins: the reference macro's data multiplexers
stand above their own pins, and the repair stage buffered 5 SRAM inputs in
all (34 in run 19), none of them a reference ``A_DIN``. The ECO's detailed
routes hold obstructions on the Metal5 tracks beside the clock trunks
(``eco/scripts/trunk_keepout.tcl``), and ``routing`` and ``drc`` pass; the
trunk check found all 16 trunks unchanged after both ECO stages.

The ECO
=======

Figures of the ``frozen`` check against release 1.0's final database:

::

   cells_added 397   cells_removed 9   cells_resized 0   cells_moved 0   nets_rerouted 1163

against the goals of 2,000, 1,500, 0 and 1,500 (run 19: 467, 11, 0, 0 and
1,443). ``synth_cells`` is 40,884 and ``placed_cells`` 53,149 (release 1.0:
40,459 and 52,712). Standard-cell area is 855,845 um2, on the same die of
6,593,037 um2.

* The ECO stage adds 333 cells, 72 of them scan flops named as revision 2's
  synthesis names them, and 5 new clock leaf buffers; it removes 9 cells
  (the two gates of the old capture enable, a slew buffer on a write-mask
  pin, six hold buffers on scan hops that the new flops split) and routes
  660 nets again. The repair stage then resized 6 cells, inserted 47
  buffers on 20 nets, buffered 5 SRAM inputs and added 7 delay cells for
  the other modes, and routed 102 nets again.
* Chains: each chain gained 12 flops, with no new lockup latch: 841 or 842
  flops a chain, 5,050 in all (release 1.0: 829 or 830).
* Clock: clk_core register arrivals at the slow corner span 3.377 to
  3.728 ns (0.352 ns; release 1.0 0.315 ns), from the flow's final report;
  the command's ``clocks`` check passes 20 of 20 items and the project's
  clock tree check passes at both corners.

Timing against run 18
=====================

Worst slack from ``scripts/worst_paths.py`` on this run's revision 2, in
ns, with run 18 (release 1.0, whose figures this run's ``dfp`` repeats)
beside it:

.. list-table:: Worst slack, run 20 (revision 2) and run 18 (release 1.0)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func
     - +0.605 (+0.661)
     - +2.025 (+2.026)
     - +0.254 (+0.280)
     - +0.067 (+0.080)
   * - bist
     - +0.605 (+0.661)
     - +2.025 (+2.026)
     - +0.153 (+0.068)
     - +0.061 (+0.030)
   * - shift
     - 0.000, 2.77 spare (0.000, 2.83 spare)
     - 0.000, 4.01 spare (0.000, 4.03 spare)
     - +0.254 (+0.307)
     - +0.067 (+0.074)
   * - capture
     - 0.000, 2.77 spare (0.000, 2.83 spare)
     - 0.000, 4.01 spare (0.000, 4.03 spare)
     - +0.254 (+0.274)
     - +0.063 (+0.065)

The worst setup path is release 1.0's FIR ``pair_sum[39]`` into
``low_part[66]``. The worst hold path in func, shift and capture is new:
``u_reference/capture[28]`` into the new ``odd_entry_held[3]`` (+0.067 ns
fast). In BIST it is the pixel FIFO's read pointer into its synchronizer
(+0.061 ns fast). Shift and capture read 0.000 ns at the borrowing stagger
select latches, with the borrow to spare given.

Power and IR drop
=================

.. list-table:: Power and static IR drop, run 20 (revision 2)
   :header-rows: 1

   * - Workload
     - Power
     - Worst drop
   * - function (dense fringe)
     - 53.15 mW (release 1.0 in this run: 52.52 mW)
     - 3.46 mV (0.29%)
   * - shift (random patterns)
     - 44.50 mW (release 1.0 in this run: 44.15 mW)
     - 1.97 mV (0.16%)

The project's own scripts
=========================

Each level now writes to its own folder (``build/own_checks/dfp`` and
``build/own_checks/dfp_rev2``). Release 1.0: every script passed and every
bad input failed as it must. Revision 2::

   PASS  scan port offsets: signoff/scan_ports_rev2.toml matches build/rev2/flow/scan_chains.txt (12 registers)
   PASS  scan shift simulation: 6 chains, 5050 flops, every pattern out after exactly its chain's length
   PASS  reset X simulation: every watched output known for 5 us after rst_n rises
   PASS  largest edge 23.3% of 5050 scan flops (at most 30%, within the 25% design goal)
   PASS  hold buffers 1.99% of standard-cell area (under 8%)
   PASS  clock tree check: insertion, skew per group and domain, shift edges and listed port registers at both corners
   PASS  BIST gate simulation: the map FIFO fault alone flagged at every phase, the clean run passes
   FAIL  stagger gate simulation: see the corner results above      (slow corner; fast passes)
   PASS  pad input antenna: 25 nets, worst ratio 102.0, worst via ratio 0.62, limits metal 200, via 20
   PASS  the trunk wire check fails on a perturbed trunk
   PASS  the pad input antenna check fails on the three overloaded nets alone
   PASS  the clock tree check fails on the late port register u_core/u_spi/command_address[0]$_DFFE_PN0P_

The stagger gate simulation (review R5) fails at the slow corner in its
third window, where ``scan_en`` rises 1 ns before a rising edge of the
shift clock, outside the rule that it settle 6 ns before that edge::

   73282.135 ns  u_core/u_clock_reset/g_core[3].u_stagger/u_mux high for only 0.290 ns
   73320.000 ns  u_core/u_clock_reset/g_core[3].u_stagger/u_mux rose 2 times in the period

All 18 chain unloads stay intact, and the fast corner passes. Timing of the
final databases with their slow parasitics and ``test_mode`` held at 1
(no clocks, rising edges from the pins; a script outside the repository)
gives the cause. ``scan_en`` reaches core group 3's select latch 2.523 ns
after its pin in revision 2 and 2.463 ns in release 1.0; the latch closes
1.654 and 1.651 ns after the clock pin. Launched 1 ns ahead of the edge,
``scan_en`` therefore arrives 0.13 ns (revision 2) and 0.19 ns (release
1.0) before the latch closes, so the select changes about when the
group's undelayed edge reaches the mux. In revision 2 it changes after that
edge, and the mux output is a runt. The paths to that latch carry the same
cells and wire lengths in both levels. In revision 2 the extracted load of
the pad's ``scan_en`` net rose from 191 to 209 fF with its wire unchanged,
which points to coupling with the ECO's new wires. The stagger cell's latch
closes about as its mux sees the clock edge, so this window has no margin
in either level; release 1.0's ``scan_en`` arrives 0.06 ns earlier, and
its simulation shows one edge. The fix
belongs in the stagger cell, whose latch has to close ahead of the mux's
clock inputs by more than the latch's and the mux's own delays. It stays a
listed miss.

Hand-off views
==============

Release 1.0's views were built and checked in ``build/handoff``. Revision
2's stopped at the parasitics view: the hand-off target compared revision
2's SPEF with release 1.0's final SPEF, because it handed every level the
release's flow folder. The target now takes the level's flow folder
(``HANDOFF_FLOW``). That fix was run on this clone's revision 2 database
after the run, outside the one-piece run: all 25 views were built into
``build/handoff_rev2`` and the target's checks passed (pinout against the
interface, SPEF against the final reports' parasitics).

Not done in this run
====================

* Release 1.1 is not made: the stagger gate simulation fails on revision 2,
  and the hand-off views of revision 2 did not come from the one-piece run.
* No release run (``SIGNOFF_FLAGS=--release``) of revision 2 was made.
* The ECO's goals were set after the trial runs of the ECO stage, not before
  its first run.
