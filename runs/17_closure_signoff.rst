.. ----------------------------------------------------------------------------
.. 17_closure_signoff.rst   make signoff after the closure fixes
.. ----------------------------------------------------------------------------

==================================================
Run 17: ``make signoff`` after the closure fixes
==================================================

A fresh clone of commit ``be32017`` beside the project's checkout, with an
empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

in one piece: the flow to the filled GDS with seal ring, the full sign-off
run with ``--record``, the shift-workload power and IR run, the project's
own scripts and the hand-off views, in 83 min (the flow about 45 min, the kit's DRC decks 37 min of the
sign-off). The flow inputs are run
16's; the commit adds only the ``[[timing.offset]]`` entry for the
registers that ``scan_en`` reaches and the own check of the function mode's
port registers. The chip repeats run 16 at 8 threads: 898 ``scan_en``
buffers on ``sg13g2_buf_4``, the ECO changing 149 cells and routing 259 nets,
52,712 cells, and every worst path below the same to the picosecond.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       8 of 8 items passed, 353 s
   PASS  slack        84 of 84 items passed, 132 s
   PASS  drc          3 of 3 items passed, 2234 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, ``lock`` judged (the clone lies beside the checkout),
with every mode at the slow, typical and fast corners, and the goals
``bench_line_cycles`` (1,024) and ``die_area_um2`` (6,593,037 um2 against
6,600,000). ``runs/signoff.csv`` is the row that the run wrote. The
mutants check caught 30 of 30 and 17 of 20, coverage 99.4% of lines and
99.1% of branches, gatesim 22 of 22 items.

What moved since run 13, and why
================================

The main figures moved, so the row was recorded again:

.. list-table:: Run 13 against run 17
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
     - Cause
   * - setup slack (worst over modes and corners)
     - +0.789 ns
     - 0.000 ns
     - ``scan_en`` is timed in shift and capture, and the stagger select
       latches borrow (2.83 ns to spare at the slow corner)
   * - clk_core setup, func
     - +0.789 ns
     - +0.661 ns
     - the 898 upsized ``scan_en`` buffers moved the placement around the
       FIR
   * - hold slack (worst)
     - +0.055 ns
     - +0.030 ns
     - the same placement change, at a BIST address into the pixel FIFO
       SRAM
   * - cells
     - 52,704
     - 52,712
     - as above; the ECO changed 149 cells in both
   * - function power
     - 52.50 mW
     - 52.52 mW
     - the larger ``scan_en`` buffers (static in function)

Worst paths
===========

From ``scripts/worst_paths.py`` on the run:

.. list-table:: Worst paths of run 17
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.661, FIR ``pair_sum[39]`` to ``low_part[67]``
     - +0.280, reference host data to its SRAM
   * - func, fast
     - +2.026, ``spi_mosi`` to the SPI shift register
     - +0.080, FIR ``out_q[0]`` to the first CORDIC stage
   * - bist, slow
     - +0.661, as func
     - +0.068, BIST ``map_bist_addr[5]`` to the pixel FIFO SRAM
   * - bist, fast
     - +2.026, as func
     - +0.030, the same path
   * - shift, slow
     - 0.000, ``scan_en`` to the ``g_core[4]`` stagger latch, 2.83 ns of borrow to spare
     - +0.307, BIST clock switch latch to its gate
   * - shift, fast
     - 0.000, the same latch, 4.03 ns to spare
     - +0.074, ``scan_in[1]`` to its chain head
   * - capture, slow
     - 0.000, as shift
     - +0.274, SPI held data to the core register
   * - capture, fast
     - 0.000, as shift, 4.03 ns to spare
     - +0.065, the same path

What limits each margin:

* func and bist setup: the FIR's adder tree after ``pair_sum``, 4.7 ns of
  logic, behind a ``sg13g2_buf_1`` fanout buffer (0.925 ns) that the
  placement repair left on the register's eight loads::

     2  115.5021    0.7318    0.8239    4.4651 ^ u_core/u_fir/g_channel[1].pair_sum[39]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
     8  144.0840    0.9127    0.9250    5.3902 ^ fanout9963/X (sg13g2_buf_1)
     8   46.7651    0.3041    0.5705    5.9607 ^ u_core/u_fir/place8250/X (sg13g2_buf_1)

* func and bist setup at the fast corner: the SPI input budget (16 ns of
  the 40 ns period) and the hold delay cells that capture mode needs on the
  same path.
* hold at the fast corner: the ECO's hold repair stops once a path has its
  margin, so the worst paths sit close to it (the BIST address into the
  pixel FIFO SRAM's hold window, the FIR output into the CORDIC's first
  stage, the SPI held data in capture).
* shift and capture setup: the ``scan_en`` tree, 1.0 ns in the input pad and
  seven buffer levels to the stagger select latch, which closes at the
  rising edge; 3.2 ns from the pin at the slow corner.
* shift hold at ``scan_in``: the tester's 0 ns minimum input delay against
  the chain head's clock arrival, covered by the delay cells of the shift
  hold stage.

Insertion, IR and the own scripts
=================================

Every own script passed on the final database, the three bad inputs
(trunk stub, overloaded pad inputs, late port register) each failing as
they must::

   clk_core insertion from the port 3.228 ns (input pad cell 0.424 ns, tree 2.804 ns)    slow
   clk_core insertion from the port 1.383 ns (input pad cell 0.173 ns, tree 1.210 ns)    fast
   PASS  pad input antenna: 25 nets, worst ratio 102.0 (g_scan\[1\].u_pad_out/net10039), worst via ratio 0.62 (g_scan\[2\].u_pad_out/net10043), limits metal 200, via 20
   PASS  the trunk wire check fails on a perturbed trunk
   PASS  the clock tree check fails on a late port register
   PASS  hold buffers 2.02% of standard-cell area (under 8%)
   PASS  largest edge 23.6% of 4978 scan flops (at most 30%, within the 25% design goal)

Skew is at most 0.377 ns in a domain at the slow corner, the function
mode's port registers lie within 0.093 ns of their mean, the six chains
shift intact, BIST on the final netlist flags the map FIFO fault at 5 of 5
phases, and the stagger outputs give one edge a period at both corners.

IR drop from the hand-off summaries of the two sign-off runs:

.. list-table:: Power and static IR drop, run 17
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
   * - function (dense fringe)
     - 52.52 mW
     - 3.43 mV (0.29%)
     - 2.60 mV (0.22%)
   * - shift (random patterns)
     - 44.15 mW
     - 1.94 mV (0.16%)
     - 1.82 mV (0.15%)

The drop maps are ``runs/ir_func.png`` and ``runs/ir_shift.png``, and the
layout picture ``runs/layout_final.png``. The hand-off views were built
(``make handoff``, about a minute).

Not judged, or left
===================

* ``drc``: the 877 Pad.fR markers inside the pad cells are not counted
  (cause in run 14); nothing inside the SRAMs or pad cells is checked.
* ``lvs``: the SRAMs, pads and pad fillers are black boxes.
* ``antenna``: the output pads' inputs are judged by the own check only.
* ``equiv`` and ``rtl``: compared with ``scan_en`` = 0 and ``test_mode`` = 0
  only.
* ``ir``: static, the pads' own current left out. ``power``: no glitches.
* ``clocks``: the registers that ``scan_en`` reaches are listed as clocked
  apart in every mode; the own clock tree check holds the function mode's
  port registers instead.
* ``record``: written by this run, not compared by it. A later run on run
  17's build against the committed row, ``signoff run signoff/dfp.toml
  --only bench,size,placement,routing,power,slack,exceptions,goals,record``,
  gave ``PASS  record       18 of 18 items passed`` (PARTIAL, as any
  ``--only`` run).
* ``mutants``: survivors 90, 97 and 102, equivalent at the ports from
  reading, not proved.
