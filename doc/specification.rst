.. ----------------------------------------------------------------------------
.. specification.rst   Anabranch-DFP specification and implementation plan
.. ----------------------------------------------------------------------------

======================================
Anabranch-DFP specification
======================================

1 Design
========

Anabranch-DFP is a float-glass distortion processor in IHP SG13G2. A
line-scan camera looks at a fringe screen through the moving glass ribbon.
The chip takes each 1,024-pixel line, mixes it with a carrier at the fringe
frequency, low-pass filters I and Q, and turns them into wrapped phase and
fringe amplitude with a CORDIC. The amplitude is the pixel's quality. The
stored no-glass reference phase is subtracted, the phase is unwrapped along
the line and from the line above, and second differences over a five-row
window give maps of refractive power and distortion, decimated 2x2.

The core runs at 115 MHz and takes one pixel per core cycle. The chip is one
flat level, ``dfp``, with its pad ring: the top module ``dfp_chip`` holds the
72 pads and the core ``dfp_core``. Pins, registers and protocols are given in
*Anabranch-DFP interface*, and every computed value in *Anabranch-DFP data
path arithmetic*.

2 Units
=======

The units are listed in data-flow order with their clock and their size.
The planned cells and flops are the plan's estimate, and the last column the
first synthesis at ``FIR_TAPS`` = 8 (run 01, logic cells without scan or repair).

.. table:: Units

   ======================  =================  ================================================  =======  =====  ======
   Module                  Clock              Function                                          Planned  Flops  Run 01
   ======================  =================  ================================================  =======  =====  ======
   ``cam_capture``         cam_clk            input registers, line and frame rules             600      120    174
   ``pixel_fifo``          cam_clk, clk_core  256x16 two-port SRAM FIFO, Gray pointers          400      60     397
   ``carrier_mixer``       clk_core           line completion, NCO, sine table, I and Q         2,500    200    2,582
   ``lowpass_fir``         clk_core           symmetric FIR on I and Q, ``FIR_TAPS`` a channel  13,000   1,100  17,445
   ``phase_cordic``        clk_core           16-stage vectoring CORDIC                         5,000    900    8,679
   ``reference_subtract``  clk_core           reference line read, wrapped subtraction          700      200    724
   ``phase_unwrap``        clk_core           quality-guided unwrap, one-cycle loop             1,000    250    594
   ``line_ring``           clk_core           five line buffers and their slots                 600      350    1,528
   ``power_filter``        clk_core           five-row window, second differences, decimation   3,500    900    2,776
   ``map_output``          clk_core, cam_clk  256x32 two-port SRAM FIFO, 16-bit beats           800      150    463
   ``spi_target``          spi_sclk           shift register, command, handshake to the core    500      90     451
   ``control_regs``        clk_core           registers, reference access, status               1,500    450    1,213
   ``memory_bist``         clk_core           March C- over all eight macros                    1,500    200    343
   ``clock_reset``         all                test clock muxes, stagger cells, synchronizers    200      20     35
   ======================  =================  ================================================  =======  =====  ======

``FIR_TAPS`` is the sizing parameter. One tap pair costs a pre-adder and a
17x14 multiplier in each channel, about 4,300 cells for I and Q, where the
plan expected 2,200. At 10 taps the first synthesis gave 45,000 cells, so
``FIR_TAPS`` is 8, its least value, which comes nearest the planned 32,000
and does not change the throughput. The chip's size is corrected to the
measured 40,150 logic cells and 4,976 flops (run 01); the locked ceiling of
64,000 cells is unchanged.

2.1 Pipeline and flow control
-----------------------------

The pixel FIFO is the only point of flow control. After it the pipeline runs
one sample per cycle, carries a valid bit with line-start and frame-start
flags, and never stalls. The mixer completes short lines with pad pixels, so
every later unit sees exactly 1,024 samples a line.

2.2 Unwrap loop
---------------

The unwrap is the one loop in the data path: the unwrapped value of pixel
``x`` is the reference of pixel ``x + 1``. The quality comparison that picks
the left or the upper neighbour uses values known a cycle early, so only the
phase is in the loop. The loop keeps the wrapped phase as the low 16 bits and
computes only the 8-bit turn count, from a 17-bit comparison of the wrapped
phase with the reference's low bits, as the reference's turn count plus -1,
0 or +1. It closes in one core cycle.

The filter works on the unwrapped phase modulo 2^24, so an overflow of the
8-bit turn count does not reach the maps while neighbouring samples differ
by less than 128 turns.

3 Memories
==========

The chip has eight SRAM macros. Each is reached through a wrapper with
``A_DLY`` and ``B_DLY`` tied high, as the kit's datasheet requires.

.. table:: Memories

   ===========================  =================================  ======================  =========================================
   Instance                     Macro                              Clocks (port A, B)      Contents
   ===========================  =================================  ======================  =========================================
   ``u_pixel_fifo`` RAM          RM_IHPSG13_2P_256x16_c2_bm_bist    cam_clk, clk_core       pixel, line start, frame start, marker
   ``u_reference`` RAM           RM_IHPSG13_1P_512x64_c2_bm_bist    clk_core                reference line, two entries a word
   ``u_line_ring`` RAM 0 to 4    RM_IHPSG13_1P_512x64_c2_bm_bist    clk_core                one unwrapped row each, two samples a word
   ``u_map_output`` RAM          RM_IHPSG13_2P_256x32_c2_bm_bist    clk_core, cam_clk       map results
   ===========================  =================================  ======================  =========================================

3.1 Slots
---------

A line buffer is written for one line and read for the four after it. At a
line change the buffer that takes row ``n``'s last writes also gives row
``n+1``'s first reads of the row above. With a line gap of a few cycles the
two would meet in one cycle. Every single-port macro therefore has fixed
slots: writes on even core cycles and reads on odd ones, with a one-word
holding register on each side. Each role needs one access every second
cycle, because a word holds two samples, so the slots always fit, whatever
the line gap. The reference macro works the same way, with the pipeline's
reads in one slot and host accesses in the other.

3.2 Read path
-------------

The 512x64 macro's clock-to-output is 6.4 to 6.7 ns at the slow corner.
With 5% derate and 0.26 ns of setup uncertainty this leaves about 1.2 ns of
the 8.695 ns period for the wire and the register's setup. Every SRAM output
is therefore captured in a register with no logic between ``DOUT`` and
``D``, and the clock pins of the macros are tapped ahead of the register
leaves. BIST compares read data after the same capture registers, so no
second read bus crosses the die.

3.3 BIST clocking
-----------------

The kit's Liberty times ``DOUT`` only from ``A_CLK`` and ``B_CLK``, so every
``*_BIST_CLK`` pin is tied to its port's functional clock net. In BIST the
cam_clk domain root is switched to clk_core by a glitch-free switch, so both
ports of the two-port macros run at 115 MHz and their paths are timed. A
clk_core timer finds a stopped ``cam_clk``, and the switch then clears its
cam_clk side without an edge, so BIST runs with the camera unplugged.
``map_clk`` is taken from ``cam_clk`` ahead of the switch, through a cell
that matches the switch, so the map receiver never sees the core clock.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The three input clocks are asynchronous to each other.

.. table:: Clocks

   ============  ===================================  ==========  ==================================================
   Clock         Source                               Period      Loads
   ============  ===================================  ==========  ==================================================
   clk_core      pad ``clk_core``, northeast corner   8.695 ns    pipeline, SRAM ports, BIST; every flop in test
   cam_clk       pad ``cam_clk``, west side           10.0 ns     camera capture (west), map FIFO read and bus (east)
   spi_sclk      pad ``spi_sclk``, south side         40.0 ns     SPI shift register and command
   map_clk       port ``map_clk``, from cam_clk       10.0 ns     forwarded reference of the map bus
   ============  ===================================  ==========  ==================================================

Signals cross between clocks only through the two SRAM FIFOs (Gray pointers
through two-flop synchronizers), through toggle handshakes with held data
(SPI to core and back, FIFO flush), and through two-flop synchronizers for
single control bits.

4.2 SPI handshake
-----------------

``spi_sclk`` runs only during transfers. A write is handed to the core by a
request toggle with the held address and data. A read is requested at the
first dummy bit, which leaves seven periods (280 ns at 25 MHz) for the core
to answer and for the acknowledgement to pass a two-flop synchronizer
clocked by ``spi_sclk``. The core needs at most about 10 core cycles
(87 ns), and the synchronizer three periods (120 ns), so no read depends on
a free-running SCLK. The request toggle, the held fields and the
acknowledgement synchronizer are reset by ``rst_n`` alone, so ``spi_cs_n``
rising right after a write neither loses it nor makes a second request.

4.3 Modes
---------

Sign-off times four modes, named as below.

.. table:: Modes

   =========  ============  ========================  =========  =======  ==============================================
   Mode       clk_core      cam_clk, spi_sclk         test_mode  scan_en  Timed
   =========  ============  ========================  =========  =======  ==============================================
   func       8.695 ns      10 ns, 40 ns              0          0        function
   bist       8.695 ns      cam domain on clk_core    0          0        BIST engine and every macro port at 115 MHz
   shift      40 ns         not used                  1          1        scan shift, staggered, with lockup latches
   capture    40 ns         not used                  1          0        scan capture, all groups aligned
   =========  ============  ========================  =========  =======  ==============================================

In test mode every flop is clocked from the ``clk_core`` pad through a test
clock mux at each domain root, the asynchronous resets are held inactive,
and every SRAM enable is held low.

4.4 FIFO flush
--------------

A soft reset, and the end of every BIST run, flush both FIFOs. The core side
clears the pipeline and raises a flush request, which reaches the camera
side through a two-flop synchronizer. With ``cam_clk`` running, the camera
side acknowledges through another once no result is half sent on the map
bus. Both FIFO pointers stay at zero until the acknowledgement has arrived
and the soft reset bit has been cleared. The pipeline clear lasts at least
seven core cycles, and the pixel FIFO head holds no word after the clear's
first cycle, so the mixer takes no word and the filter passes no result
while the clear lasts.

When ``cam_clk`` is stopped, the stopped clock stands in for the
acknowledgement, and the camera side is cleared without its clock while the
request is raised. The clear ends when the request falls or when the core
sees ``cam_clk`` running again, and is released through a two-flop
synchronizer on the camera clock, so the camera side stays cleared for at
least the first two ``cam_clk`` edges after a restart. If the soft reset bit
is still set at that point, the request needs two more edges to pass its own
synchronizer, and the camera side runs for those two edges before the flush
reaches it.

No pixel or marker can be written in those two edges. The capture enable
passes a two-flop synchronizer that is cleared with the camera side, so it
reaches the framing logic on the same edge as the flush request. The line and
marker state is cleared as well, and the frame valid history is cleared high,
so neither a line that is already on the pins nor a frame that starts in
those two edges can be taken before the flush arrives.

A soft reset that is set and cleared while ``cam_clk`` is stopped leaves no
flush pending, and the camera side then leaves its clear on the third edge
after the restart. A frame whose ``cam_fval`` is already high on that edge
counts as running and is dropped whole. A frame whose ``cam_fval`` rises
after that edge is captured.

The same rule holds at a later edge where the BIST clock switch also waits
for ``cam_clk``. The switch passes no edge to the camera root until its reset
and enable synchronizers have seen four ``cam_clk`` edges. When ``rst_n`` is
released with ``cam_clk`` stopped, the camera reset and then the clear are
released through two root edges each, so the camera side leaves its clear on
the ninth edge after the restart. When BIST ends with ``cam_clk`` stopped,
only the clear follows the switch, and the camera side leaves it on the
seventh edge.

A clear without ``cam_clk`` also meets the map bus, where a result's second
beat is launched by the edge at which ``map_clk`` samples its first. In
revision 2 the clear reaches the launch flops only while a second beat is
due, so a second beat that is on the bus when ``cam_clk`` stops stays there
through a soft reset set and cleared while it is stopped, and leaves on the
first ``map_clk`` edge after the restart. A first beat that has been launched
but not yet sampled is withdrawn, and its result is dropped. In revision 2 a
beat on the bus also keeps the map FIFO from reading empty, through a
two-flop synchronizer into clk_core, so no BIST starts while it waits. In
release 1.0 the clear, and a BIST run, take any beat off the bus without a
``map_clk`` edge, so a receiver that counts beats loses step when a second
beat is removed. This is a known defect of release 1.0, which revision 2
mends. ``rst_n`` clears the bus in both.

5 Test
======

5.1 Scan
--------

Every flop is a scan flop (``sg13g2_sdfrbp_1``). The flow stitches six chains
after global placement, in placement order, with lengths within 2% of each
other, from ``scan_in[5:0]`` to ``scan_out[5:0]`` on the south side. No
chain ends on a synchronizer's first stage. Clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` on their test pin.

5.2 Staggered shift
-------------------

Shift edges are staggered so that no edge clocks more than 25% of the scan
flops (the requirement is 30%). Each shift group has a stagger cell at its
clock root, which selects a chain of delay cells when ``test_mode`` and
``scan_en`` are both high and the undelayed clock otherwise. The cam_clk and
spi_sclk domains are groups of their own, and the core domain is split by
unit into six groups. The rules are:

* Skew within a group is at most 0.6 ns, and adjacent edges are at least
  1.0 ns apart at the fast corner.
* The latest edge comes less than 15 ns after the earliest at the slow
  corner, inside the 20 ns high phase of the shift clock.
* A lockup latch (``sg13g2_dllrq_1``, reset tied inactive) sits wherever a
  chain passes from one group or domain to another. It is transparent while
  the launching group's clock is low.
* The stagger cell passes ``test_mode`` and ``scan_en`` through a latch that
  is open only while both of its clock inputs are low, so its mux never
  switches during a pulse. The delay chain's input is held low while
  ``test_mode`` is 0, so the latch opens in every low phase of the
  functional clock and always selects the undelayed clock in function.
* The tester launches ``scan_en`` from the shift clock's falling edge, and
  it must be settled at the pin at least 6 ns before the next rising edge.
  Shift mode times its rise and capture mode its fall from that edge, at
  every ``SCE``, every clock gate's test pin and every stagger latch input.
  Its fanout tree is built from ``sg13g2_buf_4``. At the slow corner it
  reaches the stagger select latches, its latest loads, 3.2 ns after the
  pin and 2.8 ns before they close, and the scan flops and clock gates with
  10 ns of setup slack (run 16).
* Every chain starts in the earliest group or behind a head lockup latch on
  the undelayed clock, so ``scan_in`` holds against the latest group.

The kit's scan flops put no condition on ``SCE`` for their ``D`` checks, so
in shift mode the functional paths between staggered groups appear as hold
failures. The shift constraints cut the paths to the ``D`` and clock-gate
enable pins of scan cells, backed by the netlist check that every scan
flop's ``SCE`` is ``scan_en``.

5.3 Memory BIST
---------------

A March C- test runs on all eight macros through their BIST ports on
clk_core, started and read over SPI. It runs only with capture disabled, the
camera side idle (or its clock stopped), both FIFOs empty and no flush under
way, because the pixel FIFO's camera port must be idle for a cycle around
each change of ``BIST_EN``. In revision 2 a start is also refused while a
beat is on the map bus (section 4.4).

6 Pads
======

The 72 pads are 53 signal pads, 10 core supply pads and 9 I/O supply pads.

.. table:: Pads by side

   ======  =============================================================  =============  ===========  ====
   Side    Signals                                                        Core supply    I/O supply   Pads
   ======  =============================================================  =============  ===========  ====
   North   ``clk_core`` at the east end                                   2 VDD, 2 VSS   none         5
   West    ``cam_clk``, ``cam_fval``, ``cam_lval``, ``cam_data[11:0]``    1 VDD, 1 VSS   1 IOVDD,     19
                                                                                         1 IOVSS
   East    ``map_clk``, ``map_valid``, ``map_data[15:0]``                 1 VDD, 1 VSS   2 IOVDD,     25
                                                                                         3 IOVSS
   South   SPI, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,       1 VDD, 1 VSS   1 IOVDD,     23
           ``scan_out``                                                                  1 IOVSS
   ======  =============================================================  =============  ===========  ====

The map outputs and ``map_clk`` leave through identical pads. With 5% OCV a
data bit launched by the same edge as the forwarded clock would change about
0.4 ns before it, so a fixed delay of at least 0.6 ns at the fast corner
follows the map launch registers. The setup margin of 6 ns pays for it.

7 Floorplan, power and clock tree
=================================

7.1 Die and core
----------------

In the platform's pad frame a pad row is the die side less 640 um (a 70 um
seal-ring offset, a 70 um bond pad and a 180 um corner at each end). The 23
south pads and 25 east pads of 80 um need rows of 1,840 and 2,000 um, so the
die is at least 2.48 x 2.64 mm. The core is sized from the synthesized area
at 53% utilization, about 1.76 x 1.92 mm, which leaves about 40 um on each
side for the core ring and the pad connections.

7.2 Macro placement
-------------------

The six 512x64 macros (784.5 x 191.3 um) stand in three rows of two, each
pair facing a logic band.

.. code-block:: text

             north row (R0, pins down): ring 0, ring 1                     clk_core pad (NE)
   west      north band: unwrap, line-ring control, filter, map FIFO (east end)         east
   pads      middle row (MX, pins up): ring 2, ring 3, channel at the east end          pads
             south band: pixel FIFO (west end), mixer, FIR, CORDIC, reference subtract
             south row (MX, pins up): reference, ring 4

Data flows west to east along the south band, turns north through the
channel at the east end of the middle row, and leaves the north band at the
east. Every SRAM pin row has its capture and launch registers beside it, and
every long transfer is register to register.

7.3 Power grid
--------------

Signals route on Metal1 to Metal5 and TopMetal1, and TopMetal2 carries
power only. The grid has Metal1 rails, Metal5 straps across the macros'
Metal4 supply pins, TopMetal1 straps north to south and TopMetal2 straps east
to west, joined to a core ring fed by the ten core supply pads. The ring's
sides are 10 um wide. Its two TopMetal2 sides run parallel along the whole
core and stand 5 um apart, as the kit's recommended rule TM2.bR (SG13G2
layout rules, section 5.25) asks beside a TopMetal2 line wider than 5 um over
a parallel run of more than 50 um; its TopMetal1 sides stand 3 um apart. The
sign-off command's DRC runs that rule from the project's own deck
(``signoff/rules/topmetal2_wide_space.drc``).

7.4 Clock tree
--------------

The clk_core trunk runs from the northeast pad over ring 1 on TopMetal1 and
Metal5 with a double-width rule at the layer's own spacing, buffered only in rows, to
the middle of each band and into balanced leaf trees below the stagger cells.
SRAM clock pins are tapped ahead of the register leaves, which gains margin
on the 6.5 ns read path and on the 1.05 ns ``DIN`` hold at the slow corner.
The cam_clk tree has loads at both edges of the die, so its trunk crosses the
die and is balanced. The camera inputs take their hold margin from delay on
the data path.

8 Budgets
=========

The targets are listed below. The sign-off limits hold the same figures.

.. table:: Budgets

   ===================================  ======================================================
   Item                                 Budget
   ===================================  ======================================================
   Setup uncertainty                    3% of each period (0.261 ns on clk_core)
   Hold uncertainty                     50 ps
   OCV derate                           5% early and late, cells and nets
   clk_core insertion, skew             3.5 ns from the pin with the pad cell, 0.6 ns in each domain and group
   Camera inputs                        4.5 ns input delay
   Map outputs                          4.0 ns output delay to ``map_clk``
   SPI                                  16 ns each way
   Starting utilization                 53%
   Flops on one shift edge              30% at most (25% planned)
   Chain lengths                        within 2% of each other
   Hold buffers                         under 8% of cell area
   Static IR drop                       2% per rail at 1.25 times the dense-fringe power,
                                        so 1.6% at that power; 2% in shift
   Throughput                           1,056 core cycles a line at most
   ===================================  ======================================================

8.1 Throughput
--------------

A 1,024-pixel line at 100 MHz lasts 1,177.7 core cycles, so a line-to-line
count measures the camera, not the core. The line time is therefore counted
as 1,024 plus the core cycles in which the pixel FIFO held a pixel and the
core took none, from the ``LINE_STALL`` register. The only such cycles are
pad pixels of short lines. A throughput run with ``cam_clk`` at 8 ns and at
least 124 camera cycles of line blanking makes the core, not the camera, set
the rate.

8.2 FIFO depths
---------------

The pixel FIFO drains at 115 MHz and fills at 100 MHz, so in steady streaming
it holds a few words. The next line's pixels arrive while the core pads a
short line, so its 259 places (256 words and three read registers) absorb the
padding of up to about 280 missing pixels without loss after 10 cycles of
line blanking, and about 1.15 more for every further cycle of blanking. The
read side fills its three registers while the word at the head waits for the
padding to end, so all 259 places fill. The bench's run ``edges`` fills them
exactly behind a held head and then overflows them by one pixel (test case
``depth``). The
map FIFO fills at up to one
result every two core cycles on a result row (57.5 million a second) and
drains at one result every two camera cycles (50 million a second). Over a
row of 510 results it gains at most about 70 words, so its 256 words never
fill at the 100 MHz camera rate.

9 Revision 2: reference capture
===============================

Revision 2 lets the chip capture its no-glass reference line from the camera
(*Anabranch-DFP interface*, section 8). It is built as a functional ECO on
release 1.0's final database, so every unit not named below, the clocks, the
pads, the floorplan and the constraints are those of release 1.0. The
capture stays in the ``clk_core`` domain and adds no clock-domain crossing.
The capture enable that the camera side already synchronizes is driven from
a register that holds ``CAPTURE_EN`` or an armed capture, so the camera
capture is unchanged. Revision 2 also keeps a map beat that waits for a
stopped ``cam_clk`` (section 4.4), which changes the clear of the map launch
flops and adds one two-flop synchronizer from cam_clk into clk_core.

9.1 Units that change
---------------------

The three units below change. The flops are those of revision 2's
synthesis, which names the registers that the ECO adds.

.. table:: Units of revision 2

   ======================  ==========================================================  =====
   Unit                    Change                                                      Flops
   ======================  ==========================================================  =====
   ``control_regs``        ``REF_CAPTURE`` bit, its refusals and end, ``REF_VALID``    1
                           cleared at the arm, ``ID`` revision 2
   ``reference_subtract``  capture state, the even entry and a waiting odd entry of    66
                           each word, and the word written in the host's slot
   ``map_output``          results of the captured frame dropped at the result write,  7
                           launch flops cleared only while a second beat is due, no
                           BIST start while a beat is on the bus
   ======================  ==========================================================  =====

The reference macro has pipeline reads in odd core cycles and host accesses
in even ones (section 3). A word holds two entries and the CORDIC gives at
most one pixel a cycle, so a word is complete at most every second cycle and
one write slot in two cycles is enough. The host slot is free, because host
accesses are refused while a capture is armed or running. An odd entry that
arrives in an even cycle is written at once with the held even entry. One
that arrives in an odd cycle is held, and the word is written in the next
cycle. The next even pixel can arrive in that cycle, so both entries of a
waiting word are held: 64 data flops.

The capture starts with the first frame start that reaches the reference
unit after the arm, writes entries 0 to 1,023 of that line, and ends with the
write of the last word. A word is written only while ``REF_CAPTURE`` is set,
so a soft reset that clears the bit stops the writes in the same cycle, and
entry 1,023 is never written without ``REF_VALID`` being set.

The frame start is taken at the filter's input and delayed by the four
stages from the filter's input to its result, so at the result register it
falls between one frame's last result and the next frame's first. No result
comes with a frame start. The drop is set at that point if a capture is
running, which holds for the captured frame's start, because the capture
lasts a whole line and the start reaches the result register within about
20 cycles of leaving the reference unit. The next frame start clears it.

9.2 The ECO
-----------

The ECO adds cells to the released final database and removes only the
cells that it leaves reading nothing and the fillers where the new cells go.
Every new flop is a scan flop named as revision 2's synthesis names the
register, so that the equivalence check can compare the two register by
register. Changed registers keep their cells, and their inputs take the new
function, often as a gate on the old input. The new flops are shared out
over the six chains, twelve or thirteen to a chain, and each joins its chain beside the
nearest flop of that chain in its own clock group, so that no chain changes
clock group anew and no lockup latch is added. The new clock sinks hang on
the leaf of their unit's ungated clock tree, with a sink to spare, whose
nearest sink is nearest, where a leaf is a net that drives registers alone
(not one ahead of the release's balance delay cells). A flop with no such
leaf within 150 um gets a new leaf buffer, a copy of the nearest leaf's
buffer driven from the same net and placed beside it, and every tree net
stays within the fanout limit of 8.

Each new cell starts at the middle of the pins that it shares a net with,
leaving out a new flop's reset and scan enable (tapped again once it is
placed) and any net with more than 12 other pins. A cell that drives macro
pins starts at those pins, and a new flop stays within 100 um of a flop of
its unit. Only the new cells then move, into free sites.
While the ECO's routes run, the Metal5 tracks beside each straight span of
the clock trunks carry an obstruction, so that no new wire comes closer to a
trunk's double width than the layer's spacing; the obstructions are removed
before the database is written.

The release's own repair stage then repairs slew and hold on the ECO's
routed database in every mode, and the fill stage puts every released filler
that still fits back in its place.
