.. ----------------------------------------------------------------------------
.. 18_release_1_0.rst   Release 1.0 sign-off run and hand-off views
.. ----------------------------------------------------------------------------

=====================================
Run 18: release 1.0
=====================================

A fresh clone of commit ``992eb9e`` beside the project's checkout, with an
empty build folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

in one piece, in 65 min 26 s: the flow to the filled GDS with seal ring
(46 min), the sign-off run under the release bars (18 min, beside the
shift-workload power and IR run and the project's own scripts), then the
hand-off views (1.3 min). The flow
inputs are run 17's, and the chip repeats it at 8 threads: the ECO changed
149 cells and routed 259 nets again, the trunks came through unchanged
(16 of 16), 52,712 cells, and every worst path below is run 17's to the
picosecond. The commit adds the timing model check of the hand-off views.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 136 s
   PASS  clocks       8 of 8 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  lvs          25 of 25 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, with nothing open (``signoff/pending`` is empty, as
``--release`` requires). ``lock`` was judged, since the clone lies beside
the checkout, and ``record`` compared all 20 figures with the committed
row of run 17 and found each within its bar, so the row was not written
again. The shift-workload run gave ``PASS power`` and ``PASS ir``.

Timing, every mode and corner
=============================

Worst setup and hold slack from ``scripts/worst_paths.py`` on the run, in
ns. The setup slack in shift and capture is that of the stagger select
latches, which borrow; the time to spare is given beside it.

.. list-table:: Worst slack of run 18 (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.661
     - +1.555
     - +2.026
     - +0.280
     - +0.161
     - +0.080
   * - bist
     - +0.661
     - +1.555
     - +2.026
     - +0.068
     - +0.051
     - +0.030
   * - shift
     - 0.000 (2.83 spare)
     - 0.000 (3.60 spare)
     - 0.000 (4.03 spare)
     - +0.307
     - +0.173
     - +0.074
   * - capture
     - 0.000 (2.83 spare)
     - 0.000 (3.60 spare)
     - 0.000 (4.03 spare)
     - +0.274
     - +0.138
     - +0.065

The worst paths are run 17's:

* func and bist setup, slow: FIR ``pair_sum[39]`` to ``low_part[67]``,
  behind a ``sg13g2_buf_1`` fanout buffer (0.925 ns). At the typical and
  fast corners the worst setup path is ``spi_mosi`` into the SPI shift
  register, whose 16 ns input budget and capture-mode hold cells bind.
* bist hold: the BIST address ``map_bist_addr[5]`` into the pixel FIFO
  SRAM, +0.030 ns at the fast corner. func hold: reference host data into
  its SRAM (slow), FIR ``out_q[0]`` into the first CORDIC stage (typical,
  fast).
* shift and capture setup: ``scan_en`` to the ``g_core[4]`` stagger latch,
  1.0 ns in the input pad and seven buffer levels (slow).
* shift hold: the BIST clock switch's latch into its gate (slow, typical),
  ``scan_in[1]`` to its chain head (fast). capture hold: SPI held data to
  the core register.

Power and IR drop
=================

From the hand-off summaries of the two sign-off runs:

.. list-table:: Power and static IR drop, run 18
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
layout picture ``runs/layout_final.png``, all from this run.

The project's own scripts
=========================

Every own script passed on the final database, and the three bad inputs
(trunk stub, overloaded pad inputs, late port register) each failed as
they must::

   PASS  trunk wires: 16 of 16 trunk nets cover the same metal and cuts, 0 with changed cells not compared
   PASS  scan shift simulation: 6 chains, 4978 flops, every pattern out after exactly its chain's length
   PASS  reset X simulation: every watched output known for 5 us after rst_n rises
   PASS  largest edge 23.6% of 4978 scan flops (at most 30%, within the 25% design goal)
   PASS  hold buffers 2.02% of standard-cell area (under 8%)
   PASS  clock tree check: insertion, skew per group and domain, and shift edges at both corners
   PASS  BIST gate simulation: the map FIFO fault alone flagged at every phase, the clean run passes
   PASS  stagger gate simulation: one edge a period at every stagger output, every chain intact, both corners
   PASS  pad input antenna: 25 nets, worst ratio 102.0 (g_scan\[1\].u_pad_out/net10039), worst via ratio 0.62 (g_scan\[2\].u_pad_out/net10043), limits metal 200, via 20
   clk_core insertion from the port 3.228 ns (input pad cell 0.424 ns, tree 2.804 ns)    slow
   clk_core insertion from the port 1.383 ns (input pad cell 0.173 ns, tree 1.210 ns)    fast

Hand-off views
==============

``make handoff`` built every view into ``build/handoff`` from the final
database and listed them in ``MANIFEST.csv`` (25 rows)::

   GDS  dfp_chip, 2487.0 x 2651.0 um, seal ring 2487.0 x 2651.0 um, fill cells of 14 kinds, fill on Activ, GatPoly, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal2; none on TopMetal1
   PASS  pinout: 72 pads of the database agree with doc/interface.rst
   SPEF  50017 routed nets, nominal rules, capacitance x1.12 max, x1.0 nom, x0.88 min, max and min equal to the 6_final reports' SPEF
   LEF  72 ports of 57 pins on 72 bond pads, 11964 obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, 14 of them cut around pins
   NETLIST  134728 instances, 31 lockup latches, with and without supply pins
   MODEL  slow_1p08V_125C: 49 ports (1 excluded), 104 slacks compared; model minus flat at worst +0.0153 ns setup (map_data[1]), +0.0327 ns hold (map_data[0]); the derate takes up to 0.8681 ns; within 0.050 ns
   MODEL  typ_1p20V_25C: 49 ports (1 excluded), 104 slacks compared; model minus flat at worst +0.0109 ns setup (map_data[3]), +0.0243 ns hold (map_data[2]); the derate takes up to 0.5359 ns; within 0.050 ns
   MODEL  fast_1p32V_m40C: 49 ports (1 excluded), 104 slacks compared; model minus flat at worst +0.0081 ns setup (map_data[5]), +0.0188 ns hold (map_data[10]); the derate takes up to 0.3663 ns; within 0.050 ns
   PASS  the model check fails the 17 map outputs of the model without its map_clk arc
   SDC  func, bist, shift, capture: 4 clocks each
   CHAINS  6 chains traced, 4978 flops, 31 lockup latches, 10 groups, latest edge 12.799 ns (slow) after the earliest
   IR  function: 52.52 mW, VDD 3.43 mV, VSS 2.60 mV
   IR  shift: 44.15 mW, VDD 1.94 mV, VSS 1.82 mV

The timing model check is new in this release. Its first comparison, on
run 17's database, found the Liberty model 6.8 ns off flat timing on the
map bus and 0.43 ns off at the inputs. The map bus error came from
``map_clk``, a clock generated on an output port, whose arcs OpenSTA's
model writer relates to the port itself, so that a reader drops them.
``liberty_fix.py`` now rewrites them as one combinational arc from
``cam_clk``. The input error is the 5% derate, which the model writer
leaves out of every arc (the same model came out with and without it), so
the model is now written nominal, says so in the manifest, and the check
gives the derate's share at each port. ``rst_n``, whose only constraint
ignores clock latency, is excluded from the comparison, with its flat
figure printed.

``make handoff`` from a clean checkout
======================================

After the release, ``make handoff`` was made to build the GDS and run the
function and shift power and IR runs itself when no sign-off run is there.
A fresh clone of commit ``0063796`` with an empty build folder then ran
``make handoff THREADS=8`` alone, in 59 min. Every view was built, with
the same lines as above (the model figures, the 17 map outputs of the bad
input, 52.52 mW and 44.15 mW with the same drops), and the manifest listed
25 views.

Bench models after the release
==============================

The reset sweep's random start seed 390 later failed a memory model's
``B_BIST_EN`` check on a sample from before the first reset (design
review, I5), and the models now judge no sample taken before the first
reset. The command's gate-level check ran again on this run's build with
the changed models, in the release clone brought to commit ``b6ca53c``::

   PASS  gatesim      22 of 22 items passed, 457 s

Not judged, or left
===================

* ``drc``: under ``--release`` the command ran the kit's main decks only,
  since the chip has over 10,000 cells. The extra rules last ran in run 17,
  on the same layout, and passed. The 877 Pad.fR markers inside the pad
  cells are not counted (cause in run 14), and nothing inside the SRAMs or
  pad cells is checked.
* ``lvs``: the SRAMs, pads and pad fillers are black boxes.
* ``antenna``: the output pads' inputs are judged by the own check only.
* ``equiv`` and ``rtl``: compared with ``scan_en`` = 0 and ``test_mode`` = 0
  only.
* ``ir``: static, the pads' own current left out. ``power``: no glitches.
* ``clocks``: the registers that ``scan_en`` reaches are listed as clocked
  apart in every mode, and the own clock tree check holds the function
  mode's port registers instead.
* ``mutants``: survivors 90, 97 and 102, as in run 17.
* Hand-off: the Liberty model is nominal, and ``rst_n``'s bound is not in
  it. The LEF, SPEF and IR over the SRAMs rest on their abstracts and the
  fast SRAM view is the kit's -55 C one, so those figures are estimates.
