.. ----------------------------------------------------------------------------
.. 22_ring_spacing_fifo_depth.rst   Core ring spacing and pixel FIFO depth
.. ----------------------------------------------------------------------------

=====================================================================
Run 22: core ring TopMetal2 spacing, and the pixel FIFO's depth test
=====================================================================

Two faults that passed every check before this run:

* Release 1.0's GDS breaks the kit's recommended rule TM2.bR (SG13G2 layout
  rules, section 5.25: 5.0 um beside a TopMetal2 line wider than 5.0 um over
  a parallel run of more than 50 um) at two places in ``dfp_chip``,
  (1243.68, 438.10) and (1243.68, 2215.46) um. The sign-off command's DRC
  runs the kit's deck, this rule among them, but the deck's check of it is
  shielded, and the wide line's own edge hides the gap.
* A one-operator change in the pixel FIFO (``rtl/pixel_fifo.sv``, the
  ``room`` term with ``fifo_valid`` ORed where it is ANDed) stops the read
  side's prefetch while the FIFO's head is held. No bench run showed it at
  the chip's ports.

This run rebuilt both levels in the checkout with the mended core ring and
signed them off with the command, which now runs the rule TM2.bR from the
project's own deck. **The command passes both levels**: ``SIGNOFF PASS
dfp`` and ``SIGNOFF PASS dfp_rev2``. No release was made.

How it ran
==========

In the project's checkout at commit ``c067054``, with an empty build
folder (the machine had been replaced since run 21)::

   make gds THREADS=8                                   (53 min)
   make rev2-gds            beside  make signoff-dfp THREADS=3
   make signoff-rev2 THREADS=4

The flow ran at its fixed 8 threads. ``make signoff-dfp`` and ``make
signoff-rev2`` are the two halves of ``make signoff`` (the command, the
shift-workload power and IR run and the own scripts of one level); the
hand-off views were built afterwards by ``make handoff``. It was not a
one-piece run from a fresh clone. Clean clones passed ``.ci/run``
(``CI=true``, empty ``HOME``) beside it: ``c067054`` in 25 min, and
``b05b98f``, which adds the ``faults`` check of both levels to CI, in
32 min.

The core ring
=============

The ring's 10 um sides on TopMetal1 (east and west) and TopMetal2 (south
and north) stood 3 um apart. Along the south and north sides of the core
the two TopMetal2 sides run parallel for 1,777 um, so each pair is one
marker of TM2.bR, centred on the die's middle in x. ``flow/stages/pdn.tcl``
now gives the ring spacings of 3 um on TopMetal1, which has no such rule,
and 5 um on TopMetal2. The outer (VDD) TopMetal2 sides move 2 um outwards,
and the VDD TopMetal1 straps and the outer TopMetal1 sides reach 2 um
further to meet them. The power grid stage's special wires were listed
before and after the change: only TopMetal1, TopVia2 and TopMetal2 shapes
of VDD differ (31 TopMetal1 shapes, 2 TopMetal2 shapes, 62 via arrays). No
signal or clock wire lies on TopMetal2, and every figure of release 1.0's
recorded row came out the same (below).

``signoff/rules/topmetal2_wide_space.drc`` is the project's deck of the
rule, which the command's ``drc`` check runs on both levels (``[decks]
own`` in ``signoff/chip.toml``; item ``own/topmetal2_wide_space``). Its
separation check is transparent: every wide shape is also TopMetal2, and
with shielding its own coincident edge hides the gap to its neighbour. The
kit's deck as installed here checks the rule with shielding, and its
``topmetal2`` table marked nothing on any of the layouts below, deep or
flat. The command's ``drc`` runs that deck with the recommended rules on
(its log in this run: ``RECOMMENDED enabled: true`` and ``Executing rule
TM2.bR``), which is how run 18 passed release 1.0's ring.

.. list-table:: TM2.bR markers
   :header-rows: 1

   * - Layout
     - Own deck
     - Kit's ``topmetal2`` table
   * - final GDS of release 1.0, this run
     - 0
     - 0
   * - the same with release 1.0's two outer TopMetal2 sides drawn back
     - 2, the gaps (355.12..2132.24, 436.60..439.60) and (355.12..2132.24, 2213.96..2216.96), centred at (1243.68, 438.10) and (1243.68, 2215.46)
     - 0 (deep and flat)
   * - bad input, ``tests/cases/topmetal2_wide_space.py``
     - the 5 bad gaps, once each; none of the 4 good pairs
     - 0
   * - final GDS of revision 2, this run (sign-off's ``drc``)
     - 0
     - not run

The bad input holds pairs on both sides of each limit: gaps of 3.0, 4.9
and 5.0 um, runs of 50 and 60 um, lines of 5.0 and 5.2 um, one narrow line
beside a wide one, and a pair inside an inductor region. ``make
drc-rules-fault`` (in CI) requires exactly the bad gaps, and requires the
judge to fail on a report with no marker. The own deck covers TM2.bR alone.
Of the kit's other recommended rules in its main deck, MIM.gR and
npn13G2.bR concern devices that the chip does not have, and Pad.fR marks
the kit's bond pads against their I/O cells (877 markers, noted by the
command and not counted).

``runs/ring_tm2_south.png`` (``make ring-picture``) shows the two
TopMetal2 sides at the middle of the south side of the core, 5 um apart.

The pixel FIFO's depth
======================

The FIFO's 259 places are its macro's 256 words and three read registers
(the head, a spare and the macro's output register). While the core pads a
short line it holds the next line's first word at the head, and the read
side goes on filling the spare and the output register behind it. The
changed ``room`` term stops every read while the head is held. The bench
filled the FIFO to its depth only with the camera faster than the core,
when the head is taken every cycle, and both forms then behave alike.
Where a short line held the head, no run came near the depth. With the
head filled while the next line's first words arrive, the changed FIFO
still prefetches a word or two before the head turns valid: in a sweep of
the blanking after the 600-pixel line of case ``edges``, the original
first lost pixels at a margin of -253 camera cycles against the pad time,
and the changed FIFO at -252.

The new case ``depth`` (``model/make_cases.py``; the configuration and
reference of ``edges``) has two frames of four whole lines, two one-pixel
lines, a short line and four whole lines. The second one-pixel line starts
two camera cycles after the first, so its first word waits at the head
while the core pads the first, with its marker behind it; the short line
starts 20 cycles later, with the head held. In frame 0 the short line has
257 pixels, which fill the 259 places with the two held words; in frame 1
it has 258, and the chip must drop the last with
``ERRORS.PIXEL_OVERFLOW`` and complete the line from the first 257, which
the case's expected maps hold. The bench's run ``edges`` ends with both
frames (stage ``edges pixel FIFO depth``) and checks the maps and
``ERRORS`` after each.

On the original RTL the run passes at Verilator seeds 1 to 3. With the
changed term it fails at each::

   ERROR edges pixel FIFO depth: ERRORS after a short line that fills the pixel FIFO: register 0x03 reads 0000_0003, expected 0000_0002

Both levels' configurations list the change as a ``[[fault]]``
(``tests/cases/fault_pixel_fifo_room.patch``), and the command's ``faults``
check found it caught by run ``edges`` on both. The 257-pixel frame passes
on the gate-level netlists too (``gatesim``, below).

While writing the case, the first version took the first 259 pixels of
every line of frame 1 as kept, whole lines included, and run ``edges``
failed on the original RTL. Probes of the unwrap and filter stages showed
the chip's rows equal to the model's on the pixels sent; the generator now
cuts only the waiting short line.

Verdicts
========

Release 1.0 (``dfp``)::

   PASS  lock, design, size, structure, equiv, placement, antenna, grid,
         routing (6 of 6), crossings (25 of 25), bench (16 of 16), lvs
         (25 of 25), power, ir, coverage, parasitics, electrical (37 of 37),
         corners, slack (84 of 84), macros, drc (4 of 4, the own deck
         among them), exceptions, constrained, clocks (20 of 20), sdc,
         gatesim (22 of 22), mutants, goals, rtl
   PASS  faults       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dfp: 31 passed; not applicable: frozen, rebuilt, levels

Revision 2 (``dfp_rev2``)::

   PASS  lock, design, size, structure, equiv, placement, antenna, frozen
         (7 of 7), routing (6 of 6), crossings (26 of 26), bench (17 of
         17), power, grid, lvs (25 of 25), ir, coverage, parasitics,
         electrical, corners, slack, clocks, constrained, exceptions, sdc,
         macros, drc (4 of 4, the own deck among them), rtl, gatesim (24 of
         24), mutants, goals (6 of 6)
   PASS  faults       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dfp_rev2: 32 passed; not applicable: rebuilt, levels

Revision 2's ``record`` is judged for the first time, against the row that
run 21 wrote.

Every figure of release 1.0's row equals the committed one as printed:
setup 0 (the borrowing stagger latches), hold +0.030277 ns, wire length
2,436,300 um, cell area 845,991 um2, power 52.524 mW, 57,499 timed
endpoints. ``scripts/worst_paths.py`` gives clk_core setup +0.661 ns at the
slow corner and hold +0.030 ns (bist, fast), as in run 18. IR drop is
0.286% on VDD and 0.217% on VSS in function (run 18: 0.29% and 0.22%), and
0.162% and 0.152% in shift at 44.15 mW (run 18: 0.16% and 0.15% at
44.2 mW).

Revision 2's row also came out the same: hold +0.06039 ns, wire length
2,601,400 um, cell area 856,108 um2, power 53.183 mW, 58,313 timed
endpoints. The ECO's figures against the rebuilt release are those of run
21: 405 cells added, 11 removed, none resized or moved, 1,258 nets
rerouted. Worst slack (``scripts/worst_paths.py``): func and bist setup
+0.615 ns (slow), func hold +0.066 ns and bist hold +0.060 ns (fast). IR
drop 0.289% (VDD) and 0.219% (VSS) in function, 0.164% and 0.156% in shift
at 44.50 mW.

``make handoff`` then built 25 views of each level; the pinout check and
the timing model check (within 0.05 ns of flat timing at every port and
corner) passed on both, and each check's bad input failed as it must.

Own scripts
===========

On both levels every own script passes but the listed misses, and every
bad input fails as it must:

* the clock tree check on both levels (18 misses, the figures of run 21:
  over every clock sink the clk_core domain spreads 2.270 ns at the slow
  corner and 0.977 ns at the fast one; over registers 0.377 ns);
* revision 2's stagger gate simulation at the slow corner, with
  ``scan_en`` raised 1 ns before a shift edge: a 0.303 ns runt at core
  group 3's stagger output, as in run 21.

Both stay listed in ``signoff/pending``. ``make signoff-dfp`` and ``make
signoff-rev2`` therefore ended with status 2, after the command's PASS.
