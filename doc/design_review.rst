.. ----------------------------------------------------------------------------
.. design_review.rst   Findings of the plan reviews and their tests
.. ----------------------------------------------------------------------------

==============================
Anabranch-DFP design review
==============================

The plan was reviewed against the requirements by working concrete cases
through it: pad and area counts against the floorplan, timing budgets across
clock boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. The status column says whether that test
has run, and with what result.

1 First review
==============

The first review found these faults.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 8 30 30 30 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - ``spi_cs_n`` raised 20 ns after a write's last edge clears the held data before the core samples it, and the toggle's return makes a phantom request
     - ``spi_cs_n`` clears only the bit counter, shift register and command; the request toggle, held fields and acknowledge synchronizer are reset by ``rst_n`` alone
     - bench ``spi``: writes with ``spi_cs_n`` raised 20 ns after the last edge, clk_core phase stepped by 0.5 ns, exactly one access per transfer, registers and all 1,024 reference entries read back
     - bench ``spi`` passes (run 03; again in the sign-off bench check of run 18)
   * - R2
     - high
     - an SPI reset released through an SCLK synchronizer ends only after two edges of the first transfer, losing its first bits
     - the SPI domain leaves reset directly on ``rst_n``, with 100 ns from release to the first ``spi_cs_n`` fall
     - bench ``spi`` and ``resets``: the first transfer after each reset is a write, read back
     - bench ``spi`` and ``resets`` pass (run 03; again in run 18); the reset sweep's write 100 ns after every ``rst_n`` release, read back (``make reset-sweep``)
   * - R3
     - high
     - a line buffer is asked for a read and a write in one cycle at a line change, and a wrong turn count spreads down the frame
     - fixed slots on every single-port macro, writes on even and reads on odd cycles, one-word holding registers
     - bench ``edges``: line blanking swept from 1 to 40 camera cycles, maps against the model; assertion in the SRAM wrapper that no cycle carries two requests
     - bench ``edges`` passes; assertion in every SRAM wrapper (run 03; again in run 18)
   * - R4
     - medium
     - a line-to-line count fails at 100 MHz even for a perfect core
     - ``line_cycles`` is 1,024 plus the stall cycles of a line, from ``LINE_STALL``; throughput run at cam_clk 8 ns
     - bench ``throughput`` (cam_clk 8 ns, 124 cycles of blanking) prints ``FIGURE line_cycles``; a short line shows that a stall is counted
     - bench ``throughput`` passes, ``line_cycles`` 1,024 (run 18, goal ``bench_line_cycles``); a short line gives ``LINE_STALL`` 92 (run 03)
   * - R5
     - high
     - ``scan_en`` switching a stagger mux while its delayed input is high adds or clips a shift edge
     - the stagger select passes a latch open only while both mux inputs are low; ``scan_en`` launched from the falling edge
     - gate-level simulation with SDF at both corners of capture, shift and capture with ``scan_en`` moved across the low phase, one edge per period at every stagger output
     - passes on the final database at the slow and fast corners: 8 stagger outputs, one edge a period, every chain intact (runs 10 to 18, ``scripts/stagger_gate_sim.sh``); ``scan_en`` itself is timed in shift and capture since run 17 (finding I2); revision 2 fails at the slow corner (runs 20 and 21, listed in ``signoff/pending``): with ``scan_en`` raised 1 ns before the rising edge (outside the 6 ns settling rule), it reaches the core group 3 select latch 0.13 ns before the latch closes, and the select changes just after that group's undelayed edge, a 0.29 ns runt (0.30 ns in run 21) (release 1.0: 0.19 ns before, one edge). The ECO's new wires add coupling to the ``scan_en`` nets, 0.06 ns on this path. The latch closes about as the mux sees the edge, so the window has no margin in either level; the fix belongs in the stagger cell (the latch must close before the mux input rises by more than its own delay and the mux's)
   * - R6
     - high
     - a core soft reset alone replays 300 stale words, and the camera side overwrites unread words
     - either soft reset flushes both FIFOs by request and acknowledge; the camera drops pixels to the next frame start; ``map_valid`` low
     - bench ``soft_sweep``: each soft reset at its least length at points along a line, next frame against the model; FIFO assertions of no read when empty and no write when full
     - bench ``soft_sweep`` passes (run 18); every cycle of each transfer between clocks is swept by ``make reset-sweep`` (finding I5): 244 of 244 steps pass
   * - R7
     - medium
     - a capture enable written during BIST lets the camera pointer move, ``BIST_EN`` may fall next to a camera write, and the reference is destroyed
     - capture-enable and soft-reset writes refused during BIST; start only with the camera idle and both FIFOs empty; ``REF_VALID`` cleared at the end
     - bench ``bist``: capture enable written during BIST with the camera streaming, a BIST abort; wrapper assertion on each port's enable around every ``BIST_EN`` change
     - bench ``bist`` passes; wrapper and model assertions (run 03; again in run 18)
   * - R8
     - high
     - BIST reads of the map FIFO cross into cam_clk with no synchronizer and no timing arc
     - every ``*_BIST_CLK`` tied to its port's functional clock; the cam_clk root switched to clk_core in BIST
     - bench ``bist_fault`` with cam_clk at 100 MHz and an injected map FIFO fault; the crossings check in bist mode
     - bench ``bist_fault`` passes (runs 10 to 17); final-netlist BIST finds the map FIFO fault at 5 of 5 cam_clk phases (runs 10 to 17, ``scripts/bist_gate_sim.sh``); the crossings check passes in bist mode (runs 12, 13, 16 and 17); in run 11 it failed on one item, a synchronizer's first stage ahead of a scan lockup latch, since fixed in the scan stitch
   * - R9
     - high
     - at 2.40 x 2.56 mm the south and east pad rows do not fit
     - a die of at least 2.48 x 2.64 mm
     - the floorplan stage places the pad ring; the floorplan check holds each side's pads and the core-to-pad gap
     - floorplan check passes, die 2.487 x 2.651 mm (run 02, and in CI since); die area 6,593,037 um2 against the goal of 6,600,000 (run 18)
   * - R10
     - medium
     - a chain starting in a late stagger group fails ``scan_in`` hold by several ns
     - chains start in the earliest group or behind a head lockup latch on the undelayed clock
     - shift-mode hold at ``scan_in`` and ``scan_out`` at both corners; the scan check holds each chain's head group
     - scan check passes (runs 10 to 17), and in CI with a bad input failing its synchronizer item; shift-mode hold at ``scan_in`` and ``scan_out`` met at the slow, typical and fast corners (runs 11 to 17); run 10 was 0.077 ns short at ``scan_in[0]``
   * - R11
     - medium
     - map data and ``map_clk`` through identical pads miss hold by 0.4 ns under OCV
     - a fixed delay of at least 0.6 ns at the fast corner after the map launch registers
     - output hold on ``map_data*`` and ``map_valid`` in func at both corners
     - met: func hold passes at the slow, typical and fast corners (runs 10 to 17); +0.40 ns at the fast corner on the trial of run 08
   * - R12
     - medium
     - the size check admits 96,000 logic cells against a 32,000-cell estimate
     - none: the locked figure is a ceiling on synthesis; the estimate is held by ``FIR_TAPS`` and the measured count is reported
     - the first synthesis's cell count per unit in the run records and the README
     - per-unit counts in run 01 and the README; 40,147 cells in run 01 and 40,406 in run 18 at ``FIR_TAPS`` = 8, the rise of 259 explained under J3

2 Second review
===============

A second review of the plan found these cases.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 5 8 30 30 30 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - S1
     - high
     - with clk_core running at power-up and a stagger delay near half a period, the select latch never opens and may keep a group on the delayed clock in function
     - the delay chain's input is held low while ``test_mode`` is 0, so the latch opens in every low phase and selects the undelayed clock
     - unit bench ``clock_stagger_tb`` with a delay chain near half a period and random latch starts; func timing through the stagger cells
     - unit bench passes (in CI), and fails on a copy without the gate; func setup through the stagger cells met in every run since run 10 (run 18: clk_core met at every corner)
   * - S2
     - medium
     - the effect of a frame start on the unwrap, the window and the result count is undefined, so receivers of either reading drift by two rows a frame
     - a frame start disables the upper neighbour for line 0 and restarts the window and the decimation; a frame of H lines gives floor((H - 3) / 2) rows of 510 results
     - bench ``workload`` and ``edges`` with frames of 5 to 9 lines, against the model
     - bench ``workload`` and ``edges`` pass (run 03; again in run 18)
   * - S3
     - high
     - a soft reset between the two beats of a result swaps refractive power and distortion at the receiver
     - ``map_output`` completes a started result before it acknowledges the flush
     - bench ``soft_sweep`` with the receiver's beat count kept across soft resets; in revision 2, bench ``bus_hold`` with ``cam_clk`` stopped right after a first beat is sampled, then ``CORE_RESET``, ``CAMERA_RESET`` or a BIST start, and a first beat withdrawn before a whole BIST run, the beat count kept across the run
     - bench ``soft_sweep`` passes, 19 of 20 soft resets with a result on the bus (run 03; the run passes again in run 18). With ``cam_clk`` stopped, release 1.0 loses the second beat (a known defect, *Anabranch-DFP interface*, section 6.2). Revision 2's ``bus_hold`` fails on the revision 2 RTL without the mend and passes with it (``make rev2-bench``)
   * - S4
     - high
     - BIST cannot start with ``cam_clk`` stopped: the camera acknowledge and the clock switch need cam_clk edges
     - a clk_core timer detects a stopped ``cam_clk``; BIST then skips the camera acknowledge and the switch clears its cam_clk side asynchronously
     - bench ``bist`` with ``cam_clk`` held low
     - bench ``bist`` passes with ``cam_clk`` held low (run 03; again in run 18); unit bench ``clock_switch_tb`` passes (in CI)
   * - S5
     - medium
     - in BIST the forwarded ``map_clk`` would run at 115 MHz and upset the receiver's FPGA logic
     - ``map_clk`` is taken from ``cam_clk`` ahead of the BIST switch, through a cell matching the switch
     - bench ``bist_fault`` checks that ``map_clk`` keeps the camera period during BIST; bist-mode timing of ``map_clk``
     - bench ``bist_fault`` passes (runs 10 to 17); bist-mode timing of ``map_clk`` met at the slow, typical and fast corners (runs 11 to 17); the bist misses that run 10 listed were closed by run 12

3 Review of the signed-off chip
===============================

The chip of run 13 was read as a production hand-off: constraints,
floorplan and grid scripts, run records and the layout. These are the
weaknesses found behind its SIGNOFF PASS.

.. list-table:: Findings of the review of the signed-off chip
   :header-rows: 1
   :widths: 5 8 30 30 30 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - I1
     - medium
     - the post-route ECO's router reroutes clock trunk nets that no cell change touches, and the ECO puts the saved wires back
     - the trunk rule keeps twice the Metal5 width at the layer's own spacing: with doubled spacing the router, reading the routed trunk back, took its one-track jogs for spacing faults of the net with itself; the restore is gone
     - ``scripts/check_trunk_wires.py`` after the eco stage: every trunk net with unchanged cells covers the same metal and cuts; ``check-trunk-fault`` fails it on a trunk with a stub
     - no trunk net changed in the ECO of runs 15 to 18 (16 of 16 unchanged); run 14 rerouted ``trunk_root_0_net`` at three self-spacing faults; the check fails on the stub (run 18)
   * - I2
     - medium
     - ``scan_en`` is held by case analysis in every mode, so its network is never timed
     - shift and capture time it from the falling edge of clk_core, settled 6 ns before the rising edge; its tree is built from ``sg13g2_buf_4``, since the ``sg13g2_buf_1`` tree missed at the stagger latches
     - slack in shift and capture at every ``SCE``, clock gate test pin and stagger latch input, at the slow, typical and fast corners
     - met at the slow, typical and fast corners (run 18): the latest stagger latch has 2.83 ns of borrow to spare at the slow corner, ``SCE`` at least 10 ns of setup slack; run 14 missed by 0.599 ns on the ``sg13g2_buf_1`` tree. The registers ``scan_en`` reaches are listed as clocked apart, and the own clock tree check holds the function mode's port registers
   * - I3
     - low
     - clk_core insertion is measured from the pad cell's output
     - measured from the chip's port, input pad cell included
     - ``scripts/clock_tree_check.sh`` at the slow and fast corners against 3.5 ns
     - met: 3.228 ns at the slow corner (pad cell 0.424 ns) and 1.383 ns at the fast corner (run 18)
   * - I4
     - medium
     - five mutant survivors (18, 90, 97, 102, 104) have no better test
     - bench ``shift`` counts map beats across a shift started with a result line in the core (18); bench ``resets`` restarts a stopped cam_clk after a camera soft reset with frames on the third and fourth edge (104); 90, 97 and 102 are equivalent at the ports from reading, each with an assertion of its condition
     - the mutants check; bench ``resets`` asserts no map word from a frame cut by ``rst_n`` (90); ``fifo_tb`` asserts a pipeline clear of at least 7 cycles (102) and no FIFO head after its first cycle (97); ``make mutant-proofs`` (in CI) proves 90, 97 and 102 equivalent to the original by k-induction, each from reset, and fails unless two caught mutants (95, 101) and each proof without its assumption give a counterexample
     - mutants check passes, 30 of 30 and 17 of 20 (run 18); 18 and 104 caught. ``make mutant-proofs`` passes: 102 is equivalent at ``power_filter``, with its assumption (a clear lasts at least 2 cycles) proved by PDR on the clear's source (at least 7). 90 is equivalent at ``power_filter`` under an assumption that is not proved (after a reset no sample comes ahead of the first frame start unless a clear does). 97 is equivalent at ``carrier_mixer`` with ``pixel_fifo`` except for one extra ``line_end`` pulse in a flush's first cycle, which a second PDR proof shows invisible at ``control_regs``, its only reader; the BIST part of its clear assumption is not proved, and the three proofs are joined by reasoning. The SRAM is a stand-in with free read data
   * - I5
     - medium
     - the reset tests cover a few points of a line and of a crossing, not each cycle, and RTL random starts do not show a lost reset
     - ``make reset-sweep``: from random starts, ``rst_n``, the soft resets and ``spi_cs_n`` at every cycle of each transfer between clocks, each followed by an access in the first cycle after the reset and a checked frame or read-back
     - ``scripts/reset_sweep.sh``, 244 steps over the SPI request and acknowledge, the pixel and map FIFO pointer updates, the flush request, acknowledge and release, the BIST clock hand-over and back, and the end of a whole BIST run with its flush; ``--bad-input`` must fail six faulty steps; ``--phases`` runs every family again at three further phase relations of cam_clk and spi_sclk to clk_core
     - 244 of 244 steps pass and the six faulty steps fail (in ``make ci``); 753 of 753 pass at the further phases (``make reset-sweep-phases``). Random start seed 390 first failed a memory model's ``B_BIST_EN`` check at the first edge after the first reset: the sample it compared was a read taken 1 ns before ``rst_n`` fell, from the random state with BIST enabled, which the design cannot reach since BIST starts only with both FIFOs empty (R7). The models now judge no sample taken before the first reset, and seed 390 passes. First transfer of each kind only
   * - I6
     - low
     - a flush corner found by the FIFO unit bench is listed nowhere
     - specification 4.4: the camera side's capture enable and framing state are cleared with it, so nothing is written in the two cam_clk edges before the flush arrives
     - bench ``resets``: cam_clk restarted under a held soft reset with a line on the pins, released at 8 points from 0 to 70 ns after the restart
     - bench ``resets`` passes: no word written, ``CAMERA_IDLE`` set, no map word, the next frame against the model
   * - I7
     - low
     - 877 DRC markers where the bond pads meet the I/O cells are not counted, and their cause is not known
     - none: the kit's pad cells carry their ``pad`` pin 3 um from their IOVSS bus, short of Pad.fR's 7 um exit length, and no bond-pad offset clears them without breaking Pad.gR
     - test layouts of every pad cell type with and without the bond pad through the kit's deck (run 14)
     - cause recorded (run 14): 11, 8, 32, 9, 32 and 9 markers per pad cell type add up to 877; the kit's decks pass with the 877 markers inside the pad cells not counted (every deck in run 17, the main decks in release run 18)
   * - I8
     - low
     - the core-side inputs of the output pads are not judged for antenna
     - none in the layout: the kit's pad layout ties 4.5 um2 of diffusion to ``c2p``, which its deck counts as a diode; the nets are held to the no-diode limits anyway
     - ``scripts/pad_input_antenna.py`` in the own checks: metal ratio under 200, cut ratio under 20 over 3.66 um2 of gate, the pad's own metal added; ``pad-antenna-fault`` fails it on three overloaded nets
     - no diode needed; the own check passes, worst ratio 102.0 against 200 (run 18), and fails on its bad input
   * - I9
     - low
     - no run record since run 02 shows a worst path, and nothing says what limits the margins
     - ``scripts/worst_paths.py`` reads the sign-off run's reports; each record gives the worst setup and hold path of each mode at the slow and fast corners
     - the run record
     - runs 14, 17 and 18 give them, from ``scripts/worst_paths.py``; run 18 at the typical corner too
   * - I10
     - low
     - the review table's status text is stale in places
     - every status names its latest run; R6 closes with I5's sweep
     - this table
     - done (run 18)


4 Review of release 1.0
=======================

Release 1.0 was read as a hand-off, and a clean-checkout sign-off run of it
was compared with the README. These are its findings.

.. list-table:: Findings of the review of release 1.0
   :header-rows: 1
   :widths: 5 8 30 30 30 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - J1
     - medium
     - the ``[[timing.offset]]`` listing names ``u_core/*``, so the command's port skew item judges no core register in any mode, and a camera input register placed 0.5 ns late passes it in function mode
     - the listing leaves out the camera group and core group 3, which share the shift edge nearest the mean arrival, so the command holds the camera port registers in every mode; the listing takes no modes, and the SPI group shifts 6.8 ns before the mean, so ``scripts/clock_tree_check.sh`` holds the 48 SPI port registers alone
     - the ``clocks`` item with the narrowed listing; ``clock-tree-fault`` must fail on a late SPI input register
     - ``signoff run --only clocks`` on the release database: 20 of 20 items, shift 0.424 ns and capture 0.349 ns of 1.2 ns, function 0.107 ns and BIST 0.470 ns of 0.5 ns at the slow corner; with no core register listed, shift fails at 6.957 ns. Run 19: ``SIGNOFF PASS dfp`` with ``clocks`` 20 of 20 and ``record`` 20 of 20; the clock tree check and its bad input passed in the in-checkout sign-off of the same commit's release database. Run 20, in one piece: ``SIGNOFF PASS dfp`` again, ``clocks`` 20 of 20, ``record`` 20 of 20, and the clock tree check and its bad input passed
   * - J2
     - low
     - the run table has no area column
     - ``runs/index.rst`` gives the standard-cell area and the die where a run's record or the sign-off figures have them
     - the run table
     - done
   * - J3
     - low
     - the synthesized cell count reads 40,227, 40,459 and 40,406 in different places, with no cause for the moves
     - the README names run 18's counts: 40,406 cells in the netlist's units, 40,459 for the sign-off figure ``synth_cells`` with the 53 signal pads; the run table gives the 259-cell rise from run 01, 84 of it from the clock gates' reset change of run 11
     - the README row names one run
     - done

5 Review of revision 2
======================

The plan of revision 2 was worked through by reading before the RTL was
written. Each failing case below is a case of the revision 2 bench's
``capture`` run, made to happen from the pins.

.. list-table:: Findings of the review of revision 2
   :header-rows: 1
   :widths: 5 8 30 30 30 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - E1
     - high
     - with short line blanking, entry 1,023 is written after line 1 has started; ``CAPTURE_EN`` set during line 1 lets the camera side take lines 2 to 4 with no frame start, and their rows leave on the map bus built on a half-written reference; ``CONTROL`` = 0x9 is accepted
     - results are dropped by frame, from the captured frame's start at the filter's result write to the next frame start; a write that sets ``CAPTURE_EN`` and ``REF_CAPTURE`` together is refused
     - bench ``capture``: ``CAPTURE_EN`` set during line 1 of the captured frame, the camera side seen taking line 3, no result of that frame on the bus; 0x9 refused with ``REF_VALID`` 0 and 1
     - passes (``make rev2-bench``, 17 of 17 runs)
   * - E2
     - medium
     - ``CAPTURE_EN`` cleared in a frame's last lines and the arm 1.6 us later: a drop that starts at the arm cuts a row
     - the drop starts at the captured frame's own frame start
     - bench ``capture``: ``CAPTURE_EN`` cleared in the last line of a 9-line frame, the arm 1.7 us later; that frame's rows leave whole
     - passes (``make rev2-bench``)
   * - E3
     - medium
     - all new flops join the chain end nearest the holding register, and that chain grows by 4%
     - the 74 new flops are shared out twelve or thirteen to a chain, each beside the nearest flop of its own clock group in that chain; the chain file and ``signoff/scan_ports_rev2.toml`` are written again
     - the ECO stage's chain lengths, the scan shift simulation through every chain on the final netlist
     - done (run 20): every chain 12 flops longer (841 or 842, 5,050 flops), no new lockup latch, ``scan_ports_rev2.toml`` matches the chain file, and the scan shift simulation on revision 2's final netlist passes every chain
   * - E4
     - low
     - the odd entry waiting for its write slot is overwritten by the next pixel in about half the words
     - both entries of a waiting word are held, 64 data flops
     - bench ``capture``: two full read-backs with pixels back to back, the camera clock restarted on opposite core-cycle parities
     - passes (``make rev2-bench``)
   * - E5
     - low
     - with a capture armed and ``cam_clk`` stopped, a read-modify-write of ``CONTROL`` (0x8 to 0xA) is refused, so the soft reset never happens
     - a ``CONTROL`` write that sets either soft reset, and not ``CAPTURE_EN``, is accepted whatever its bit 3, and ends the capture
     - bench ``capture``: armed with ``cam_clk`` stopped, 0x8 to 0xA and 0x8 to 0xC accepted and ending the capture
     - passes (``make rev2-bench``)
