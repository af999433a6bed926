# Anabranch-DFP

Anabranch-DFP is a float-glass distortion processor in IHP SG13G2. It takes
the 1,024-pixel lines of a line-scan camera that views a fringe screen through
the moving glass ribbon, demodulates the fringes (carrier mixer, symmetric
FIR, CORDIC), subtracts a stored no-glass reference phase, unwraps the phase
along the line and from the line above, and returns maps of refractive power
and distortion, decimated 2x2, on a 16-bit bus. The core runs at 115 MHz,
one pixel a cycle, with eight SRAM macros, in a 72-pad die.

![Routed chip](runs/layout_final.png)

The routed chip in release run 18: three rows of 512x64 macros, the logic
bands between them, the clock trunks on the upper layers, and the pad ring.

## Release 1.0

**Release 1.0 is commit `992eb9e`, signed off by run 18.** A fresh clone of
that commit beside the project's checkout, with an empty build folder, ran
`make signoff SIGNOFF_FLAGS=--release THREADS=8` in one piece (65 min): RTL
to a routed, density-filled GDS with seal ring, the sign-off command under
the release bars, the shift-workload power and IR run, all of the project's
own scripts, and the hand-off views. The command ended

    SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every mode at the slow, typical and fast corners, `lock` judged, and
`record` comparing all 20 figures with the committed row in
`runs/signoff.csv` (run 17's, which run 18 repeats). `signoff/pending` is
empty. Every own script passed, and every bad input failed as it must.
The record is `runs/18_release_1_0.rst`. Later commits add checks,
documents and records. One of them changes the testbench's memory models,
which now judge no sample taken before the first reset, and one changes the
layout: the core ring's TopMetal2 sides (see "Known issues"). CI runs the
command's `bench`, `mutants`, `coverage` and `faults` checks on every
commit, and `signoff run --only gatesim` on run 18's build with the changed
models passed 22 of 22 items. The RTL is frozen, and later RTL changes need
a reason from a report, a review or a failing test. Three findings on
release 1.0 stand open: the clock tree check now measures skew over every
clock sink as well, which release 1.0 misses; its map bus loses a result's
second beat when `cam_clk` stops and a soft reset or BIST follows, which
revision 2 mends (both under "Closed and open"); and its GDS breaks the
kit's recommended rule TM2.bR, which the flow now mends ("Known issues").

### Known issues

- **`dfp:drc:rule/TM2.bR`: release 1.0's GDS breaks the kit's recommended
  rule TM2.bR** (SG13G2 layout rules, section 5.25: 5.0 um beside a
  TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um)
  at two places in `dfp_chip`, (1243.68, 438.10) and (1243.68, 2215.46) um.
  The core ring's 10 um TopMetal2 sides stood 3 um apart along the south
  and north sides of the core. The sign-off command's DRC runs the kit's
  deck with this rule, but the deck checks it with shielding, and the wide
  line's own edge hides the gap, so run 18 passed. The layout built from this
  checkout has them 5 um apart (`flow/stages/pdn.tcl`), and the command
  runs the rule at every sign-off of both levels from the project's own
  deck (`signoff/rules/topmetal2_wide_space.drc`, item
  `drc:own/topmetal2_wide_space`). In run 22 the deck marked nothing on the
  rebuilt release 1.0 and revision 2, and marked the two places on a copy
  of the final GDS with release 1.0's ring sides drawn back. The kit's
  installed TopMetal2 deck marks neither that copy nor the deck's bad
  input, since its check is shielded by the wide line's own edge; the own
  deck is held to the rule's text by its bad input
  (`make drc-rules-fault`). `runs/ring_tm2_south.png` shows the two sides
  at the middle of the south side (10 um scale bar; TopMetal2 orange,
  TopMetal1 blue). Every figure of release 1.0's recorded row came
  out the same with the mended ring (`record` 20 of 20, run 22). Release
  1.0 as signed off (commit `992eb9e`) keeps the fault; no release with
  the mend has been made.

## Revision 2 (signed off by the command; release 1.1 not made)

Revision 2 adds an on-chip reference capture (`CONTROL.REF_CAPTURE`,
*Anabranch-DFP interface*, section 8) as a functional ECO on release 1.0's
final database, signed off as its own level `dfp_rev2`. It also mends a
fault of release 1.0 on the map bus (interface, section 6.2): with
`cam_clk` stopped, a soft reset, or a BIST run, cleared the camera side
without a `cam_clk` edge and removed a result's second beat that the
receiver was still waiting for. In revision 2 the second-beat flop is reset
only by the camera side's `rst_n` reset, and the launch flops take a reset that the clear reaches
only while a first beat waits to be sampled, so a second beat stays on the
bus for the first `map_clk` edge after the restart and an unsampled first
beat is withdrawn with its result. A synchronizer of the launch valid flop
keeps the map FIFO from reading empty while a beat is on the bus, so no
BIST starts over it (BIST clocks the camera side from `clk_core` while
`map_clk` stays on the stopped `cam_clk`).

Release 1.0's `rtl/` and constraints are unchanged, and its bench has
gained checks (the pixel FIFO's depth, run 22). `make` rebuilds its
database with one change, the core ring's TopMetal2 sides 5 um apart
("Known issues"), and every figure of its recorded row came out the same
in run 22. The release's repair
stage (`flow/stages/route_eco.tcl`) numbers its new cells after any that an
earlier run of it left, so that revision 2 can run it on the released
database, and when revision 2 runs it (`ECO_TRUNK_KEEPOUT`) it keeps new
wires off the Metal5 tracks beside the clock trunks
(`eco/scripts/trunk_keepout.tcl`). On the release it gives the same netlist,
DEF and reports as before.

- `eco/rtl.patch` and `eco/tb.patch` are applied by `make rev2-sources` to
  copies of `rtl/` and `tb/` under `build/rev2`. `make rev2-synth`
  synthesizes the patched RTL with the release's settings.
- `eco/stages/capture_eco.tcl` adds the new logic to the released database
  by query (74 new scan flops, about 260 gates and buffers), joins each new
  flop to a chain beside the nearest flop of its own clock group (twelve or
  thirteen to a chain), hangs the new clock sinks on leaves with room or on
  new leaf buffers, and routes the touched nets. `make rev2-gds` then reuses
  the release's repair, final and stream steps; `eco/stages/fill.tcl`
  restores the released fillers.
- The revision 2 bench adds the run `bus_hold`: `cam_clk` stopped right
  after a first beat is sampled, then `CORE_RESET`, `CAMERA_RESET` or a BIST
  start, and a first beat withdrawn before a whole BIST run with `cam_clk`
  stopped, with the receiver's beat count kept across the run. It fails on
  the revision 2 RTL without the mend. The command takes at most 12 bench
  runs, so the revision 2 bench runs the throughput checks inside `edges`.
- `make signoff` builds and signs off both levels and builds the hand-off
  views of each (`build/handoff`, `build/handoff_rev2`).

State at this commit: the sign-off command passes revision 2, but release
1.1 is **not made**. Run 21 (`runs/21_map_bus_hold.rst`), the one-piece
`make signoff SIGNOFF_FLAGS_REV2=--record` from a fresh clone of `4ab249d`,
ended

    SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dfp_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote revision 2's row of `runs/signoff.csv`; release 1.0's `record`
matched its row, 20 of 20. The ECO adds 405 cells, removes 11, resizes and
moves none, and reroutes 1,258 nets (`frozen` 7 of 7, `goals` 6 of 6).
The own scripts pass on both levels but two listed misses: the clock tree
check fails on both, now that it also measures skew over every clock sink
(below), and **the stagger gate simulation fails on revision 2 at the slow
corner**, with a 0.30 ns runt at core group 3's stagger output when
`scan_en` rises 1 ns before a shift edge (outside the 6 ns settling rule,
but inside the low phase that review R5 sweeps). Release 1.0 passes that
window by 0.06 ns of `scan_en` arrival; the stagger cell's select latch
closes about as its mux sees the edge, and the fix belongs in the stagger
cell (run 20's record gives the arrivals). The bench run `bus_hold` passes
on the patched RTL and, in `gatesim`, on revision 2's final netlist.
`make signoff` ended with status 2 on those two own-script misses, after
building both levels' hand-off views (232 min).
The layout of revision 2 is `runs/layout_rev2.png`, and
`runs/layout_rev2_eco.png` marks the ECO's cells on the die (drawn from the
checkout's build of the same commit, whose netlist and reports match run
21's).

Run 22 (`runs/22_ring_spacing_fifo_depth.rst`) rebuilt both levels in the
checkout with the core ring's TopMetal2 sides 5 um apart and the bench's
pixel FIFO depth stage, in pieces (`make gds`, then `make rev2-gds` beside
`make signoff-dfp`, then `make signoff-rev2` and `make handoff`). It ended

    SIGNOFF PASS dfp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dfp_rev2: 32 passed; not applicable: rebuilt, levels

with `record` 20 of 20 on both levels (every figure as recorded), `faults`
1 of 1 on both, and `drc` 4 of 4 with the own TM2.bR deck. The ECO's
figures, the own scripts' results and the two listed misses are those of
run 21.

The project's own scripts write to `build/own_checks/dfp` and
`build/own_checks/dfp_rev2` under `make signoff` (`OWN_OUT`).

CI (`make ci`) runs for release 1.0 the model tests, unit benches, reset
sweep, mutant proofs, the TM2.bR deck's bad input, `lock`, `design`,
`bench`, `mutants` and `coverage`, the flow to placement with the floorplan
check, and `signoff run --early` on the placed database. For revision 2 it
runs `lock`, `design`, `bench`, `mutants` and `coverage` on the patched
RTL, and `signoff run --early` on its synthesized netlist, whose four scan
items are listed as early pending rows because the chains are stitched only
after placement. Last it runs `faults` on both levels.

## Targets

The table gives each target of the specification against the release run's
figure. Run records are in `runs/`. Figures of run 18 are from the sign-off
command on the final database with extracted parasitics, or from the
project's own scripts on that database.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput (`line_cycles`) | at most 1,056 | 1,024 | 11 (bench `workload`, `throughput`); goal `bench_line_cycles` passes in 18 |
| Cells (logic, no pads or macros) | about 32,000 planned, 64,000 ceiling | 40,406 in the synthesized netlist's units at `FIR_TAPS` = 8 (`synth_cells` 40,459 with the 53 signal pads); 40,147 in run 01, the rise of 259 explained in `runs/index.rst`; 52,712 placed cells at the end | 01, 18 |
| Die area (outline at RTL freeze) | at most 6,600,000 um2 | 6,593,037 um2 (2.487 x 2.651 mm) | 18 (goal `die_area_um2`) |
| Setup, every mode, slow corner | met | met: clk_core +0.661 ns in func and bist; the stagger select latches borrow, 2.83 ns to spare (`scan_en`, shift and capture) | 18 |
| Hold, every mode and corner | met | met: +0.030 ns worst (bist, fast corner) | 18 |
| `scan_en` settling (6 ns before the rising edge) | met at every `SCE`, clock gate and stagger latch | 3.2 ns from the pin to the latest stagger latch (slow); `SCE` setup slack at least 10 ns | 18 |
| clk_core insertion from the pin, pad cell included | at most 3.5 ns | 3.228 ns slow (pad 0.424 ns), 1.383 ns fast | 18 (`clock_tree_check.sh`) |
| Skew in each domain and shift group | at most 0.6 ns | **missed** over every clock sink: clk_core domain 2.270 ns (slow), 0.977 ns (fast), cam_clk 2.333 ns (slow), five clk_core shift groups 0.669 to 1.193 ns (slow). Over registers alone 0.377 ns (slow). The SRAM clock pins are tapped early (2.02 to 2.44 ns against 2.85 to 3.23 ns), and lockup and clock path latches from 0.96 ns | 21 (`clock_tree_check.sh`) |
| Function-mode port registers | within 2% of the period or 300 ps of the mean | within 0.1 ns | 18 (`clock_tree_check.sh`) |
| Clock pin slew | at most 150 ps (typical) | met | 18 |
| Slew and load at every pin | the kit's and the macros' limits | met | 18 |
| Flops on one shift edge | at most 30% | 23.6% | 18 (`shift_edges.tcl`) |
| Scan chains | 6, lengths within 2% | 829 to 830 flops (0.12%), all shift intact | 18 (`scan_shift_sim.sh`) |
| Stagger outputs with SDF (review R5) | one edge a period | every stagger output, every chain intact, both corners | 18 (`stagger_gate_sim.sh`) |
| BIST on the final netlist (review R8) | map FIFO fault found at every cam_clk phase | 5 of 5 phases, clean run passes | 18 (`bist_gate_sim.sh`) |
| Four-state reset simulation | no unknown output | none unknown | 18 (`reset_x_sim.sh`) |
| Resets at every cycle of each transfer between clocks | every step passes | 244 of 244 at the bench's phase, 753 of 753 at three more | `make reset-sweep` (in CI), `make reset-sweep-phases` |
| Gate-level bench on the final netlist | passes from every start | 22 of 22 | 18 |
| Hold-buffer area | under 8% of cell area | 2.02% | 18 (`hold_buffers.tcl`) |
| Static IR drop, function | at most 1.6% | 0.29% (VDD), 0.22% (VSS) at 52.5 mW | 18 |
| Static IR drop, shift | at most 1.6% | 0.16% (VDD), 0.15% (VSS) at 44.2 mW | 18 (`signoff/dfp_shift.toml`) |
| Antenna at the output pads' inputs | metal ratio under 200, cuts under 20 | 102.0 worst | 18 (`pad_input_antenna.py`) |
| Clock trunks through the ECO | unchanged | 16 of 16 | 18 (`check_trunk_wires.py`) |
| Utilization at the floorplan | 53% | 53.2% (62.2% with the tree and repairs) | 02, 18 |
| Bench on the RTL | every run passes | 16 of 16 items | 18 |
| Mutants | 85% of all, 70% in control | 30 of 30, 17 of 20; survivors 90, 97 and 102 proved equivalent under stated assumptions (`make mutant-proofs`) | 18, CI |
| Coverage (lines, branches) | 90% | 99.4%, 99.1% | 18 |
| Synchronizers and crossings | clean | clean | 18 |
| Routing, antennas, grid | clean | clean | 18 |
| LVS | clean | clean | 18 |
| DRC | clean | clean: the kit's main decks pass (a release runs no extra rules; they passed on the same layout in run 17); 877 recommended-rule markers inside the pad cells not counted (cause in run 14) | 18 |
| DRC, the kit's recommended rule TM2.bR | clean | clean with the core ring's TopMetal2 sides 5 um apart (own deck, `drc` 4 of 4); release 1.0 as signed off in run 18 breaks it at two places (see "Known issues") | 22 |
| Pixel FIFO depth (interface, section 4) | 259 words | bench run `edges`: 259 words taken behind a held head with no loss, and the next pixel dropped with `ERRORS.PIXEL_OVERFLOW`; fails with the prefetch stopped behind a held head (`faults`) | 22 |

### Revision 2 (run 21)

Revision 2 is held to release 1.0's locked limits; the ECO's own goals are
in `signoff/dfp_rev2.toml`. Figures are from run 21's sign-off of
`dfp_rev2` and the own scripts on its final database.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| ECO cells added, removed, moved | goals 2,000, 1,500, 0 | 405, 11, 0 (none resized) | 21 (`frozen`, `goals`) |
| Nets rerouted | goal 1,500 | 1,258 | 21 |
| Kept from release 1.0 | ports, pins, pin order, outline, placement, clock tree | 7 of 7 (placement and clock tree with the listed `except`) | 21 (`frozen`) |
| Equivalence with the patched RTL | proved | passes | 21 (`equiv`) |
| Cells | as release 1.0 | `synth_cells` 40,954; 53,166 placed | 21 |
| Setup, every mode, slow corner | met | +0.615 ns (func, bist); stagger latches 2.75 ns to spare | 21 |
| Hold, every mode and corner | met | +0.060 ns worst (bist, fast, `cam_data[2]`); func +0.066 ns (`capture[28]` to `odd_entry_held[3]`) | 21 |
| Slew, load, fanout | the kit's and the macros' limits | met (`electrical` 37 of 37) | 21 |
| Skew in each domain and shift group | at most 0.6 ns | **missed** over every clock sink, as release 1.0, whose tree revision 2 keeps: clk_core domain 2.270 ns (slow), 0.977 ns (fast); over registers alone 0.377 ns (slow) | 21 (`clock_tree_check.sh`) |
| Scan chains | 6, lengths within 2% | 841 to 843 flops (5,052), no new lockup latch; shift simulation passes | 21 |
| Flops on one shift edge | at most 30% | 23.3% | 21 |
| Stagger outputs with SDF (review R5) | one edge a period | **missed** at the slow corner, `scan_en` 1 ns before the edge: 0.30 ns runt at core group 3; fast corner passes | 21 |
| Static IR drop, function and shift | at most 1.6% | 0.29% (53.18 mW), 0.16% (44.50 mW) | 21 |
| Map bus with `cam_clk` stopped (interface, section 6.2) | a second beat survives a soft reset or a BIST start | bench `bus_hold` passes on the RTL and the final netlist; fails on the patch without the mend | 21 (`bench`, `gatesim`) |
| Bench, mutants, coverage on the patched RTL | pass | `bench` 17 of 17 items (12 runs, `bus_hold` among them); mutants 100% and 85% in control; coverage 99.4% of lines, 99.1% of branches | 21 |
| Routing, DRC, LVS, antennas | clean | clean (`routing` 6 of 6, `drc` 4 of 4 with the own deck of the kit's rule TM2.bR, `lvs` 25 of 25, `antenna`) | 22 |
| Pixel FIFO depth (interface, section 4) | 259 words | bench run `edges` (stage `edges pixel FIFO depth`) passes on the RTL and the final netlist; the prefetch stopped behind a held head fails it (`faults`) | 22 |

## Hand-off views

`make handoff` builds the views from the final database into
`build/handoff`, and `make signoff` runs it last. From a clean checkout it
builds the GDS first and runs the function and shift power and IR runs
itself. After `make signoff` it reads that run's results and takes about a
minute. `HANDOFF_DB`, `HANDOFF_GDS` and the run folders `HANDOFF_IR_FUNC`
and `HANDOFF_IR_SHIFT` take another build's files. `MANIFEST.csv` lists each view with its stage, corner and
mode, and marks the figures that rest on SRAM abstracts as estimates.
Section 7 of the integration notes (`doc/integration.rst`) says how each
view is meant to be used.

| View | Contents |
| --- | --- |
| `dfp_chip.gds` | the tape-out stream, with seal ring and density fill |
| `lef/dfp_chip.lef` | abstract with pins on the 72 bond pads and obstructions over the rest |
| `lib/dfp_chip_{slow,typ,fast}_*.lib` | timing model in func mode at each corner, nominal delays, from the routed and extracted design |
| `lib/model_check_*.txt` | every port's worst slack through the model against flat timing, with and without the derate |
| `netlist/dfp_chip.v`, `dfp_chip.pg.v` | scan-inserted netlist, without and with supply pins |
| `spef/dfp_chip.{max,nom,min}.spef` | parasitics of each RC corner, from the extraction that the flow's timing uses |
| `sdc/dfp_chip.{func,bist,shift,capture}.sdc` | the constraints of each mode as the final timing applied them |
| `scan/` | chains with their ordered flops, groups and lockup latches, the shift groups' edges, and the shift and capture procedure |
| `pinout.csv` | every pad's number, side, order, centre, cell, port and function, checked against the table in `doc/interface.rst` |
| `ir/` | power, worst drop per rail with its place, and a drop map, for the function and shift workloads |

In release run 18 the model was within 0.033 ns of flat timing at every
port and corner. It leaves out the 5% derate, which took up to 0.45 ns at
the inputs (slow corner), and the `rst_n` bound, whose flat figure the check
prints.

## Running

The test command, which continuous integration runs, is

    make ci

It checks the reference model and the committed test cases, runs the unit
testbenches and the sign-off command's function checks on the RTL (`lock`,
`design`, `bench`, `mutants`, `coverage`), synthesizes and places the chip,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`), runs that check once more on a bad copy of
the placed database (a synchronizer's first stage rewired into a lockup
latch, `tests/cases/sync_ahead_of_latch.tcl`) and expects it to fail, checks
the pad table against a copy with two scan inputs exchanged
(`tests/cases/pinout_swapped.rst`), which must fail on those two pads, and
runs `signoff run --early` on the placed database. It also sweeps the
resets (`make reset-sweep`) and proves the surviving mutants equivalent
(`make mutant-proofs`), runs the project's own DRC deck of the kit's
rule TM2.bR on its bad input (`make drc-rules-fault`), and last runs the
command's `faults` check on both levels (`make ci-faults`), which plants
each listed fault in a copy of the project and requires the check that it
names to fail. Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching |
| `make gds` | clock trees, global and detailed routing, the post-route ECO, fill, GDS with seal ring and density fill |
| `make signoff` | `make gds`, then the full sign-off run, the shift power and IR run and the own scripts side by side (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars), then the hand-off views |
| `make handoff` | the hand-off views from the final database into `build/handoff`, with the pinout and timing model checks and the model check's bad input (`handoff-model-fault`) |
| `make handoff-ir-pictures` | the two drop maps into `runs/` |
| `make ring-picture` | the core ring's TopMetal2 sides at the middle of the south side of the core, from the final GDS, into `runs/ring_tm2_south.png` |
| `make reset-sweep` | every reset at every cycle of each transfer between clocks, from random starts, then the bad inputs, which must fail |
| `make reset-sweep-phases` | the same sweep at three further phase relations of cam_clk and spi_sclk to clk_core (about 21 min, not in CI) |
| `make mutant-proofs` | formal equivalence of the surviving mutants, their assumptions, and the bad inputs, which must give a counterexample |
| `make own-checks` | the project's own scripts on a database (`OWN_CHECK_DB=...`) |
| `make check-floorplan` | the floorplan and scan check |
| `make check-floorplan-fault` | the floorplan and scan check on a bad input, expected to fail its synchronizer item |
| `make drc-rules-fault` | the own DRC deck of rule TM2.bR (`signoff/rules/topmetal2_wide_space.drc`) on a layout of TopMetal2 line pairs on both sides of each limit (`tests/cases/topmetal2_wide_space.py`): the bad gaps must be marked once each and the good ones not, and the judge must fail on a report with no marker |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make model-check` | model self-test, test cases and sine table up to date |
| `make cases` | regenerate the test cases for the current `FIR_TAPS` |
| `make scan-ports` | regenerate `signoff/scan_ports.toml` from the flow's chain file |

Build output goes to `build/`. Another build folder can be given with
`FLOW_OUT=...`, and the sign-off configuration then takes
`-D results=FOLDER/results`. The back end runs at 8 threads; results repeat
at that count.

The project's own scripts, which `make own-checks` runs, cover what the
sign-off command does not:

| Script | What it checks |
| --- | --- |
| `scripts/scan_port_offsets.py --check` | the listed scan port registers match the chain file |
| `scripts/scan_shift_sim.sh` | a pattern through every chain comes out after exactly its length |
| `scripts/reset_x_sim.sh` | no control output is unknown after reset (Icarus, four-state) |
| `scripts/shift_edges.tcl` | scan flops on one shift edge |
| `scripts/hold_buffers.tcl` | hold-buffer area |
| `scripts/clock_tree_check.sh` | insertion, skew over registers and over every clock sink (SRAM clock pins and latches included) per domain and shift group, shift edges, both corners |
| `scripts/bist_gate_sim.sh` | BIST on the final netlist at five cam_clk phases with a map FIFO fault |
| `scripts/stagger_gate_sim.sh` | stagger outputs with SDF through capture, shift and capture |
| `scripts/pad_input_antenna.py` | antenna ratios of the output pads' core-side inputs, which the kit's LEF leaves unjudged (`pad-antenna-fault` must fail) |
| `scripts/check_trunk_wires.py` | clock trunk wires unchanged by the ECO; run by the eco stage (`check-trunk-fault` must fail) |
| `scripts/worst_paths.py` | worst setup and hold path of each mode and corner from a sign-off run, for the run records |

`clock_tree_check.sh` also holds the function mode's port registers to their
mean arrival (`clock-tree-fault` must fail), since sign-off's own port skew
item excuses every core register, which shift staggers by design.

## Tools

The flow needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with Yices, Verilator 5, Icarus Verilog, KLayout,
Python 3, GNU Make, patch, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the chip, one module per file; `dfp_chip` is the top |
| `tb/` | self-checking testbench and SRAM models with fault injection |
| `model/` | bit-exact reference model, test-case and sine-table generators |
| `tests/cases/` | generated test cases (camera stream, reference, expected maps) |
| `flow/` | synthesis settings, constraints by mode, the flow's own stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, and the own DRC deck (`rules/`) that the command runs |
| `doc/` | specification, interface, data path arithmetic, design review |
| `runs/` | run table and records |

## Closed and open

Closed with release 1.0: the chip is signed off under the release bars
(run 18), with `lock` and `record` judged and `signoff/pending` empty.
The review findings of `doc/design_review.rst` each name the test or run
that closed them. The post-route ECO leaves the clock trunks alone, and
`scan_en` is timed in shift and capture (runs 14 to 17). Every reset is
swept over every cycle of each transfer between clocks (`make
reset-sweep`). The hand-off views are built and their timing model is
checked against flat timing.

Open, or not judged by the command in run 18:

- **Skew over every clock sink misses 0.6 ns in both levels** (listed in
  `signoff/pending`). `clock_tree_check.sh` measured it only over
  registers until run 21, and the targets table gave that figure as met.
  Over every clock pin that the timer lists, the clk_core domain spreads
  2.270 ns at the slow corner and 0.977 ns at the fast corner (run 21,
  release 1.0). The tree taps the SRAM clock pins ahead of the registers
  (`macro_advance`, `flow/stages/clock_tree.tcl`) for the macros' `DIN`
  hold and read path (specification, section 3.2), and the lockup latches
  and the clock path's latches take their clock at the heads of their
  branches. The worst SRAM input hold slack is 0.11 ns at the fast corner,
  so taps within 0.6 ns of the registers need a new clock tree for release
  1.0 with hold repair at the macro inputs. Revision 2 keeps release 1.0's
  tree. No attempt at it has been made.
- **Release 1.0 loses a map beat when `cam_clk` stops** between the two
  beats of a result and a soft reset or a BIST run follows (interface,
  section 6.2). Revision 2 mends it; release 1.0's RTL and bench are
  unchanged.
- Revision 2's `bus_hold` run tries one point of each case: `cam_clk`
  stops at the falling edge after the chosen beat, one result a part, with
  no sweep of the restart against `clk_core`. The withdrawn first beat is
  tried with `CORE_RESET` only and the BIST part's soft reset is
  `CAMERA_RESET` only. A held second beat is compared with what was on the
  bus when `cam_clk` stopped, not with the model, and in the BIST part the
  held result is an invalid marker (`0x8000` in both beats), so a repeated
  first beat would pass there; the soft reset parts have distinct beats.
  With `cam_clk` stopped, BIST is refused until a waiting second beat has
  left, so with the camera unplugged in the middle of a result BIST needs
  `cam_clk` or `rst_n` first (integration notes, section 4).

- The insides of the SRAMs and pad cells are black boxes in DRC and LVS.
  There are 877 recommended-rule markers (Pad.fR) inside the pad cells,
  from the kit's pad cells against its bond pad, as run 14 traced. A
  release runs the kit's main DRC decks only, and the extra rules last ran
  in run 17, on the same layout.
- Equivalence is proved with `scan_en` and `test_mode` at 0 only. Static
  IR leaves out the pads' own current, and power has no glitches. The
  output pads' inputs are held by the project's own antenna check.
- The `[[timing.offset]]` listing of the registers clocked apart in shift
  and capture takes no modes (review J1). It now leaves out the camera
  group and core group 3, which shift on the edge nearest the mean, so the
  command judges their port registers, the camera's among them, in every
  mode. The 48 SPI registers on function-mode port paths stay listed,
  since their group shifts first, and `clock_tree_check.sh` holds them to
  their mean arrival instead.
- Revision 2 also misses the stagger gate simulation (review R5, listed
  in `signoff/pending`) at the slow corner, where `scan_en` raised 1 ns
  before a shift edge reaches core group 3's select latch 0.13 ns before
  it closes and the mux gives a 0.29 ns runt (run 20; 0.30 ns in run 21).
  Release 1.0 has 0.19 ns there and passes. The stagger cell's latch
  closes about as the mux sees the edge; a fix in the stagger cell is not
  yet made, and release 1.1 waits for it.
- The stagger select latches borrow, so the command's worst setup slack in
  shift and capture reads 0.000 ns. `scripts/worst_paths.py` gives the
  borrow to spare (2.83 ns at the slow corner in run 18).
- Mutants 90, 97 and 102 survive. `make mutant-proofs` proves each
  equivalent to the original by k-induction at its unit, but two of the
  assumptions are not proved: for 90, that no sample comes ahead of the
  first frame start after a reset unless a clear does, and for 97, the
  BIST part of its clear assumption. Mutant 97 differs at its unit by one
  `line_end` pulse, which a second proof shows invisible at its reader, and
  the proofs are joined by reasoning. The SRAMs are stand-ins with free read
  data (section I4 of `doc/design_review.rst`).
- The reset sweep covers the first transfer of each kind and the end of a
  whole BIST run. `make reset-sweep` (in CI, 244 steps) runs at the bench's
  own clock phase, and `make reset-sweep-phases` (753 steps, not in CI)
  runs every family again at three further phase relations. For the pixel
  and map families two of those phases start within 4 ps of each other at
  the transfer itself, since the SPI timing moves the cycles ahead of it.
  Soft resets at the end of BIST are swept only from the flush's second
  clk_core edge, because CONTROL is refused while BIST is busy.
- In Verilator an asynchronous reset acts only on its edge, so the sweep
  runs the chip with `rst_n` high for 2 us before its first reset, and the
  memory models judge no sample taken before the first reset. The
  committed bench fails its reset-low output check when started from
  random values (`+verilator+rand+reset+2`), and no check runs it that
  way.
- The hand-off timing model is nominal. OpenSTA's model writer carries no
  derate, and `set_timing_derate` at the board reaches the output arcs but
  not the input checks. The `rst_n` bound cannot be carried by a check
  arc. The model keeps one delay for each arc, so at hold it is up to
  0.033 ns optimistic on the map bus (slow corner, run 18).

## RTL freeze

The RTL was frozen with run 10. One change came after it, with the failing
test that called for it: the clock gates open while `rst_n` is low
(`rtl/clock_gate.sv`), because the gate-level bench on run 10's final
netlist failed from random start seed 2 at reset release (the map FIFO
model: port B enabled within a cycle of a B_BIST_EN change). The cell models
clear a register at a reset edge or at a clock edge during reset, and
registers behind a gate closed through reset kept their random start. Run
11's gate-level bench passes from every start. Any later change needs a
reason from a report, a review or a failing test.
