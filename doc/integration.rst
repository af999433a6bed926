.. ----------------------------------------------------------------------------
.. integration.rst   Board and system integration notes
.. ----------------------------------------------------------------------------

================================
Anabranch-DFP integration notes
================================

Anabranch-DFP sits between a line-scan camera and an FPGA on the inspection
system's board, and keeps the pinout of the part it replaces. This note gives
what the board and the host software must provide. Pins, registers and
protocols are specified in *Anabranch-DFP interface*.

1 Supplies and pads
===================

The die has 72 pads: 53 signal pads, five core VDD and five core VSS pads
(at least one of each on every side) and nine I/O supply pads. Every core
supply pad must be bonded, because the static IR-drop budget assumes the ten
core pads feed the core ring together. The output pads are the kit's 16 mA
cells, timed into a 10 pF board load.

2 Clocks
========

The three input clocks are independent, and the chip assumes no phase
relation between them.

.. table:: Clock sources

   ============  =========  =========================================================
   Pin           Rate       Source on the board
   ============  =========  =========================================================
   ``clk_core``  115 MHz    local oscillator; also the scan shift clock on a tester
   ``cam_clk``   100 MHz    the camera's pixel clock, cabled
   ``spi_sclk``  25 MHz     the host, only during transfers
   ============  =========  =========================================================

``map_clk`` is ``cam_clk`` forwarded through a pad identical to the data
pads, and the FPGA should capture ``map_data`` and ``map_valid`` on its rising
edge with 4.0 ns of setup. It keeps running during reset and BIST whenever
``cam_clk`` runs.

3 Start-up sequence
===================

The host brings the chip up as follows.

1. Hold ``rst_n`` low for at least 100 ns with ``clk_core`` running, and keep
   ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n`` and keep ``spi_cs_n`` high for at least another 100 ns.
3. Write the configuration registers: ``CARRIER_FREQ``, ``CARRIER_PHASE``,
   ``FIR_COEFF``, ``QUALITY_MIN`` and ``MAP_SHIFT``.
4. Load the no-glass reference line: write ``REF_ADDR`` to 0, then 1,024
   words to ``REF_DATA`` in one burst. ``STATUS.REF_VALID`` sets with entry
   1,023.
5. Set ``CONTROL.CAPTURE_EN``. Capture starts at the next frame start.

The chip has no read-out of its raw phase, so the host computes the
reference from a camera line taken with no glass in the beam, with the same
mixer, FIR and CORDIC arithmetic as the chip (the data path arithmetic gives
it to the bit, and the reference model implements it).

4 Memory test
=============

BIST runs with capture disabled and the camera between frames, or with the
camera unplugged. It destroys the reference line, so the host must load it
again before capture. A run takes about 90 us at 115 MHz. In revision 2 a
start is refused while a result's second beat waits on the map bus for the
next ``cam_clk`` edge, so with the camera unplugged in the middle of a
result BIST waits until ``cam_clk`` returns or ``rst_n`` is applied.

5 Production test
=================

A tester drives ``clk_core`` at 25 MHz (40 ns, high for the first 20 ns)
with ``test_mode`` high and ``rst_n`` high for the whole test. Every
register then runs on ``clk_core`` through the test clock muxes, the
asynchronous resets are held inactive and every SRAM enable is held low.
``cam_clk`` and ``spi_sclk`` are unused and held low.

Scan shift. With ``scan_en`` high the six chains (829 or 830 flops each)
shift one bit a rising edge from ``scan_in[5:0]`` to ``scan_out[5:0]``,
and each shift group takes its delayed clock, so the groups shift on
staggered edges inside the high phase. ``scan_in`` is applied from 0 to
10 ns after a rising edge and ``scan_out`` is strobed with 10 ns of tester
setup before the next one. The functional outputs follow the chains and
must be masked.

Capture. ``scan_en`` is launched from a falling edge of ``clk_core`` and
must be settled at the pin at least 6 ns before the next rising edge (it
changes between 20 and 34 ns after a rising edge). With ``scan_en`` low
every group takes the undelayed clock, and one rising edge captures. The
functional inputs are applied and the outputs strobed with the same 10 ns
budgets as the scan pins.

Memory BIST runs in function, with ``test_mode`` and ``scan_en`` low, over
SPI as in section 4. A tester without a camera clock can run it with
``cam_clk`` held low.

6 Board loads and pad drive
===========================

Every output is a ``sg13g2_IOPadOut16mA`` pad, timed into a 10 pF board load,
which leaves the FPGA the 4.0 ns of setup of section 2 on ``map_data`` and
``map_valid``. A heavier load slows the outputs beyond the timed budget. Every input is a ``sg13g2_IOPadIn`` pad, timed for a
driver of the strength of ``sg13g2_buf_4`` on the board side.

7 Hand-off views
================

``make handoff`` builds every view from the final layout database into
``build/handoff``, and ``make signoff`` runs it last. ``MANIFEST.csv`` there
lists each view with the stage, corner and mode that it comes from.

.. table:: Hand-off views

   ==========================  ====================================================================
   View                        Use
   ==========================  ====================================================================
   ``dfp_chip.gds``            the tape-out stream, with seal ring and density fill
   ``lef/dfp_chip.lef``        abstract for placing the die in a package or multi-die layout; pins
                               on the bond pads, obstructions over the rest
   ``lib/dfp_chip_*.lib``      timing model of the chip in func mode at the slow, typical and fast
                               corners, from the routed and extracted design
   ``netlist/dfp_chip.v``      scan-inserted netlist for gate-level simulation and equivalence;
                               ``dfp_chip.pg.v`` adds the supply pins for LVS
   ``spef/dfp_chip.*.spef``    parasitics at RC max, nom and min, from the extraction that the
                               flow's timing uses
   ``sdc/dfp_chip.*.sdc``      constraints of func, bist, shift and capture as the final timing
                               applied them
   ``scan/``                   chains in shift order with the group of each flop, lockup latches,
                               shift groups with their measured edges, and the shift and capture
                               procedure
   ``pinout.csv``              every pad's number, side, order, centre, cell, port and function;
                               the same table is in *Anabranch-DFP interface*, section 1
   ``ir/``                     power, worst drop per rail with its place, and a drop map for the
                               function and shift workloads
   ==========================  ====================================================================

The timing model holds nominal delays. OpenSTA's model writer carries no
derate into the arcs, so the function mode's 5% on-chip variation must be
added at the board. ``set_timing_derate`` on the model reaches the arcs to
the outputs, which then match the flat design's derated slack, but not the
setup and hold arcs of the inputs. ``lib/model_check_*.txt`` gives the worst
slack at every port on the flat design with and without the derate and
through the model. In release run 18 the derate took up to 0.45 ns at the
inputs at the slow corner, which the board's input budget must leave. ``map_clk`` is modelled
as a combinational arc from ``cam_clk`` with its rise and fall insertion
over the load, so a board analysis defines it as a generated clock of
``cam_clk`` at the ``map_clk`` pin, as the function-mode SDC does. The
bound on ``rst_n`` (8 ns from the pin to every reset flop, without clock
latency) cannot be carried by a check arc, since the model's recovery arcs
subtract the clock latency. Its figure comes from flat timing, in the same
report (4.31 ns of slack at the slow corner with the derate, run 18).
``make handoff`` compares the model with flat timing at every port and
corner and fails beyond 0.05 ns. It also fails unless the model as first
written, without its ``map_clk`` arc, misses at the 17 map outputs. In run
18 the model read at most 0.015 ns more setup slack and 0.033 ns more hold
slack than the flat design (slow corner, map bus), since it keeps one delay
for each arc.

Figures that rest on the SRAMs' abstracts (LEF, SPEF and IR over the
macros), on the kit's fast SRAM view (characterized at -55 C against the
chip's -40 C corner) or on its SRAM Liberty without leakage are marked as
estimates in the manifest.

8 Not judged by sign-off
========================

The sign-off command passed the chip without judging these, and the
integrator should know it.

* The insides of the SRAMs and the pad cells are black boxes in DRC and
  LVS, as the kit delivers them. The kit's own pad cells against its bond
  pad give 877 recommended-rule markers (Pad.fR, metal exit length) inside
  the pad cells, from the cells' drawing, not from their placement.
* The antenna rule at the output pads' core-side inputs, which the kit's
  LEF gives no gate area. The project's own check holds those nets to the
  kit's no-diode limits (worst metal ratio about 100 against 200).
* Static IR drop is computed with ideal supplies at the pads' pins, without
  the pads' own current.
* Power comes from an activity without cell delays, so glitch power is not
  included.
* Equivalence is proved with ``scan_en`` and ``test_mode`` low. The scan
  paths are checked by the project's own chain shift simulation instead.
