.. ----------------------------------------------------------------------------
.. 16_scan_enable_timed.rst   Full run with scan_en timed, clocks miss
.. ----------------------------------------------------------------------------

==========================================================
Run 16: ``scan_en`` timed, the port skew of shift groups
==========================================================

Run 16 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh
clone of commit ``3558c56`` beside the project's checkout, with an empty
build folder, in 87 min (the flow about 45 min, the kit's DRC decks 37 min of
the sign-off). The clock tree stage upsized the ``scan_en`` tree::

   scan_en tree: 898 buffers now sg13g2_buf_4

and the ECO (149 cells, 259 nets) left every trunk net as it was::

   PASS  trunk wires: 16 of 16 trunk nets cover the same metal and cuts, 0 with changed cells not compared

Verdict::

   FAIL  clocks       20 of 26 items passed, 425 s
   SIGNOFF FAIL dfp (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, ``slack`` with 84 of 84 items and ``drc`` in
2242 s. The six failing items are the port skew of clk_core in shift and
capture::

   fail port_skew/shift/slow_1p08V_125C/clk_core: 6.9263 ns (at most 1.2), u_core/u_clock_reset/u_spi_stagger/u_select/GATE at 2.658, mean 9.584; 3800 of 4978 port registers over
   fail port_skew/capture/slow_1p08V_125C/clk_core: 5.6281 ns (at most 1.2), u_core/u_clock_reset/g_core[5].u_stagger/u_select/GATE at 9.119, mean 3.491; 12 of 4978 port registers over

Timed from its pin, ``scan_en`` makes every scan flop, clock gate and
stagger latch a port register, and shift clocks them on staggered edges by
design (capture's 12 are the stagger latches, whose gate follows the delayed
clock). Each path was timed against its own register's edge and passed. A
trial with ``scan_en`` timed against a virtual tester clock gave the same
six items, since the item groups the registers by their own clock. The
registers are now listed under ``[[timing.offset]]`` (``u_core/*`` and the
lockup latches), with which the ``clocks`` check passed on run 16's database
(``--only clocks``: 8 of 8 items, ``5027 listed registers are not held to the
mean arrival``). The listing applies in every mode, so
``scripts/clock_tree_check.sh`` now holds the function mode's 79 port
registers to 2% of the period or 300 ps of their clock's mean; on run 16::

   cam_clk    port registers   31, mean 3.284 ns, farthest u_core/u_map_output/beat_data[10]$_DFF_PN0_/CLK at 3.191 ns (limit 0.300 ns)
   spi_sclk   port registers   48, mean 2.513 ns, farthest u_core/u_spi/bit_count[0]$_DFF_PN0_/CLK at 2.513 ns (limit 0.800 ns)

and on a copy with one camera register clocked through four delay cells it
fails (``make clock-tree-fault``).

Worst paths
===========

``scripts/worst_paths.py`` on the run (slow and fast corners):

.. list-table:: Worst paths of run 16
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.661, FIR ``pair_sum`` to ``low_part``
     - +0.280, reference host data to its SRAM
   * - func
     - fast
     - +2.026, ``spi_mosi`` to the SPI shift register
     - +0.080, FIR output to the first CORDIC stage
   * - bist
     - slow
     - +0.661, as func
     - +0.068, BIST address to the pixel FIFO SRAM
   * - bist
     - fast
     - +2.026, as func
     - +0.030, BIST address to the pixel FIFO SRAM
   * - shift
     - slow
     - 0.000, ``scan_en`` to a stagger latch, 2.83 ns of borrow to spare
     - +0.307, BIST clock switch latch to its gate
   * - shift
     - fast
     - 0.000, as slow, 4.03 ns to spare
     - +0.074, ``scan_in[1]`` to its chain head
   * - capture
     - slow
     - 0.000, as shift
     - +0.274, SPI held data to the core register
   * - capture
     - fast
     - 0.000, as shift
     - +0.065, SPI held data to the core register

Other figures: clk_core insertion from the pin 3.228 ns (slow, pad cell
0.424 ns) and 1.383 ns (fast); function power 52.52 mW with 3.43 mV of drop
on VDD and 2.60 mV on VSS; shift 44.15 mW with 1.94 and 1.82 mV; pad input
antenna worst ratio 102.0; every own script passed; the hand-off views were
built.
