# Anabranch-DFP

Anabranch-DFP is a float-glass distortion processor in IHP SG13G2. It takes
the 1,024-pixel lines of a line-scan camera that views a fringe screen through
the moving glass ribbon, demodulates the fringes (carrier mixer, symmetric
FIR, CORDIC), subtracts a stored no-glass reference phase, unwraps the phase
along the line and from the line above, and returns maps of refractive power
and distortion, decimated 2x2, on a 16-bit bus. The core runs at 115 MHz,
one pixel a cycle, with eight SRAM macros, in a 72-pad die.

![Routed chip](runs/layout_final.png)

The routed chip (run 13): three rows of 512x64 macros, the logic bands between
them, the clock trunks on the upper layers, and the pad ring.

**Status: SIGNOFF PASS (run 13).** `make signoff SIGNOFF_FLAGS=--record`
ran in one piece from a fresh clone with an empty build folder: RTL to a
routed, density-filled GDS with seal ring, then the sign-off command, which
ended `SIGNOFF PASS dfp: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`, with every mode at the slow, typical and fast
corners, beside the shift-workload power and IR run and all of the
project's own scripts, which passed. `runs/signoff.csv` is that run's
recorded row, and `signoff/pending` is empty. What the run did not judge,
and the weaknesses known, are under Open items. The RTL is frozen: later
RTL changes need a reason from a report, a review or a failing test.

## Targets

The table gives each target of the specification against the latest figure
and the run that measured it. Run records are in `runs/`. Figures of runs 12
and 13 are from the sign-off command on the final database with extracted
parasitics, or from the project's own scripts on that database.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput (`line_cycles`) | at most 1,056 | 1,024 | 11 (bench `workload`, `throughput`); goal `bench_line_cycles` passes in 13 |
| Cells (logic, no pads or macros) | about 32,000 planned, 64,000 ceiling | 40,406 at `FIR_TAPS` = 8 (synthesis); 52,704 placed cells at the end | 01, 13 |
| Setup, every mode, slow corner | met | met: clk_core +0.79 ns (flow report) | 13 |
| Hold, every mode and corner | met | met: +0.055 ns worst (`runs/signoff.csv`) | 13 |
| clk_core insertion from the pad | at most 3.5 ns | 2.82 ns from the pad's output (slow, extracted) | 13 (`clock_tree_check.sh`) |
| Skew in each domain and shift group | at most 0.6 ns | 0.41 ns in a domain, 0.19 ns in a group (slow) | 13 (`clock_tree_check.sh`) |
| Clock pin slew | at most 150 ps (typical) | met | 13 |
| Slew and load at every pin | the kit's and the macros' limits | met | 13 |
| Flops on one shift edge | at most 30% | 23.6% | 13 (`shift_edges.tcl`) |
| Scan chains | 6, lengths within 2% | 829 to 830 flops (0.12%), all shift intact | 13 (`scan_shift_sim.sh`) |
| Stagger outputs with SDF (review R5) | one edge a period | 0 violations, every chain intact, both corners | 13 (`stagger_gate_sim.sh`) |
| BIST on the final netlist (review R8) | map FIFO fault found at every cam_clk phase | 5 of 5 phases, clean run passes | 13 (`bist_gate_sim.sh`) |
| Four-state reset simulation | no unknown output | none unknown | 13 (`reset_x_sim.sh`) |
| Gate-level bench on the final netlist | passes from every start | passes | 13 |
| Hold-buffer area | under 8% of cell area | 2.01% | 13 (`hold_buffers.tcl`) |
| Static IR drop, function | at most 1.6% | 0.28% (VDD), 0.22% (VSS) | 13 |
| Static IR drop, shift | at most 1.6% | 0.16% (VDD), 0.15% (VSS) at 44.1 mW | 13 (`signoff/dfp_shift.toml`) |
| Utilization at the floorplan | 53% | 53.2% (62.0% with the tree and repairs) | 02, 13 |
| Die | at least 2.48 x 2.64 mm | 2.487 x 2.651 mm | 02 |
| Bench on the RTL | every run passes | 16 of 16 items | 13 |
| Mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 16 of 20 (80%); five survivors listed in run 13's record | 13 |
| Coverage (lines, branches) | 90% | 99.4%, 99.1% | 13 |
| Synchronizers and crossings | clean | clean | 13 |
| Routing, antennas, grid | clean | clean | 13 |
| LVS | clean | clean | 13 |
| DRC | clean | clean: the kit's decks pass, 877 markers inside the pad cells' black boxes not counted | 13 |

## Running

The test command, which continuous integration runs, is

    make ci

It checks the reference model and the committed test cases, runs the unit
testbenches and the sign-off command's function checks on the RTL (`lock`,
`design`, `bench`, `mutants`, `coverage`), synthesizes and places the chip,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`), runs that check once more on a bad copy of
the placed database (a synchronizer's first stage rewired into a lockup
latch, `tests/cases/sync_ahead_of_latch.tcl`) and expects it to fail, and
runs `signoff run --early` on the placed database. Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching |
| `make gds` | clock trees, global and detailed routing, the post-route ECO, fill, GDS with seal ring and density fill |
| `make signoff` | `make gds`, then the full sign-off run, the shift power and IR run and the own scripts side by side (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the project's own scripts on a database (`OWN_CHECK_DB=...`) |
| `make check-floorplan` | the floorplan and scan check |
| `make check-floorplan-fault` | the floorplan and scan check on a bad input, expected to fail its synchronizer item |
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
| `scripts/clock_tree_check.sh` | insertion, skew per domain and shift group, shift edges, both corners |
| `scripts/bist_gate_sim.sh` | BIST on the final netlist at five cam_clk phases with a map FIFO fault |
| `scripts/stagger_gate_sim.sh` | stagger outputs with SDF through capture, shift and capture |

## Tools

The flow needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU Make, and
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, data path arithmetic, design review |
| `runs/` | run table and records |

## Open items

`signoff/pending` is empty after run 13. Open or not judged:

- Not judged by the command in run 13, from its own notes: the insides of
  the SRAMs and pad cells (black boxes in DRC and LVS; 877 DRC markers
  where a bond pad meets its I/O cell are not counted); antenna at the
  output pads' and bond pads' inputs (no ANTENNAGATEAREA); equivalence
  with `scan_en` and `test_mode` at 0 only; static IR with the pads' own
  current left out; power without glitches. `lock` was not applicable in
  the clone's folder; `signoff lock` in the project's checkout passes.
- `record` was written by run 13 and compared once since, by a
  `--only` run on run 13's build (18 of 18 figures within 2%); no second
  full run has compared against it.
- Mutant survivors (run 13): 18 (a stagger delay tap stuck, which no port
  of the RTL shows), 90 and 104 (lost resets of the filter's row count and
  the camera's `fval_q`), 97 and 102 (`clear` ignored in the mixer's FIFO
  take and the filter's `result_map`). Their reasons in run 13's record
  come from reading the RTL and the bench; none has a better test yet.
- The post-route ECO's detailed router reroutes clock trunk nets on which
  no cell changed (one in runs 12 and 13, three in a trial on run 11's
  database). The ECO keeps the trunk wires aside and puts them back once
  after its last routing pass, which is a workaround, not a cure.
- `make signoff` takes about three hours at 8 threads (run 13: 1 h 48 min
  to the GDS, 71 min of sign-off, the kit's DRC decks last).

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
