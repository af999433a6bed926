.. ----------------------------------------------------------------------------
.. 13_clean_checkout_signoff.rst   make signoff from a fresh clone, recorded
.. ----------------------------------------------------------------------------

==================================================
Run 13: ``make signoff`` from a fresh clone
==================================================

A fresh clone of commit ``fccc9d1`` in a new folder, with an empty build
folder, ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

in one piece: synthesis to the filled GDS with seal ring (``make gds``, 8
threads, 1 h 48 min, of which the first 23 min shared the machine with a
continuous-integration run on seven other cores), then the full sign-off
run with ``--record``, the shift-workload power and IR run and the
project's own scripts side by side (71 min, the kit's DRC decks being the
last to end). The flow inputs are those of run 12; commit ``fccc9d1`` only
runs the three sign-off parts in parallel and empties the pending list, so
that the run reaches a verdict of its own.

The chip repeats run 12 at 8 threads: 52,704 placed cells (839,507 um2 of
standard cells), the ECO changing the same 149 cells and routing the same
273 nets again, and one trunk net put back::

   ECO: trunk net trunk_root_0_net changed by the router (155 wire elements, 151 before), put back
   ECO: 1 trunk nets put back

Verdict
=======

::

   PASS  drc          3 of 3 items passed, 4273 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed: design, size, structure, bench, equiv, placement,
crossings, coverage, antenna, parasitics, electrical, slack (84 items:
every mode at the slow, typical and fast corners), corners, grid,
constrained, clocks, exceptions, sdc, routing, power, gatesim, ir, macros,
rtl, mutants, lvs, drc and goals. ``runs/signoff.csv`` is the row that the
run wrote.

What the run did not judge, from its own lines:

* ``lock``: not applicable in the clone, since the locked limits are not
  beside a folder under ``/var/cache``. ``signoff lock`` in the project's
  own checkout reports ``LOCK PASS`` (0 of 1 locked files missing or
  changed).
* ``record``: written, not compared, as on any ``--record`` run. A later
  run on run 13's build, ``signoff run signoff/dfp.toml --only
  bench,size,placement,routing,power,slack,exceptions,goals,record -j 4``
  (without ``--record``), compared the same 18 figures with the row:
  ``PASS  record       18 of 18 items passed`` (its verdict is PARTIAL,
  as for any ``--only`` run).
* ``drc``: 877 markers lie inside the kit's pad cells' black boxes, where a
  bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2), and are not
  counted; nothing inside the SRAMs or pad cells is checked.
* ``lvs``: the SRAMs, pads and pad fillers are black boxes.
* ``antenna``: the inputs of ``sg13g2_IOPadOut16mA`` and ``bondpad_70x70``
  have no ANTENNAGATEAREA and are not checked.
* ``equiv`` and ``rtl``: compared with ``scan_en`` = 0 and ``test_mode`` =
  0 only; the scan outputs are not compared.
* ``ir``: static, with ideal supplies at the pads' pin shapes; the pads'
  own current is left out.
* ``power``: activity from a run without cell delays, so no glitch power.
* ``mutants``: the bars passed with five survivors, listed below.

Main figures (``runs/signoff.csv``): setup slack +0.789 ns and hold slack
+0.055 ns (worst over modes and corners), power 52.50 mW in function,
wire length 2.435 m, 40,459 synthesized cells, core 3.055 mm2, die
6.593 mm2, throughput 1,024 cycles a line.

Power and IR
============

From the ``ir`` logs of the main run (function workload) and of
``dfp_shift`` (shift workload, 44.13 mW)::

   function  VDD  Worstcase IR drop: 3.42e-03 V   Percentage drop  : 0.28 %
   function  VSS  Worstcase IR drop: 2.61e-03 V   Percentage drop  : 0.22 %
   shift     VDD  Worstcase IR drop: 1.91e-03 V   Percentage drop  : 0.16 %
   shift     VSS  Worstcase IR drop: 1.82e-03 V   Percentage drop  : 0.15 %

Own scripts
===========

All passed on the final database (``build/signoff_logs/own_checks.log``):

* scan port list matches the chain file (12 registers);
* 6 of 6 chains shift a walking one out after exactly their length (829
  and 830 flops, 256 of 256 bits intact each);
* no watched output unknown for 5 us after reset (Icarus, four-state);
* largest shift edge 23.6% of 4,978 scan flops (limit 30%);
* hold buffers 2.01% of the standard-cell area (limit 8%);
* clk_core insertion 2.820 ns from the pad's output at the slow corner
  (limit 3.5 ns); skew 0.392 ns in clk_core, 0.408 ns in cam_clk, at most
  0.185 ns in a shift group (slow; limit 0.6 ns);
* BIST on the final netlist finds the map FIFO fault at 5 of 5 cam_clk
  phases, and the clean run passes;
* every stagger output gives one edge a period, and every chain unloads
  intact, at the slow and fast corners with SDF.

Mutant survivors
================

The ``mutants`` check passed its bars. Its notes name five survivors; the
reasons come from reading the RTL and the bench, not from a run that shows
them:

.. list-table:: Survivors of run 13
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 18
     - ``tap[13]`` of the last core stagger chain stuck at 0
     - in the RTL the scan outputs are tied low and no port shows a shift
       clock, so no bench run can see a dead stagger chain; the stagger
       gate simulation on the final netlist checks one edge a period at
       every stagger output, but it was not run on this mutant
   * - 90
     - the filter's ``row_count`` never reset
     - its reset value is 0, so from a start of zeros the lost reset
       changes nothing, and ``clear`` (a soft reset or BIST) also zeroes
       it; only a register that powers up non-zero would show the mutant,
       and whether the mutants' runs start from zeros was not looked into.
       A bench gap is not ruled out
   * - 104
     - the camera's ``fval_q`` never reset
     - ``fval_q`` follows the pin at every camera clock. The bench's
       mid-frame reset run releases ``rst_n`` inside a frame, but capture is
       off after a reset (``CONTROL`` reads 0) and the register has followed
       the pin for many camera clocks before an SPI write can turn capture
       on, so its reset value is not seen at the ports; from reading, not
       shown by a run
   * - 97, 102
     - ``clear`` ignored in the mixer's FIFO take and in the filter's
       ``result_map``
     - run 04's reading: during a clear the FIFO is flushed and empty, and
       no result reaches the map FIFO before the flush ends; not shown by a
       run

Not run here: a second full run without ``--record``.
